# Outline, utilization, channels, clock tree and symbol budget of one level

set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(PHYS_LEVEL)
set failures {}
proc result { ok name detail } {
  puts [format "%-5s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    lappend ::failures $name
  }
}
proc finish {} {
  if { [llength $::failures] } {
    puts "FAIL physical $::level: [join $::failures {, }]"
    exit 1
  }
  puts "PASS physical $::level"
  exit 0
}

# Figures of the specification and the constraints document
set documents [expr { [info exists ::env(PHYS_DOC_DIR)] ? $::env(PHYS_DOC_DIR) : [file join $root doc] }]
proc document_figure { file pattern name } {
  set path [file join $::documents $file]
  if { ![file readable $path]
       || ![regexp $pattern [regsub -all {\s+} [read [open $path]] " "] -> value] } {
    result 0 "figure $name" "not found in $file"
    finish
  }
  return [string map {, {}} $value]
}
set utilization_target [document_figure specification.rst {At (\d+)% utilization} utilization]
set partition_aspect [document_figure specification.rst {µm by [\d,]+ µm at ([\d.]+) to 1} partition_aspect]
set top_aspect [document_figure specification.rst {for the ([\d.]+) to 1 outline} top_aspect]
set channel_limit [document_figure specification.rst {(\d+) µm channel between} channel]
set symbol_budget [document_figure constraints.rst {or ([\d.]+) ns after the setup uncertainty} symbol_budget]
set latency_limit [document_figure constraints.rst {latency of ([\d.]+) ns or less at the slow corner} latency]
set window [expr { [document_figure constraints.rst {within (\d+) ps of the mean clock arrival} window] / 1000.0 }]
set partition_latency [document_figure specification.rst {mean insertion of ([\d.]+) ns or less} partition_latency]
set partition_skew [document_figure specification.rst {skew of ([\d.]+) ns or less at the slow corner} partition_skew]

if { ![info exists ::env(PHYS_ODB)] || ![file readable $::env(PHYS_ODB)] } {
  result 0 database "[expr { [info exists ::env(PHYS_ODB)] ? $::env(PHYS_ODB) : {PHYS_ODB unset} }] not found"
  finish
}
read_db $::env(PHYS_ODB)
if { [info exists ::env(PHYS_EDIT)] } {
  source $::env(PHYS_EDIT)
}
set block [ord::get_db_block]
if { [$block getName] ne $level } {
  result 0 database "holds [$block getName], not $level"
  finish
}
proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set aspect [expr { double([$die dx]) / [$die dy] }]
set target [expr { $level eq "rake_partition" ? $partition_aspect : $top_aspect }]
result [expr { abs($aspect / $target - 1.0) <= 0.02 }] aspect \
  [format "%.3f:1 (die %.2f by %.2f um, target %s:1 within 2%%)" $aspect [um [$die dx]] [um [$die dy]] $target]

if { $level eq "rake_partition" } {

  # Utilization: cells and macros over the core, fill and decap left out
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
      continue
    }
    set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  result [expr { abs($utilization - $utilization_target) <= 3.0 }] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; %s%% within 3 points)" \
       $utilization $cell_area $macro_area $core_area $utilization_target]
} else {

  # Channels between the partitions of each row; the spine between rows is no channel
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "rake_partition" } {
      lappend partitions $inst
    }
  }
  set widths {}
  foreach first $partitions {
    foreach second $partitions {
      set a [$first getBBox]
      set b [$second getBBox]
      if { [$a xMax] <= [$b xMin] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        lappend widths [list [$first getName] [$second getName] [um [expr { [$b xMin] - [$a xMax] }]]]
      }
    }
  }
  set widest 0.0
  set detail {}
  foreach width $widths {
    lassign $width west east gap
    set widest [expr { max($widest, $gap) }]
    lappend detail [format "%s-%s %.2f" $west $east $gap]
  }
  result [expr { [llength $partitions] == 4 && [llength $widths] == 2 && $widest <= $channel_limit }] channels \
    "[llength $partitions] partitions, [join $detail {, }] um (at most $channel_limit um)"
}

# Timing views, the flow's platform copies as sign-off reads them
set libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $libraries/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $libraries/${macro}_slow_1p08V_125C.lib
}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
if { $level eq "rake_top" && [info exists ::env(PHYS_PARTITION_LIB)] } {
  read_liberty $::env(PHYS_PARTITION_LIB)
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Clock tree: the tree builder names its buffers clkbuf_*
set tree_buffers 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    incr tree_buffers
  }
}
set ::clock_tree_built [expr { $tree_buffers > 0 }]
read_sdc [file join $root flow sdc $level.func.sdc]
if { [info exists ::env(PHYS_SPEF)] } {
  read_spef $::env(PHYS_SPEF)
} else {
  estimate_parasitics -placement
}

if { $::clock_tree_built } {
  lassign [::clock_arrival::measure clk_core] name pins means
  set latencies {}
  set register_latency [dict create]
  dict for {pin corners} $pins {
    lappend latencies [lindex [dict values $corners] 0]
    dict set register_latency [get_full_name $pin] [expr { [lindex [dict values $corners] 0] * 1e9 }]
  }
  set mean [expr { [lindex [dict values $means] 0] * 1e9 }]
  set earliest [expr { [tcl::mathfunc::min {*}$latencies] * 1e9 }]
  set latest [expr { [tcl::mathfunc::max {*}$latencies] * 1e9 }]
  set detail [format "clk_core mean %.3f ns, %.3f to %.3f ns over %d registers, skew %.3f ns" \
                $mean $earliest $latest [llength $latencies] [expr { $latest - $earliest }]]
  if { $level eq "rake_top" } {
    result [expr { $mean <= $latency_limit }] clock_tree "$detail (mean at most $latency_limit ns)"
  } else {
    result [expr { $mean <= $partition_latency && $latest - $earliest <= $partition_skew }] clock_tree \
      "$detail (mean at most $partition_latency ns, skew at most $partition_skew ns)"
  }
} else {
  set mean 0.0
  set register_latency [dict create]
  result 0 clock_tree "N/A: no clock tree in the database ($tree_buffers clkbuf cells)"
}

# Symbol output: from the clk_core pin through the output slice to each sym_* port
if { $level eq "rake_top" } {
  set worst_arrival -1.0
  set worst_port ""
  set slice_latencies {}
  foreach port [get_ports {sym_valid sym_user[*] sym_data[*]}] {
    set path_ends [find_timing_paths -to $port -path_delay max]
    if { ![llength $path_ends] } {
      continue
    }
    set path_end [lindex $path_ends 0]
    set points [get_property $path_end points]
    set arrival [get_property [lindex $points end] arrival]
    set register [get_full_name [[get_property $path_end startpoint] instance]]/CLK
    lappend slice_latencies [expr { [dict exists $register_latency $register]
                                    ? [dict get $register_latency $register] : 0.0 }]
    if { $arrival > $worst_arrival } {
      set worst_arrival $arrival
      set worst_port [get_full_name $port]
    }
  }
  if { $worst_port eq "" } {
    result 0 symbol_budget "no timed path reaches a sym_* output"
  } else {
    set slice_early [tcl::mathfunc::min {*}$slice_latencies]
    set slice_late [tcl::mathfunc::max {*}$slice_latencies]
    set detail [format "worst %s at %.3f ns from the clk_core pin (budget %s ns); output slice clocked at %.3f to %.3f ns, mean %.3f, window %.2f" \
                  $worst_port $worst_arrival $symbol_budget $slice_early $slice_late $mean $window]
    if { $::clock_tree_built } {
      result [expr { $worst_arrival <= $symbol_budget }] symbol_budget $detail
    } else {
      result 0 symbol_budget "N/A before the clock tree, ideal clocks: $detail"
    }
  }
}
finish
