# Cells at the gates that the strict antenna check marks
#
# ANT_ODB is a level's database and ANT_POINTS a file of lines "index x y" in
# um, in the level's frame. For each point it prints one line:
#   LOCATE index CELL instance master pin net port
#     the standard cell or macro that holds the point, its input pin nearest
#     to the point, that pin's net and the level's port on the net (- if none)
#   LOCATE index BLOCK instance x y
#     a hardened block holds the point; x y is the point in the block's frame
#   LOCATE index NONE
read_db $::env(ANT_ODB)
set block [ord::get_db_block]

proc to_dbu { um } {
  return [expr { round($um * [$::block getDbUnitsPerMicron]) }]
}

proc distance { box x y } {
  set dx [expr { max([$box xMin] - $x, 0, $x - [$box xMax]) }]
  set dy [expr { max([$box yMin] - $y, 0, $y - [$box yMax]) }]
  return [expr { hypot($dx, $dy) }]
}

# The point in the frame of an instance's master
proc local_point { inst x y } {
  lassign [$inst getOrigin] ox oy
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr { $x - $ox }] [expr { $y - $oy }]] }
    MX { return [list [expr { $x - $ox }] [expr { $oy - $y }]] }
    MY { return [list [expr { $ox - $x }] [expr { $y - $oy }]] }
    R180 { return [list [expr { $ox - $x }] [expr { $oy - $y }]] }
    default { utl::error FLW 140 "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
}

set points [open $::env(ANT_POINTS)]
while { [gets $points line] >= 0 } {
  lassign $line index xum yum
  set x [to_dbu $xum]
  set y [to_dbu $yum]
  set hit "NULL"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      set type [[$inst getMaster] getType]
      if { $type in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP} } {
        continue
      }
      set hit $inst
      break
    }
  }
  if { $hit eq "NULL" } {
    puts "LOCATE $index NONE"
    continue
  }
  set master [$hit getMaster]
  if { [$master getType] eq "BLOCK" && [string match RM_IHPSG13_* [$master getName]] == 0 } {
    lassign [local_point $hit $x $y] lx ly
    set dbu [$block getDbUnitsPerMicron]
    puts [format "LOCATE %d BLOCK %s %.4f %.4f" $index [$hit getName] \
      [expr { double($lx) / $dbu }] [expr { double($ly) / $dbu }]]
    continue
  }
  set best "NULL"
  set best_distance 1e30
  foreach iterm [$hit getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set d [distance [$iterm getBBox] $x $y]
    if { $d < $best_distance } {
      set best $iterm
      set best_distance $d
    }
  }
  if { $best eq "NULL" } {
    puts "LOCATE $index CELL [$hit getName] [$master getName] - - -"
    continue
  }
  set net [$best getNet]
  set port "-"
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  puts "LOCATE $index CELL [$hit getName] [$master getName] [[$best getMTerm] getName] [$net getName] $port"
}
close $points
