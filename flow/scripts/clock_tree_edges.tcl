# Clock tree of a database as driver-to-load edges, one line each: depth x0 y0 x1 y1 (um)

read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set out [open $::env(TREE_EDGES) w]
set core [$block getCoreArea]
puts $out "core [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]\
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out "macro [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
            [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Breadth-first from the clock pin through buffers and clock gates
set bterm [$block findBTerm $::env(TREE_CLOCK)]
set box [$bterm getBBox]
set frontier [list [list [$bterm getNet] [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]]
set depth 0
while { [llength $frontier] && $depth < 40 } {
  set next {}
  foreach item $frontier {
    lassign $item net x0 y0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      lassign [centre $inst] x1 y1
      puts $out "$depth $x0 $y0 $x1 $y1"
      foreach pin {X GCLK} {
        set output [$inst findITerm $pin]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend next [list [$output getNet] $x1 $y1]
        }
      }
    }
  }
  set frontier $next
  incr depth
}
close $out
