# A mode's constraints of the top, with every budget's reference register
# resolved on the final database at the slow corner

foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

set ::clock_tree_built 1
source $::env(SDC_MODE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_RESOLVED)
