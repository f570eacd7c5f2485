# rake_partition, constraints added for the ECO rounds
#
# The chain outputs keep 65% of the period outside the partition in the modes,
# and the top keeps 45% outside its own scan_out ports, so the top's wire from
# a partition pin to its port has what the partition leaves of the other 20%.
# On the first top routed against the keep-in abstract, u_partition_2's
# scan_out[1] arrived 4.97 ns after the partition's clock pin, and the top's
# setup repair stopped at -1.2 ns on scan_out[10]. The ECO repairs the chain
# outputs to 1.3 ns after the mean clock arrival (82% outside) into a load of
# 0.1 pF, so that the last register of each chain drives its pin through a
# buffer near it. The modes' own constraints are unchanged.
set_output_delay {*}$outside -max [expr {0.82 * $core_period}] [get_ports {scan_out[*]}]
set_load 0.100 [get_ports {scan_out[*]}]
