# The partition is a black box at the top. Its instances carry the RTL's
# default parameter, which the netlist readers of OpenROAD and sign-off
# don't accept on a cell.
setparam -unset NUM_CMUL t:rake_partition
