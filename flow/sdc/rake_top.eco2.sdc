# rake_top, constraints added for the second ECO round
#
# After the first round, sign-off still missed hold by 0.062 ns from
# scan_in[11] into u_partition_1, which that round had repaired against an
# arrival 0.1 ns early. This round repairs the chain inputs against an arrival
# 0.3 ns early. The scan enable is left free, as in the tree stage's repair,
# so that its buffers' fanout in shift is seen (place9883 drove 9 pins).
set_input_delay {*}$scan_outside -min -0.3 [get_ports {scan_in[*]}]
unset_case_analysis [get_ports scan_en]
