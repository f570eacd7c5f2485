# Partition clock tree

source [file join [file dirname [info script]] cts_bist_clocks.tcl]

set block [ord::get_db_block]

# Clock gates split by region
# The gain registers' gate drives 256 registers spread over 1,400 by 1,350 um,
# and its own tree was the longest path of the first build's clock, so the
# builder delayed every other branch to match it. Each gate whose registers
# spread over more than a local cluster is copied, one copy for each group of
# registers, with the copies' inputs on the gate's own nets.
set split_reach 300.0
set split_size 32

proc sink_groups { points count } {
  # k-means on the sink locations, seeded along the wider axis
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                   >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $sorted [expr { int(($k + 0.5) * [llength $sorted] / $count) }]]
    lappend centres [list [lindex $point 1] [lindex $point 2]]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr { abs($x - $cx) + abs($y - $cy) }]
        if { $distance < $best_distance } {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      if { [llength $group] == 0 } {
        lappend centres {0 0}
        continue
      }
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      lappend centres [list [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]]
    }
  }
  return [list $groups $centres]
}

proc group_reach { group } {
  set xs {}
  set ys {}
  foreach point $group {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  return [ord::dbu_to_microns [expr { max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if { $output eq "NULL" } {
    continue
  }
  set points {}
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  if { [llength $points] <= 8 || [group_reach $points] <= $split_reach } {
    continue
  }
  set count [expr { max(2, int(ceil([llength $points] / double($split_size)))) }]
  while { true } {
    lassign [sink_groups $points $count] groups centres
    set widest 0.0
    foreach group $groups {
      if { [llength $group] } {
        set widest [expr { max($widest, [group_reach $group]) }]
      }
    }
    if { $widest <= $split_reach || $count * 8 >= [llength $points] } {
      break
    }
    incr count
  }

  set master [$gate getMaster]
  set index 0
  foreach group $groups centre $centres {
    if { [llength $group] == 0 } {
      continue
    }
    lassign $centre cx cy
    if { $index == 0 } {
      $gate setLocation $cx $cy
      incr index
      continue
    }
    set copy [odb::dbInst_create $block $master "[$gate getName]_region$index"]
    foreach pin {CLK GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if { $net ne "NULL" } {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$output getName]_region$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    incr index
    incr copies
  }
  utl::info FLW 111 "[$gate getName]: [llength $points] registers in $index regions"
}
utl::info FLW 112 "$copies clock gate copies added"
if { $copies } {
  detailed_placement
}

# Clock wire estimate
# The global router keeps the tree's nets on Metal4 and Metal5
# (fastroute.tcl), whose resistance is about a quarter of the platform's
# clock wire, so the builder would otherwise space its buffers four times
# too close.
set_wire_rc -clock -layers {Metal4 Metal5}

# Tree builder arguments
# Buffers 500 um apart on Metal4 and Metal5 gave the shortest insertion of the
# trial trees (300, 400 and 700 were slower). The clock gates and macros form
# the builder's second tree; clusters of eight within 300 um keep its leaves
# local (the default of four within 1,570 um strung gates across the core).
# A leaf drives eight registers within 50 um, which a sg13g2_buf_8 does with
# the same latency as the builder's choice of sg13g2_buf_16, for 0.8 points
# less utilization in the third build.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers 500 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 300 \
  -buf_list $::env(CTS_BUF_LIST) -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8]
utl::info FLW 110 "Tree arguments: $::env(CTS_ARGS)"
