# After the partition's global route: detoured nets and slew on the guides
#
# The global router takes nets that run between the branch ring's north and
# south sides around one of its ends, since the macro blocks Metal1 to Metal4
# and Metal5 runs east-west. The placer sees only the pins' distance, so such a
# net can be routed several times longer than its Steiner tree, on a driver
# sized for the tree. The stage's incremental repair reads the global-route
# parasitics, which follow the guides, so these nets are buffered before the
# detailed route. This script counts them and reports what is left.

set block [ord::get_db_block]

# Nets whose guides run far longer than their pins' half-perimeter
proc detour_report { label } {
  set block [ord::get_db_block]
  set count 0
  set worst_name ""
  set worst_ratio 0.0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set length 0
    foreach layer_length [grt::route_layer_lengths $net] {
      set length [expr { $length + $layer_length }]
    }
    if { $length <= 0 } {
      continue
    }
    set box [$net getTermBBox]
    set hpwl [ord::dbu_to_microns [expr { [$box dx] + [$box dy] }]]
    set length [ord::dbu_to_microns $length]
    if { $length > 300.0 && $length > 2.0 * $hpwl + 100.0 } {
      incr count
      set ratio [expr { $length / max($hpwl, 1.0) }]
      if { $ratio > $worst_ratio } {
        set worst_ratio $ratio
        set worst_name [format "%s (%.0f um routed, %.0f um half-perimeter)" \
          [$net getName] $length $hpwl]
      }
    }
  }
  utl::info FLW 80 "$label: $count nets routed over twice their half-perimeter\
    and 300 um; most detoured $worst_name"
}

utl::info FLW 83 "After the repair on global-route parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if { [catch { detour_report "After the repair" } message] } {
  utl::warn FLW 81 "Detoured nets not counted: $message"
}

source [file join [file dirname [info script]] backend_report.tcl]
