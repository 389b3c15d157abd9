# supply feed points on the M9 straps, written as a signoff [power] table
# environment: FEED_DB (a database with the grid), FEED_OUT, FEED_PITCH_UM (default 50)
read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {[info exists ::env(FEED_PITCH_UM)] ? $::env(FEED_PITCH_UM) : 50.0}]

# M9 straps of each rail
# The grid gives each rail a strap every 10.8 um, so the feed columns take the strap nearest to each
# point of a square lattice at the feed pitch, and each column's points stay on its strap.
set core [$block getCoreArea]
set x_start [expr {[$core xMin] / double($dbu)}]
set y_start [expr {[$core yMin] / double($dbu)}]
set x_end [expr {[$core xMax] / double($dbu)}]
set y_end [expr {[$core yMax] / double($dbu)}]

set out [open $::env(FEED_OUT) w]
puts $out "# written by flow/scripts/feed_points.tcl from the floorplan grid, at a [format %g $pitch] um pitch for each rail"
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $straps] == 0} {
    puts stderr "feed_points: $net_name has no M9 strap"
    exit 1
  }

  set points {}
  for {set x [expr {$x_start + $pitch / 2}]} {$x < $x_end} {set x [expr {$x + $pitch}]} {
    set best {}
    foreach strap $straps {
      set distance [expr {abs([lindex $strap 0] - $x)}]
      if {$distance > $pitch / 2} continue
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance {*}$strap] }
    }
    if {$best eq {}} continue
    lassign $best distance strap_x strap_y0 strap_y1
    for {set y [expr {$y_start + $pitch / 2}]} {$y < $y_end} {set y [expr {$y + $pitch}]} {
      # points in the notch have no strap under them
      set on_strap 0
      foreach strap $straps {
        if {abs([lindex $strap 0] - $strap_x) < 0.001 && $y >= [lindex $strap 1] && $y <= [lindex $strap 2]} {
          set on_strap 1
        }
      }
      if {$on_strap} { lappend points [format {["M9", %.3f, %.3f]} $strap_x $y] }
    }
  }
  puts $out "sources.$net_name = \[[join $points {, }]\]"
  puts "feed_points: $net_name [llength $points] points on [llength $straps] M9 straps"
}
close $out
