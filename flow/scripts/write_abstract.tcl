# Partition LEF abstract with TopMetal1 open between the supply straps
#
# write_abstract_lef blocks every occupied layer over the whole block. The
# partition's only TopMetal1 shapes are its supply straps, which are pins
# in the abstract, so the TopMetal1 obstruction is dropped and the top can
# route its south nets between the straps.

set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [expr { [info exists ::env(PARTITION_WORK)] ? $::env(PARTITION_WORK)
                 : "$root/build/rake_partition" }]
set stage [expr { [info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place" }]
set results "$work/results/ihp-sg13g2/rake_partition/base"
set abstract_dir "$work/abstract"
file mkdir $abstract_dir

read_db $results/$stage.odb
set bloated "$abstract_dir/rake_partition.bloated.lef"
write_abstract_lef -bloat_occupied_layers $bloated

set input [open $bloated]
set output [open "$abstract_dir/rake_partition.lef" w]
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
    set skip [expr { $layer in {TopMetal1 TopVia1 TopMetal2 TopVia2} }]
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

# The straps stay as pins
set straps 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      incr straps [llength [$pin getBoxes]]
    }
  }
}
utl::info FLW 40 "Abstract written: $dropped TopMetal1 obstruction lines dropped, $straps supply pin shapes"
