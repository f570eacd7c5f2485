# Antenna ECO, second stage: drivers of the nets that gained diodes

# The diodes and the longer routes to them raise the slew on the nets that
# gained them, by up to 0.3 ns at the slow corner on the SRAMs' BIST data
# nets, which one buf_1 drives to eight pins. This stage reads sign-off's
# extraction of the diode stage and, on each net with a diode whose slew at
# any SRAM input exceeds ECO_SLEW_THRESHOLD (ns), gives the driver the smallest
# larger size of its own kind that brings the slew under ECO_SLEW_TARGET on
# that extraction. A driver with no larger size gets a buffer of
# ECO_SLEW_BUFFER after it, at its own place. Only those cells are placed, and
# only their nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

source $::env(ROUTE_LAYERS_TCL)
remove_fillers
global_route -start_incremental

# Sign-off's extraction of each corner; a resized driver keeps its net's
# extraction, so the sizes below are chosen on it.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get $::env(ECO_SPEF_NAMES) $corner].spef
}
utl::info FLW 70 "Before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

set threshold $::env(ECO_SLEW_THRESHOLD)
set target $::env(ECO_SLEW_TARGET)

proc is_diode { inst } {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}
# Worst slew over the net's SRAM inputs, at any corner
# Only those pins have the tight limit: the cells' inputs allow 2.5 ns, and
# nets with the flow's own antenna diodes reach 1.6 ns at cells within it.
proc worst_load_slew { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}
proc is_dont_use { name } {
  set patterns {}
  if { [info exists ::env(DONT_USE_CELLS)] } {
    set patterns $::env(DONT_USE_CELLS)
  }
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
# Larger sizes of the same kind, smallest first: sg13g2_buf_1 -> buf_2, buf_4 ...
proc larger_sizes { master } {
  set name [$master getName]
  if { ![regexp {^(.*)_([0-9]+)$} $name -> base size] } {
    return {}
  }
  set sizes {}
  foreach candidate [list 2 3 4 6 8 12 16] {
    set other [$::db findMaster ${base}_$candidate]
    if { $candidate > $size && $other ne "NULL" && ![is_dont_use ${base}_$candidate] } {
      lappend sizes ${base}_$candidate
    }
  }
  return $sizes
}

# Nets with a diode over the threshold
set slow_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set has_diode 0
  foreach iterm [$net getITerms] {
    if { [is_diode [$iterm getInst]] } {
      set has_diode 1
      break
    }
  }
  if { $has_diode } {
    set slew [worst_load_slew $net]
    if { $slew > $threshold } {
      lappend slow_nets [list $net $slew]
    }
  }
}
utl::info FLW 150 "[llength $slow_nets] nets with a diode have an SRAM input slew over $threshold ns"

set changed {}
set dirty [dict create]
set start_location [dict create]
set buffer_index 0
foreach entry [lsort -real -decreasing -index 1 $slow_nets] {
  lassign $entry net slew
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    utl::warn FLW 151 "[$net getName] ($slew ns) has no driving cell; left as it is"
    continue
  }
  set inst [$driver getInst]
  set from [[$inst getMaster] getName]
  dict set start_location [$inst getName] [$inst getLocation]
  set sizes [larger_sizes [$inst getMaster]]
  if { $sizes ne {} } {
    foreach size $sizes {
      replace_cell [$inst getName] $size
      set after [worst_load_slew $net]
      if { $after <= $target } {
        break
      }
    }
    lappend changed $inst
    utl::info FLW 152 "[$net getName]: [$inst getName] from $from to $size, load slew\
      [format %.4f $slew] to [format %.4f $after] ns on the extraction"
  } else {
    # A buffer at the driver's place takes over all its loads.
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_SLEW_BUFFER)] eco_slew_buf_$buffer_index]
    set new_net [odb::dbNet_create $block eco_slew_net_$buffer_index]
    incr buffer_index
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $new_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    dict set start_location [$buffer getName] [$buffer getLocation]
    lappend changed $buffer
    dict set dirty [$new_net getName] 1
    utl::info FLW 153 "[$net getName]: $from has no larger size; [$buffer getName]\
      ($::env(ECO_SLEW_BUFFER)) drives its loads on net [$new_net getName]"
  }
  foreach iterm [$inst getITerms] {
    set inet [$iterm getNet]
    if { $inet ne "NULL" && [$inet getSigType] eq "SIGNAL" } {
      dict set dirty [$inet getName] 1
    }
  }
}
global_connect
utl::info FLW 98 "After the change, on the extraction (new nets without wires)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Only the changed cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if { $inst ni $changed && $status in {PLACED FIRM SUGGESTED} } {
    $inst setPlacementStatus LOCKED
    lappend locked [list $inst $status]
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $changed {
  set to [$inst getLocation]
  lassign [dict get $start_location [$inst getName]] x0 y0
  utl::info FLW 154 "[$inst getName] ([[$inst getMaster] getName]) placed at\
    ([ord::dbu_to_microns [lindex $to 0]], [ord::dbu_to_microns [lindex $to 1]]) um, moved\
    [ord::dbu_to_microns [expr { abs([lindex $to 0] - $x0) + abs([lindex $to 1] - $y0) }]] um"
}

# Wires of the nets of the changed cells
set rewired 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 71 "[dict size $dirty] nets of changed cells, $rewired of them lose their wires"
global_route -end_incremental -congestion_iterations 30 -allow_congestion

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna rounds, as in the diode stage
set antenna_round 0
while { [check_antennas] && $antenna_round < 3 } {
  incr antenna_round
  utl::info FLW 73 "Antenna round $antenna_round after the ECO route"
  source $::env(ROUTE_LAYERS_TCL)
  grt::set_allow_congestion 1
  repair_antennas
  set flagged 0
  foreach net [$block getNets] {
    set congested {}
    foreach guide [$net getGuides] {
      if { [$guide isCongested] } {
        lappend congested [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
          [$guide isConnectedToTerm] [$guide isJumper]]
        odb::dbGuide_destroy $guide
      }
    }
    foreach entry $congested {
      lassign $entry layer via_layer box to_term jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsConnectedToTerm $to_term
      $copy setIsJumper $jumper
      incr flagged
    }
  }
  utl::info FLW 76 "$flagged congested guides of the antenna repair passed on unflagged"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(ECO_OUTPUT_ODB)
