# PNG of the area around the cells of a functional ECO, those cells highlighted
#
#   ODB=6_final.odb PATTERN=eco_init_read* IMAGE=out.png \
#     QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit tools/eco_image.tcl
#
# AREA_PATTERN (a list of glob patterns, PATTERN by default) chooses the cells
# whose box, 30 um wider on each side, is drawn; PATTERN chooses those that are
# highlighted. ROUTING=0 leaves the wires out.

read_db $::env(ODB)
set block [ord::get_db_block]

# Box around the matching cells, 30 um wider on each side
set area_patterns [expr { [info exists ::env(AREA_PATTERN)] ? $::env(AREA_PATTERN) : [list $::env(PATTERN)] }]
proc matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
set found 0
foreach inst [$block getInsts] {
  if { ![matches [$inst getName] $area_patterns] } {
    continue
  }
  set box [$inst getBBox]
  if { !$found } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  incr found
}
if { !$found } {
  puts "ERROR: no cell matches $area_patterns"
  exit 1
}
set margin [ord::microns_to_dbu 30.0]
set area [lmap value [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] \
  [expr { $x1 + $margin }] [expr { $y1 + $margin }]] { ord::dbu_to_microns $value }]
puts "$found cells in [join $area { }] um"

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
if { [info exists ::env(ROUTING)] && !$::env(ROUTING) } {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
select -type Inst -name $::env(PATTERN) -highlight 0
save_image -area $area -width 1400 $::env(IMAGE)
