# rake_top, constraints added for the ECO round
#
# The chain inputs reach the partitions on TopMetal1, faster than the tree
# stage's estimate, and the second build's sign-off missed hold in shift by
# 0.049 ns from scan_in[11] into u_partition_1. The ECO repairs them against an
# arrival 0.1 ns earlier. The modes' own constraints are unchanged.
set_input_delay {*}$scan_outside -min -0.1 [get_ports {scan_in[*]}]
