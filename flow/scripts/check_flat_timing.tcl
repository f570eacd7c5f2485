# Flat timing of rake_top with its four partitions, one mode at one corner (sta)

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FLAT_ERROR $name is not set"
    exit 1
  }
  return $::env($name)
}

proc input_file { name } {
  set path [setting $name]
  if { ![file readable $path] } {
    puts "FLAT_ERROR $name $path not found"
    exit 1
  }
  return $path
}

set corner [setting FLAT_CORNER]
set sdc [input_file FLAT_SDC]
set top_netlist [input_file FLAT_TOP_NETLIST]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set parasitics [setting FLAT_PARASITICS]
set clocks [setting FLAT_CLOCKS]
set report [setting FLAT_REPORT]

# Libraries
# The flow's platform copies where it has them, as the flow and sign-off read
# them. The kit's own libs.ref cells are a later revision (0.1.4 against 0.1.3),
# and read this level's worst paths about 0.15 ns slower. The platform has no
# view of the two-port macro, which comes from the kit.
set libraries [setting FLOW_HOME]/platforms/ihp-sg13g2/lib
set sram_libraries [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if { $corner eq "slow" } {
  set stdcell_lib $libraries/sg13g2_stdcell_slow_1p08V_125C.lib
  set sram_pattern *_slow_1p08V_125C.lib
} else {
  set stdcell_lib $libraries/sg13g2_stdcell_fast_1p32V_m40C.lib
  set sram_pattern *_fast_1p32V_m55C.lib
}
read_liberty $stdcell_lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set views [glob -nocomplain $libraries/$macro$sram_pattern]
  if { ![llength $views] } {
    set views [glob $sram_libraries/$macro$sram_pattern]
  }
  read_liberty $views
}

# Both levels, the partition's module linked into all four instances
read_verilog $partition_netlist
read_verilog $top_netlist
link_design rake_top
set partitions [get_cells -quiet -filter "ref_name == rake_partition" *]
puts "FLAT_RESULT partition_instances [llength $partitions]"
if { [llength $partitions] != 4 } {
  puts "FLAT_ERROR expected four rake_partition instances, found [llength $partitions]"
  exit 1
}

# Parasitics: the top's own, then the partition's once for each instance
if { $parasitics eq "spef" } {
  read_spef [input_file FLAT_TOP_SPEF]
  set partition_spef [input_file FLAT_PARTITION_SPEF]
  foreach instance {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
    read_spef -path $instance $partition_spef
  }
} elseif { $parasitics ne "none" } {
  puts "FLAT_ERROR FLAT_PARASITICS is $parasitics, not spef or none"
  exit 1
}

# Constraints
# The port budgets in the SDC measure from the mean arrival of a built tree, so the
# tree is declared built before the SDC is read whenever clocks are propagated.
# The top's sign-off measures that mean over the top's own registers, since there
# each partition is a block with a timing view. Flat, sta has no database to tell
# a block from its registers, and the mean took in the partitions' registers and
# macros as well: 2.707 ns against the top's 1.91 ns on the seventh top, which
# moved every port budget of the top by 0.8 ns. So each time the SDC sources
# sign-off's helper, its register list is narrowed to the top's own registers.
proc narrow_clock_arrival { args } {
  if { ![string match "*signoff/sdc.tcl*" [lindex $args 0]] } {
    return
  }
  if { [info commands ::clock_arrival::latencies_flat] ne "" } {
    rename ::clock_arrival::latencies_flat {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
  proc ::clock_arrival::latencies { {skip {}} } {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies_flat $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        if { [string match u_partition_* $name] } {
          continue
        }
        dict set found $clock $pin $corners
      }
    }
    incr ::flat_narrowed
    return $found
  }
}
set ::flat_narrowed 0
trace add execution source leave narrow_clock_arrival
if { $clocks eq "propagated" } {
  set ::clock_tree_built 1
}
read_sdc $sdc
trace remove execution source leave narrow_clock_arrival
# Port budgets measured over a register list that was not narrowed would be
# the partitions' again, so a propagated run that never narrowed it fails.
puts "FLAT_RESULT narrowed_means $::flat_narrowed"
if { $clocks eq "propagated" && $::flat_narrowed == 0 } {
  puts "FLAT_ERROR the SDC's mean clock arrival was not narrowed to the top's registers"
  exit 1
}
if { $clocks eq "propagated" } {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Annotation
# Tie cells drive constant nets that the extractor may leave out, so they are not
# counted. Nor are outputs that drive no load, such as the tree builder's dummy
# loads (clkload*), which have no wire to extract; they are counted on their own.
if { $parasitics eq "spef" } {
  report_parasitic_annotation -report_unannotated > $report.annotation
  set unannotated 0
  set netless 0
  foreach line [split [read [open $report.annotation]] "\n"] {
    set pin [string trim $line]
    if { [llength $pin] == 1 && ![string match Found* $pin] && ![regexp {/L_(LO|HI)$} $pin] } {
      # The report names a pin inside a partition without the instance, so
      # the pin of that name at the top and in one partition copy (all four are
      # the same module) are looked at: it passes only if neither drives a load.
      set loaded 0
      foreach found [concat [get_pins -quiet $pin] [get_pins -quiet u_partition_0/$pin]] {
        set net [get_nets -quiet -of_objects $found]
        if { $net ne "" && $net ne "NULL"
             && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
          set loaded 1
        }
      }
      if { !$loaded } {
        incr netless
        continue
      }
      incr unannotated
    }
  }
  puts "FLAT_RESULT unannotated_drivers $unannotated"
  puts "FLAT_NOTE $netless unannotated outputs drive no load"
}

# Partitions' registers against the top's mean
# The partition port budgets count 0.5 ns between the top's mean and the partitions'
# registers (constraints document, section Partition port budgets), so the func
# mode reads both means of clk_core, macros left out.
if { $clocks eq "propagated" && [string match *rake_top.func.sdc $sdc] } {
  set arrivals {top {} partition {}}
  dict for {pin corners} [dict get [::clock_arrival::latencies_flat] clk_core] {
    if { [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set level [expr { [string match u_partition_* [get_full_name $pin]] ? "partition" : "top" }]
    dict lappend arrivals $level [lindex [dict values $corners] 0]
  }
  foreach level {top partition} {
    set times [dict get $arrivals $level]
    set mean($level) [expr { [tcl::mathop::+ {*}$times] / [llength $times] * 1e9 }]
    puts "FLAT_RESULT clk_core_${level}_registers [llength $times]"
    puts "FLAT_RESULT clk_core_${level}_mean [format %.3f $mean($level)]"
  }
  puts "FLAT_RESULT partition_register_offset [format %.3f [expr { $mean(partition) - $mean(top) }]]"
}

# Slack, overall and on paths across a partition's edge
set boundary [get_pins -of_objects $partitions]
foreach {side name} {max setup min hold} {
  puts "FLAT_RESULT ${name}_wns [format %.3f [worst_slack -$side]]"
  puts "FLAT_RESULT ${name}_tns [format %.3f [total_negative_slack -$side]]"
  puts "FLAT_RESULT ${name}_failing_endpoints [sta::endpoint_violation_count $side]"
  set worst [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if { [llength $worst] } {
    set path_end [lindex $worst 0]
    puts "FLAT_PATH ${name} [get_full_name [get_property $path_end startpoint]]\
      [get_full_name [get_property $path_end endpoint]]"
  }
  set crossing [find_timing_paths -path_delay $side -through $boundary -sort_by_slack -group_path_count 1]
  if { [llength $crossing] } {
    set path_end [lindex $crossing 0]
    puts "FLAT_RESULT ${name}_boundary_wns [format %.3f [get_property $path_end slack]]"
    puts "FLAT_PATH ${name}_boundary [get_full_name [get_property $path_end startpoint]]\
      [get_full_name [get_property $path_end endpoint]]"
  }
}

# The rise of bist_mode
# Only the bist mode leaves the BIST synchronizer's output free, and there its
# paths into the controller, the packer, the top and the partitions must be timed.
set bist_sync [get_cells -quiet {u_tap.u_bist_sync.sync_out$*}]
if { [llength $bist_sync] != 1 } {
  puts "FLAT_ERROR expected one BIST synchronizer output register, found [llength $bist_sync]"
  exit 1
}
foreach {side name} {max setup min hold} {
  set paths [find_timing_paths -from $bist_sync -path_delay $side -sort_by_slack \
               -group_path_count 1000 -endpoint_path_count 1]
  puts "FLAT_RESULT bist_entry_${name}_endpoints [llength $paths]"
  if { [llength $paths] } {
    set path_end [lindex $paths 0]
    puts "FLAT_RESULT bist_entry_${name}_wns [format %.3f [get_property $path_end slack]]"
    puts "FLAT_PATH bist_entry_${name} [get_full_name [get_property $path_end startpoint]]\
      [get_full_name [get_property $path_end endpoint]]"
  } elseif { [string match *rake_top.bist.sdc $sdc] } {
    puts "FLAT_ERROR no $name path from the BIST synchronizer is timed in the bist mode"
    exit 1
  }
}
report_checks -from $bist_sync -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -sort_by_slack -format end > $report.bist_entry
report_checks -from $bist_sync -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report.bist_entry

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report.setup
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report.hold
puts "FLAT_DONE"
