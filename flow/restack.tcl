set block [ord::get_db_block]
set tech [ord::get_db_tech]

# track columns
# The M3, M5 and M7 tracks never share an x, so a column is the place where one track of each comes
# within a few nanometres of the others. The M4 and M6 pads bridge that offset.
foreach name {M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  dict set track_origin $name $origin
  dict set track_step $name $step
}
set period 1
foreach name {M3 M5 M7} {
  set a $period
  set b [dict get $track_step $name]
  while {$b} { lassign [list $b [expr {$a % $b}]] a b }
  set period [expr {$period * [dict get $track_step $name] / $a}]
}
set best_span $period
for {set x 0} {$x < $period} {incr x} {
  set near {}
  foreach name {M3 M5 M7} {
    set origin [dict get $track_origin $name]
    set step [dict get $track_step $name]
    lappend near [expr {$origin + $step * round(double($x - $origin) / $step)}]
  }
  set span [expr {[tcl::mathfunc::max {*}$near] - [tcl::mathfunc::min {*}$near]}]
  if {$span < $best_span} {
    set best_span $span
    lassign $near column_m3 column_m5 column_m7
  }
}
set m4_origin [dict get $track_origin M4]
set m4_step [dict get $track_step M4]
set m6_origin [dict get $track_origin M6]
set m6_step [dict get $track_step M6]
puts "restack: columns every $period nm, M3 at $column_m3, M5 at $column_m5, M7 at $column_m7"

set new_vias {}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78} {
  set via [$tech findVia $name]
  if {$via eq "NULL"} { error "restack: technology via $name not found" }
  dict set new_vias $name $via
}

# bank supply pins
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend banks $inst }
}

proc restack_bins {x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {$x0 / 1000}]} {$i <= $x1 / 1000} {incr i} {
    for {set j [expr {$y0 / 1000}]} {$j <= $y1 / 1000} {incr j} { lappend keys "$i,$j" }
  }
  return $keys
}

proc restack_inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}
}

set masters {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # supply shapes by kind
  array unset via_data
  array unset fill_box
  set via_bins {}
  set fill_bins {}
  set rails {}
  set m8_bins {}
  set m9_straps {}
  set pins {}
  set via_count 0
  set fill_count 0
  set position 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr position
      if {[$box isVia]} {
        set master [$box getBlockVia]
        if {$master eq "NULL"} { set master [$box getTechVia] }
        set name [$master getName]
        if {![dict exists $masters $name]} {
          set cuts {}
          set bottom {}
          set top {}
          set bottom_layer [$master getBottomLayer]
          set top_layer [$master getTopLayer]
          foreach shape [$master getBoxes] {
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "CUT"} {
              lappend cuts $rect
            } elseif {[$layer getName] eq [$bottom_layer getName]} {
              set bottom $rect
            } elseif {[$layer getName] eq [$top_layer getName]} {
              set top $rect
            }
          }
          dict set masters $name [list [$bottom_layer getRoutingLevel] $cuts $bottom $top]
        }
        lassign [dict get $masters $name] level
        if {$level < 2 || $level > 8} continue
        lassign [$box getViaXY] x y
        incr via_count
        set via_data($via_count) [list $level $x $y $name $position]
        lassign [lindex [dict get $masters $name] 2] x0 y0 x1 y1
        foreach key [restack_bins [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
          dict lappend via_bins "$level,$key" $via_count
        }
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set type [$box getWireShapeType]
      if {$type eq "FOLLOWPIN" && $layer_name eq "M2"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] $rect
      } elseif {$type eq "DRCFILL" && $layer_name in {M3 M4 M5 M6 M7}} {
        incr fill_count
        set fill_box($fill_count) [list $layer_name $rect $position]
        foreach key [restack_bins {*}$rect] { dict lappend fill_bins "$layer_name,$key" $fill_count }
      } elseif {$layer_name eq "M8" && $type eq "STRIPE"} {
        foreach key [restack_bins {*}$rect] { dict lappend m8_bins $key $rect }
      } elseif {$layer_name eq "M9"} {
        lappend m9_straps $rect
      }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} { lappend m9_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  foreach inst $banks {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getName] ne "M4"} continue
        set pin_rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        foreach key [restack_bins {*}$pin_rect] { dict lappend pins $key $pin_rect }
      }
    }
  }

  # stacks by overlap
  # A via joins the one above it where its top pad meets that via's bottom pad. The M1 to M2 row
  # vias stay out, since they would chain every stack of a row together.
  array unset parent
  for {set id 1} {$id <= $via_count} {incr id} { set parent($id) $id }
  for {set id 1} {$id <= $via_count} {incr id} {
    lassign $via_data($id) level x y name
    if {$level == 8} continue
    lassign [lindex [dict get $masters $name] 3] x0 y0 x1 y1
    set top [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    foreach key [restack_bins {*}$top] {
      if {![dict exists $via_bins "[expr {$level + 1}],$key"]} continue
      foreach other [dict get $via_bins "[expr {$level + 1}],$key"] {
        lassign $via_data($other) other_level u v other_name
        lassign [lindex [dict get $masters $other_name] 2] u0 v0 u1 v1
        if {$u + $u0 >= [lindex $top 2] || $u + $u1 <= [lindex $top 0] || $v + $v0 >= [lindex $top 3] || $v + $v1 <= [lindex $top 1]} continue
        set a $id
        while {$parent($a) != $a} { set a $parent($a) }
        set b $other
        while {$parent($b) != $b} { set b $parent($b) }
        set parent($b) $a
        set parent($id) $a
        set parent($other) $a
      }
    }
  }
  set groups {}
  for {set id 1} {$id <= $via_count} {incr id} {
    set a $id
    while {$parent($a) != $a} { set a $parent($a) }
    dict lappend groups $a $id
  }

  # check every stack
  # A stack must run without a gap from a rail or a bank pin to an M9 strap. A group of M8 to M9
  # cuts alone is a strap's cut row from the M8 strap drawing, not a stack.
  set stacks {}
  set broken {}
  dict for {root ids} $groups {
    set cuts {}
    set cut_rects {}
    foreach id $ids {
      lassign $via_data($id) level x y name
      foreach cut [lindex [dict get $masters $name] 1] {
        dict incr cuts $level
        lassign $cut x0 y0 x1 y1
        dict lappend cut_rects $level [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
    set levels [lsort -integer [dict keys $cuts]]
    set bottom [lindex $levels 0]
    set top [lindex $levels end]
    if {$bottom == 8} continue
    set where [lindex [dict get $cut_rects $bottom] 0]
    set fault {}
    if {$top != 8 || [llength $levels] != $top - $bottom + 1} {
      set fault "cut levels V[join $levels { V}]"
    } elseif {$bottom == 2} {
      set kind rail
      foreach cut [dict get $cut_rects 2] {
        set y [expr {([lindex $cut 1] + [lindex $cut 3]) / 2}]
        set found {}
        if {[dict exists $rails $y]} {
          foreach rail [dict get $rails $y] {
            if {[restack_inside $cut $rail]} { set found $rail }
          }
        }
        if {$found eq {}} { set fault "V2 cut off the rails" } else { set base $found }
      }
    } elseif {$bottom == 4} {
      set kind pin
      set base {}
      foreach cut [dict get $cut_rects 4] {
        set found {}
        foreach key [restack_bins {*}$cut] {
          if {![dict exists $pins $key]} continue
          foreach pin [dict get $pins $key] {
            if {[restack_inside $cut $pin]} { set found $pin }
          }
        }
        if {$found eq {}} { set fault "V4 cut off the bank pins" } else { set base $found }
      }
    } else {
      set fault "starts at V$bottom"
    }
    if {$fault eq {}} {
      set strap {}
      foreach cut [dict get $cut_rects 8] {
        set found {}
        foreach m9 $m9_straps {
          if {[restack_inside $cut $m9]} { set found $m9 }
        }
        if {$found eq {}} { set fault "V8 cut off the M9 straps" } else { set strap $found }
      }
    }
    if {$fault ne {}} {
      lassign $where x0 y0
      lappend broken [format "(%.3f, %.3f) um, %s" [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] $fault]
      continue
    }
    set largest [tcl::mathfunc::max {*}[dict values $cuts]]
    set centre 0
    foreach cut [dict get $cut_rects $bottom] { incr centre [expr {[lindex $cut 0] + [lindex $cut 2]}] }
    set centre [expr {$centre / (2 * [llength [dict get $cut_rects $bottom]])}]
    lappend stacks [list $kind $ids $largest $centre $base $strap]
  }
  if {[llength $broken]} {
    foreach line [lrange $broken 0 19] { puts "restack: broken $net_name stack at $line" }
    error "restack: [llength $broken] broken $net_name supply stacks"
  }

  # redraw on columns
  set found_count [dict create rail 0 pin 0]
  set redrawn 0
  set kept 0
  set drawn 0
  set largest_move [dict create rail 0 pin 0]
  array unset doomed
  set drawing {}
  foreach stack $stacks {
    lassign $stack kind ids largest centre base strap
    dict incr found_count $kind
    lassign $base base_x0 base_y0 base_x1 base_y1
    lassign $strap strap_x0 strap_y0 strap_x1 strap_y1
    set rail_y [expr {($base_y0 + $base_y1) / 2}]
    if {$kind eq "rail"} {
      set y4 [expr {$m4_origin + $m4_step * round(double($rail_y - $m4_origin) / $m4_step)}]
    } else {
      set y4 [expr {$m4_origin + $m4_step * round(double($rail_y - $m4_origin) / $m4_step)}]
      if {$y4 - 12 < $base_y0} { incr y4 $m4_step }
      if {$y4 + 12 > $base_y1} { incr y4 -$m4_step }
    }
    set y6 [expr {$m6_origin + $m6_step * round(double($y4 - $m6_origin) / $m6_step)}]
    set nearest [expr {round(double($centre - $column_m5) / $period)}]
    set candidates {}
    for {set k [expr {$nearest - 2}]} {$k <= $nearest + 2} {incr k} {
      lappend candidates [list [expr {abs($column_m5 + $k * $period - $centre)}] [expr {$k * $period}]]
    }
    set columns {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      if {[llength $columns] == $largest} break
      set shift [lindex $candidate 1]
      set x3 [expr {$column_m3 + $shift}]
      set x5 [expr {$column_m5 + $shift}]
      set x7 [expr {$column_m7 + $shift}]
      set m4_x0 [expr {min($x3 - 20, $x5 - 23)}]
      set m4_x1 [expr {max($x3 + 20, $x5 + 23)}]
      if {$m4_x1 - $m4_x0 < 84} {
        set m4_x0 [expr {($m4_x0 + $m4_x1) / 2 - 42}]
        set m4_x1 [expr {$m4_x0 + 84}]
      }
      set m6_x0 [expr {min($x5 - 23, $x7 - 27)}]
      set m6_x1 [expr {max($x5 + 23, $x7 + 27)}]
      if {$m6_x1 - $m6_x0 < 70} {
        set m6_x0 [expr {($m6_x0 + $m6_x1) / 2 - 35}]
        set m6_x1 [expr {$m6_x0 + 70}]
      }
      if {min($m4_x0, $m6_x0) < $strap_x0 || max($m4_x1, $m6_x1) > $strap_x1} continue
      if {$kind eq "rail"} {
        if {![restack_inside [list [expr {$x3 - 14}] $base_y0 [expr {$x3 + 14}] $base_y1] $base]} continue
      } else {
        if {![restack_inside [list [expr {$x5 - 23}] [expr {$y4 - 12}] [expr {$x5 + 23}] [expr {$y4 + 12}]] $base]} continue
      }
      set m8_pad [list [expr {$x7 - 27}] [expr {$y6 - 20}] [expr {$x7 + 27}] [expr {$y6 + 20}]]
      set covered 0
      foreach key [restack_bins {*}$m8_pad] {
        if {![dict exists $m8_bins $key]} continue
        foreach m8 [dict get $m8_bins $key] {
          if {[restack_inside $m8_pad $m8]} { set covered 1 }
        }
      }
      if {!$covered} continue
      lappend columns [list $x3 $x5 $x7 $m4_x0 $m4_x1 $m6_x0 $m6_x1]
    }
    if {[llength $columns] < $largest} {
      incr kept
      puts [format "restack: %s %s stack at (%.3f, %.3f) um kept, %d of %d columns fit" $net_name $kind \
        [expr {$centre / 1000.0}] [expr {$rail_y / 1000.0}] [llength $columns] $largest]
      continue
    }

    # pdngen's cuts and pads below M8
    set pads {}
    foreach id $ids {
      lassign $via_data($id) level x y name position
      if {$level == 8} continue
      lassign [dict get $masters $name] level cuts bottom top
      foreach {layer_name rect} [list M$level $bottom M[expr {$level + 1}] $top] {
        lassign $rect x0 y0 x1 y1
        lappend pads $layer_name [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      set doomed($position) 1
    }
    foreach {layer_name rect} $pads {
      lassign $rect x0 y0 x1 y1
      foreach key [restack_bins {*}$rect] {
        if {![dict exists $fill_bins "$layer_name,$key"]} continue
        foreach fill [dict get $fill_bins "$layer_name,$key"] {
          if {![info exists fill_box($fill)]} continue
          lassign $fill_box($fill) fill_layer fill_rect position
          lassign $fill_rect u0 v0 u1 v1
          if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} continue
          set doomed($position) 1
          unset fill_box($fill)
        }
      }
    }

    # one-cut stacks
    # Each pad is a minimum-width stub on its own track, lengthened to the layer's minimum area.
    foreach column $columns {
      lassign $column x3 x5 x7 m4_x0 m4_x1 m6_x0 m6_x1
      if {$kind eq "rail"} {
        lappend drawing [list [dict get $new_vias VIA23] $x3 $rail_y STRIPE]
        lappend drawing [list [dict get $new_vias VIA34] $x3 $y4 STRIPE]
        set low [expr {min($rail_y - 14, $y4 - 17)}]
        set high [expr {max($rail_y + 14, $y4 + 17, $low + 38)}]
        lappend drawing [list [$tech findLayer M3] [expr {$x3 - 9}] $low [expr {$x3 + 9}] $high DRCFILL]
        lappend drawing [list [$tech findLayer M4] $m4_x0 [expr {$y4 - 12}] $m4_x1 [expr {$y4 + 12}] DRCFILL]
      }
      lappend drawing [list [dict get $new_vias VIA45] $x5 $y4 STRIPE]
      lappend drawing [list [dict get $new_vias VIA56] $x5 $y6 STRIPE]
      set low [expr {min($y4 - 23, $y6 - 27)}]
      set high [expr {max($y4 + 23, $y6 + 27)}]
      if {$high - $low < 84} {
        set low [expr {($low + $high) / 2 - 42}]
        set high [expr {$low + 84}]
      }
      lappend drawing [list [$tech findLayer M5] [expr {$x5 - 12}] $low [expr {$x5 + 12}] $high DRCFILL]
      lappend drawing [list [$tech findLayer M6] $m6_x0 [expr {$y6 - 16}] $m6_x1 [expr {$y6 + 16}] DRCFILL]
      lappend drawing [list [dict get $new_vias VIA67] $x7 $y6 STRIPE]
      lappend drawing [list [dict get $new_vias VIA78] $x7 $y6 STRIPE]
      lappend drawing [list [$tech findLayer M7] [expr {$x7 - 16}] [expr {$y6 - 35}] [expr {$x7 + 16}] [expr {$y6 + 35}] DRCFILL]
      incr drawn
      set move [expr {abs($x5 - $centre)}]
      if {$move > [dict get $largest_move $kind]} { dict set largest_move $kind $move }
    }
    incr redrawn
  }

  # shapes that stay
  set old_wires [$net getSWires]
  set copies {}
  set position 0
  foreach swire $old_wires {
    set shapes {}
    foreach box [$swire getWires] {
      incr position
      if {[info exists doomed($position)]} continue
      set type [$box getWireShapeType]
      if {[$box isVia]} {
        set master [$box getBlockVia]
        if {$master eq "NULL"} { set master [$box getTechVia] }
        lappend shapes [list $master {*}[$box getViaXY] $type]
      } else {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type [$box getDirection]]
      }
    }
    lappend copies [lreverse $shapes]
  }
  lset copies 0 [concat [lindex $copies 0] $drawing]

  # new wires in place of the old
  # Destroying one shape walks its wire's list from the head, which took minutes for the old stacks,
  # so each wire is copied without them and then destroyed whole. Shapes and wires both join their
  # lists at the head, so they are copied last first to keep the order that removal in place gave.
  foreach swire [lreverse $old_wires] shapes [lreverse $copies] {
    set copy [odb::dbSWire_create $net [$swire getWireType] [$swire getShield]]
    foreach item $shapes {
      if {[odb::dbSBox_create $copy {*}$item] eq "NULL"} { error "restack: $net_name shape $item not drawn" }
    }
    odb::dbSWire_destroy $swire
  }

  puts "restack: $net_name [llength $stacks] stacks ([dict get $found_count rail] rail, [dict get $found_count pin] pin),\
    $redrawn redrawn, $kept kept, $drawn one-cut stacks, largest move [dict get $largest_move rail] nm on a rail,\
    [dict get $largest_move pin] nm on a pin"
}
