# Worst paths across the partitions' edges at the top, one mode at one corner
#
# The top's database with the partition's timing views and sign-off's
# extraction of the top, read as sign-off reads them: the mode's SDC after the
# tree is declared built, every clock propagated. For each check, the worst path
# through a pin of a partition instance, for the side-by-side table with flat
# timing. Prints BOUNDARY lines; a missing input or an empty result is an error.

foreach name {BOUNDARY_LIBS BOUNDARY_ODB BOUNDARY_SPEF BOUNDARY_SDC BOUNDARY_CHECKS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "BOUNDARY_ERROR $name is not set"
    exit 1
  }
}
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_db $::env(BOUNDARY_ODB)
read_spef $::env(BOUNDARY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set partitions [get_cells -quiet -filter "ref_name == rake_partition" *]
if { [llength $partitions] != 4 } {
  puts "BOUNDARY_ERROR expected four rake_partition instances, found [llength $partitions]"
  exit 1
}
set boundary [get_pins -of_objects $partitions]
foreach check $::env(BOUNDARY_CHECKS) {
  set side [dict get {setup max hold min} $check]
  set paths [find_timing_paths -path_delay $side -through $boundary -sort_by_slack -group_path_count 1]
  if { ![llength $paths] } {
    puts "BOUNDARY_ERROR no $check path through a partition pin"
    exit 1
  }
  set path_end [lindex $paths 0]
  puts "BOUNDARY $check [format %.3f [get_property $path_end slack]]\
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 3
}
puts "BOUNDARY_DONE"
