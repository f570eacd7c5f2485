# Partition keep-in box
#
# The partition's own wiring on Metal1 to Metal5 stays inside one box, and
# both of its LEF abstracts, the placed one that the top is floorplanned and
# routed with and the routed one that sign-off reads, obstruct exactly that
# box. The top is then built and signed off against the same obstructions,
# and its wires in the margins can't touch the partition's.
#
# The box is the core widened by keepin_margin on the west, east and north,
# and reaching the die's south edge, where every signal port lies. The
# margin lets the router pass the macros that stand flush with the core's
# edges; the rest of each die margin stays free for the top's channels.

set ::keepin_margin 2.88
set ::keepin_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc keepin_microns { value } {
  return [ord::dbu_to_microns $value]
}

# Box in microns: llx lly urx ury
proc keepin_box { block } {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set m $::keepin_margin
  return [list \
    [expr { max([keepin_microns [$die xMin]], [keepin_microns [$core xMin]] - $m) }] \
    [keepin_microns [$die yMin]] \
    [expr { min([keepin_microns [$die xMax]], [keepin_microns [$core xMax]] + $m) }] \
    [expr { min([keepin_microns [$die yMax]], [keepin_microns [$core yMax]] + $m) }]]
}

# Routing obstructions between the box and the die's west, east and north edges
proc keepin_obstruct { block } {
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  lassign [keepin_box $block] llx lly urx ury
  set dx0 [keepin_microns [$die xMin]]
  set dy0 [keepin_microns [$die yMin]]
  set dx1 [keepin_microns [$die xMax]]
  set dy1 [keepin_microns [$die yMax]]
  set strips [list \
    [list $dx0 $dy0 $llx $dy1] \
    [list $urx $dy0 $dx1 $dy1] \
    [list $llx $ury $urx $dy1]]
  set made 0
  foreach name $::keepin_layers {
    set layer [$tech findLayer $name]
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      if { $x1 - $x0 < 0.001 || $y1 - $y0 < 0.001 } {
        continue
      }
      odb::dbObstruction_create $block $layer \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
      incr made
    }
  }
  utl::info FLW 90 [format "Keep-in box %.3f %.3f %.3f %.3f um: %d routing obstructions in the margins" \
    $llx $lly $urx $ury $made]
}

# Extent of the wiring on the box's layers: signal wires by their points
# and half widths, supply wires by their boxes
proc keepin_wiring_extent { block } {
  set tech [[ord::get_db] getTech]
  set half {}
  foreach name $::keepin_layers {
    dict set half $name [expr { [[$tech findLayer $name] getWidth] / 2 }]
  }
  set llx 1e12
  set lly 1e12
  set urx -1e12
  set ury -1e12
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      $decoder begin $wire
      while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
        if { $op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT } {
          continue
        }
        set name [[$decoder getLayer] getName]
        if { ![dict exists $half $name] } {
          continue
        }
        set w [dict get $half $name]
        lassign [$decoder getPoint] x y
        set llx [expr { min($llx, $x - $w) }]
        set lly [expr { min($lly, $y - $w) }]
        set urx [expr { max($urx, $x + $w) }]
        set ury [expr { max($ury, $y + $w) }]
        incr count
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if { $layer eq "NULL" || [$layer getName] ni $::keepin_layers } {
          continue
        }
        set llx [expr { min($llx, [$sbox xMin]) }]
        set lly [expr { min($lly, [$sbox yMin]) }]
        set urx [expr { max($urx, [$sbox xMax]) }]
        set ury [expr { max($ury, [$sbox yMax]) }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [keepin_microns $llx] [keepin_microns $lly] \
            [keepin_microns $urx] [keepin_microns $ury]]
}

# Fails when any wire on Metal1 to Metal5 lies outside the box
proc keepin_check { block } {
  lassign [keepin_box $block] llx lly urx ury
  set extent [keepin_wiring_extent $block]
  if { $extent eq {} } {
    utl::error FLW 91 "No wiring found on $::keepin_layers, so the keep-in box can't be checked"
  }
  lassign $extent ex0 ey0 ex1 ey1
  set tol 0.0005
  if { $ex0 < $llx - $tol || $ey0 < $lly - $tol || $ex1 > $urx + $tol || $ey1 > $ury + $tol } {
    utl::error FLW 92 [format "Wiring extent %.3f %.3f %.3f %.3f um leaves the keep-in box %.3f %.3f %.3f %.3f um" \
      $ex0 $ey0 $ex1 $ey1 $llx $lly $urx $ury]
  }
  utl::info FLW 93 [format "Wiring extent %.3f %.3f %.3f %.3f um lies inside the keep-in box" \
    $ex0 $ey0 $ex1 $ey1]
}

# Copies a bloated abstract with the obstructions on Metal1 to Metal5 set to
# the box and those above Metal5 dropped, since the partition's only shapes
# there are its supply straps, which are pins of the abstract. Returns the
# number of lines dropped.
proc keepin_write_lef { block bloated lef } {
  lassign [keepin_box $block] llx lly urx ury
  set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" $llx $lly $urx $ury]
  set input [open $bloated]
  set output [open $lef w]
  set in_obstruction 0
  set skip 0
  set dropped 0
  set seen {}
  while { [gets $input line] >= 0 } {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstruction 1
      puts $output $line
      continue
    } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
      set in_obstruction 0
      set skip 0
    } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      set skip [expr { $layer ni $::keepin_layers }]
      if { !$skip } {
        lappend seen $layer
        puts $output $line
        puts $output $rect
      }
      if { $skip } {
        incr dropped
      }
      continue
    }
    if { $in_obstruction } {
      if { $skip } {
        incr dropped
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if { [lsort -unique $seen] ne [lsort $::keepin_layers] } {
    utl::error FLW 94 "The abstract obstructs [lsort $seen], not every layer of $::keepin_layers"
  }
  return $dropped
}
