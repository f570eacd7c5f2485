# Routed partition's LEF abstract with TopMetal1 open between the supply straps

read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]

# Signal wiring on TopMetal1
# The obstruction is dropped below, which is right only while TopMetal1 holds
# nothing but the supply straps. The router is limited to Metal5, and this holds
# it to that.
set decoder [odb::dbWireDecoder]
set top_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                   $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
                   $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      if { [[$decoder getLayer] getName] in {TopMetal1 TopMetal2} } {
        incr top_wires
      }
    }
  }
}
if { $top_wires > 0 } {
  utl::error FLW 65 "$top_wires signal wire segments lie on TopMetal1 or above"
}

# Abstract with every occupied layer blocked
set bloated "$::env(ABSTRACT_LEF).bloated"
write_abstract_lef -bloat_occupied_layers $bloated

# TopMetal1 and above open
# The supply straps are pins of the abstract, so the top's router keeps off them
# without an obstruction.
set input [open $bloated]
set output [open $::env(ABSTRACT_LEF) w]
set in_obstruction 0
set skip 0
set dropped 0
while { [gets $input line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
    set skip 0
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    set skip [expr { $layer in {TopVia1 TopMetal1 TopVia2 TopMetal2} }]
  }
  if { $in_obstruction && $skip } {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $bloated

set straps 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      incr straps [llength [$pin getBoxes]]
    }
  }
}
utl::info FLW 66 "Routed abstract written: $dropped obstruction lines dropped above Metal5,\
  $straps supply pin shapes"
