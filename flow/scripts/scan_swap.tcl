# Swap registers for scan registers before the power grid is built
#
# Each scan input is looped back from the register's own Q until the chains
# are stitched after global placement. The scan enable goes to scan_en.

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 10 "Port scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $::scan_twin $master_name] } {
    continue
  }
  if { [scan_is_excluded $inst] } {
    incr kept
    continue
  }

  # Pin nets of the old register
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $::scan_twin $master_name]]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if { ![dict exists $connections Q] } {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm Q] connect $q_net
    dict set connections Q $q_net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  incr swapped
}

utl::info FLW 11 "Scan swap: $swapped registers replaced, $kept left on excluded clocks"
