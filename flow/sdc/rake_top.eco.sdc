# rake_top, constraints added for the ECO round
#
# The chain inputs reach the partitions on TopMetal1, faster than the tree
# stage's estimate. On the second build's top, a round that repaired them against
# an arrival 0.1 ns early still missed hold by 0.062 ns from scan_in[11] into
# u_partition_1 once routed, and one against 0.3 ns early passed. The scan enable
# is left free, as in the tree stage's repair, so that its buffers' fanout in
# shift is seen (place9883 drove 9 pins there). The modes' own constraints are
# unchanged.
set_input_delay {*}$scan_outside -min -0.3 [get_ports {scan_in[*]}]
unset_case_analysis [get_ports scan_en]

# The rise of bist_mode, which the bist mode times, is repaired here too.
unset_case_analysis [get_pins {u_tap.u_bist_sync.sync_out$*/Q}]
