# Partition abstract for the top: LEF and the per-corner Liberty views
#
# write_abstract_lef blocks every occupied layer. Metal1 to Metal5 are set
# to the keep-in box (partition_keepin.tcl), the same in the routed
# abstract. The partition's only TopMetal1 shapes are its supply straps,
# which are pins in the abstract, so the TopMetal1 obstruction is dropped
# and the top can route its south nets between the straps.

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

# Obstructions: the keep-in box on Metal1 to Metal5, none above
source [file join [file dirname [info script]] partition_keepin.tcl]
set dropped [keepin_write_lef [ord::get_db_block] $bloated "$abstract_dir/rake_partition.lef"]
file delete $bloated

# Liberty views before the clock tree
# Until the partition's tree is built its views must carry no insertion
# delay, so the clock tree path arcs are dropped. The timer otherwise takes
# the port driver's delay into the unbuffered clock net (21.8 ns at the slow
# corner) as insertion, and the top, with ideal clocks, takes it off every
# clock-to-output arc.
set tree_arcs 0
if { [string match {[123]_*} $stage] } {
  foreach corner {slow fast} {
    set path "$abstract_dir/rake_partition_$corner.lib"
    set input [open $path]
    set text [read $input]
    close $input
    set output [open $path w]
    set group {}
    set depth 0
    foreach line [split [string trimright $text "\n"] "\n"] {
      if { $depth == 0 && ![regexp {^\s*timing\s*\(\)\s*\{} $line] } {
        puts $output $line
        continue
      }
      lappend group $line
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth == 0 } {
        if { [string match *clock_tree_path* $group] } {
          incr tree_arcs
        } else {
          puts $output [join $group "\n"]
        }
        set group {}
      }
    }
    close $output
  }
}

# The straps stay as pins
set straps 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      incr straps [llength [$pin getBoxes]]
    }
  }
}
utl::info FLW 40 "Abstract written: $dropped obstruction lines dropped above Metal5, $straps supply pin shapes,\
  $tree_arcs clock tree path arcs dropped"
