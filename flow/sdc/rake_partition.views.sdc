# rake_partition, constraints of the timing views for the top
#
# The top times the partition in every mode from one set of views, so the
# views leave bist_mode free as well as the scan enable and test_mode, and
# each arc is the worst over the modes. Written under the functional mode, the
# views had no arcs on the BIST command inputs, and the top could not see the
# hold of its collar commands, which flat timing missed by 0.98 ns.
source [file join [file dirname [info script]] rake_partition.flow.sdc]
unset_case_analysis [get_ports bist_mode]
