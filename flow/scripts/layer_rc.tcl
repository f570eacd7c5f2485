# Wire and via parasitics for the estimates ahead of extraction
#
# The platform's per-layer values, with every wire capacitance raised by 30%
# and the vias at the resistance of the technology LEF, which sign-off's
# extraction uses (the platform's file gives them a tenth of it). On the
# routed partition of the freeze run (runs/partition_freeze_1.rst), sign-off's
# extracted wire capacitance was 1.34 times the placement estimate over a
# sample of 543 nets, 1.17 to 1.40 times by net size, and the repairs before
# routing had met setup on estimates that the routed partition then missed by
# over a nanosecond. Metal1 keeps the platform's near-zero value, as its
# correlation gave.

source $::env(PLATFORM_DIR)/setRC.tcl

set rc_scale 1.3
foreach {layer r c} {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance $r -capacitance [expr { $c * $rc_scale }]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr { 1.73072E-04 * $rc_scale }]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr { 1.44812E-04 * $rc_scale }]

# Via resistance in kohm, from the technology LEF
foreach {via r} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
  set_layer_rc -via $via -resistance $r
}
