# Worst setup paths of a placed level at the slow corner, with logic depth
set root [file normalize [file join [file dirname [info script]] .. ..]]
set level [expr { [info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "rake_partition" }]
set work [expr { [info exists ::env(REPORT_WORK)] ? $::env(REPORT_WORK) : "$root/build/$level" }]
set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
set results "$work/results/ihp-sg13g2/$level/base"
set platform /opt/orfs/flow/platforms/ihp-sg13g2

read_db $results/$stage.odb
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob -nocomplain /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
foreach lib [glob -nocomplain $root/build/rake_partition/abstract/rake_partition_slow.lib] {
  if { $level eq "rake_top" } {
    read_liberty $lib
  }
}
read_sdc $results/[expr { $stage eq "3_place" ? "3_place" : "2_floorplan" }].sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -min
puts "\nEndpoints by slack"
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
puts "\nWorst path"
report_checks -path_delay max -fields {fanout} -digits 3

# Failing endpoints grouped by register name, with the worst slack and the
# cells on that path
puts "\nFailing paths by start and end register"
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max 0] {
  set depth 0
  foreach point [get_property $path points] {
    if { [get_property [get_property $point pin] direction] eq "output" } {
      incr depth
    }
  }
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $path startpoint]] {[*]} start
  regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]} end
  set key "$start -> $end"
  set slack [get_property $path slack]
  if { [dict exists $groups $key] } {
    lassign [dict get $groups $key] worst cells count
    dict set groups $key [list [expr { min($worst, $slack) }] [expr { $slack < $worst ? $depth : $cells }] [incr count]]
  } else {
    dict set groups $key [list $slack $depth 1]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [concat $value [list $key]]
}
puts "   slack cells endpoints  start -> end"
foreach row [lsort -real -index 0 $rows] {
  puts [format "%8.3f %5d %9d  %s" {*}$row]
}
