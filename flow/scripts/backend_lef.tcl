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

# The partition's wiring stays in its keep-in box, which both abstracts obstruct
source [file join [file dirname [info script]] partition_keepin.tcl]
keepin_check $block

# Abstract with every occupied layer blocked, then Metal1 to Metal5 set to the
# keep-in box and the layers above Metal5 opened
# The supply straps are pins of the abstract, so the top's router keeps off them
# without an obstruction.
set bloated "$::env(ABSTRACT_LEF).bloated"
write_abstract_lef -bloat_occupied_layers $bloated
set dropped [keepin_write_lef $block $bloated $::env(ABSTRACT_LEF)]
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
