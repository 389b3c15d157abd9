# clock tree nets: sinks, ends and tree buffers
proc ::ixia_sink_point {iterm} {
  set point [$iterm getAvgXY]
  if {[lindex $point 0]} { return [lrange $point 1 2] }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::ixia_place_among {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / [llength $sinks] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $sinks] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc ::ixia_net_ends {net} {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[::ixia_sink_point $iterm]]
    }
  }
  return [list $driver $sinks]
}

proc ::ixia_tree_buffer {driver} {
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  return [expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}
