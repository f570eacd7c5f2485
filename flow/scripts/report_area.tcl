# Cell area and utilization of a level's databases, stage by stage
# AREA_ODBS lists the databases; each line gives the standard cells by kind
# (fill and decap left out, as the physical check counts), the macros and the
# utilization over the core. Used for the area-by-stage tables in runs/.
foreach odb $::env(AREA_ODBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set kinds [dict create logic 0.0 clock 0.0 hold 0.0 repair 0.0 diode 0.0 tap 0.0]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set mname [$master getName]
    if { [regexp {^sg13g2_(fill|decap)} $mname] } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    set name [$inst getName]
    if { [string match sg13g2_antenna* $mname] } {
      set kind diode
    } elseif { [string match *tap* $mname] || [string match TAP_* $name] } {
      set kind tap
    } elseif { [regexp {^(clkbuf|clkload|clk_|clkbalance|delaybuf|split_)} $name] || [string match *_clock_buffer $name] } {
      set kind clock
    } elseif { [string match hold* $name] } {
      set kind hold
    } elseif { [regexp {^(rebuffer|split|wire|place|input|output|load_slew|max_cap|max_length|eco)} $name] } {
      set kind repair
    } else {
      set kind logic
    }
    dict set kinds $kind [expr { [dict get $kinds $kind] + $area }]
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set cells 0.0
  dict for {kind area} $kinds { set cells [expr { $cells + $area }] }
  set line [format "AREA %s cells %.0f macros %.0f core %.0f utilization %.2f%%" \
              $odb $cells $macro_area $core_area [expr { 100.0 * ($cells + $macro_area) / $core_area }]]
  dict for {kind area} $kinds { append line [format " %s %.0f" $kind $area] }
  puts $line
  odb::dbDatabase_destroy $db
}
