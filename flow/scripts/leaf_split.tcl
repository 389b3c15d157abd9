# leaf nets split at their widest gap
# The tree builder can gather two distant groups of registers into one leaf cluster (up to 119 µm
# across in trial 15, against the 45 µm diameter it is given), and its buffer then drives both groups
# through unbuffered wire. While a leaf net spans more than the diameter, it is cut at the widest gap
# between its sinks along its longer side, and the far group gets a copy of the leaf buffer on the same
# input net. Each buffer is placed among its own group and legalized with the rest of the stage.
# Inner nets are left as built: splitting those with slow loads raised the ring_clk skew from 37.6 to
# 54.6 ps on trial 15's tree and left the clk skew where it was.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
source $::env(FLOW_DIR)/scripts/clock_tree_nets.tcl

proc ::ixia_span {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc ::ixia_split_net {net driver sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::ixia_span $sinks] span_x span_y

  # widest gap along the longer side
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut 0
  set widest -1
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set near [lrange $sinks 0 [expr {$cut - 1}]]
  set far [lrange $sinks $cut end]

  set buffer [$driver getInst]
  set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split_$::ixia_splits"]
  set far_net [odb::dbNet_create $block "[$net getName]_split_$::ixia_splits"]
  $far_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $far_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  ::ixia_place_among $buffer $near
  ::ixia_place_among $copy $far
  puts [format "leaf_split: %s, %.1f x %.1f um, %d sinks cut at a %.1f um gap into %d and %d" \
    [$net getName] [expr {double($span_x) / $dbu}] [expr {double($span_y) / $dbu}] [llength $sinks] \
    [expr {double($widest) / $dbu}] [llength $near] [llength $far]]
  incr ::ixia_splits
  return $far_net
}

set ::ixia_splits 0

# leaf nets by span
set queue {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} { lappend queue $net }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lassign [::ixia_net_ends $net] driver sinks
  if {![::ixia_tree_buffer $driver] || [llength $sinks] < 2} continue
  lassign [::ixia_span $sinks] span_x span_y
  if {max($span_x, $span_y) <= $span_limit} continue
  lappend queue $net [::ixia_split_net $net $driver $sinks]
}
puts "leaf_split: $::ixia_splits nets split"

# leaf buffers among their sinks
# The tree builder moves a buffer whose place falls in a bank's halo out to the bank's edge, even when
# its cluster is compact and lies outside the halo. Trial 16's and 17's trees had leaf buffers 14 to
# 29 um from the centroid of their registers, on the edges of lane 3's kept bank and of the repacker's
# banks (x = 114.9 um, x = 47.2 um, y = 131.5 um), and two of trial 16's missed the clock slew limit
# after routing. A leaf buffer farther than the move limit from its sinks' centroid is placed there
# and legalized with the rest of the stage.
set move_limit [expr {8.0 * $dbu}]
set ::ixia_leaf_moves 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  lassign [::ixia_net_ends $net] driver sinks
  if {![::ixia_tree_buffer $driver] || [llength $sinks] == 0} continue
  set buffer [$driver getInst]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set box [$buffer getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - double($sum_x) / [llength $sinks])
                      + abs(([$box yMin] + [$box yMax]) / 2.0 - double($sum_y) / [llength $sinks])}]
  if {$distance <= $move_limit} continue
  ::ixia_place_among $buffer $sinks
  puts [format "leaf_split: %s moved %.1f um to its %d sinks" [$buffer getName] [expr {$distance / $dbu}] \
    [llength $sinks]]
  incr ::ixia_leaf_moves
}
puts "leaf_split: $::ixia_leaf_moves leaf buffers moved to their sinks"

source $::env(FLOW_DIR)/scripts/clock_stragglers.tcl
