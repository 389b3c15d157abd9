# standard cell area over free row area in square bins, for the densest bins of a placed database
# environment: DENSITY_DB, DENSITY_BIN_UM (default 10), DENSITY_TOP (default 15)
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {[info exists ::env(DENSITY_BIN_UM)] ? $::env(DENSITY_BIN_UM) : 10} * $dbu]
set top [expr {[info exists ::env(DENSITY_TOP)] ? $::env(DENSITY_TOP) : 15}]

proc ::density_add {table_name x0 y0 x1 y1 bin} {
  upvar 1 $table_name table
  for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
      set overlap_x [expr {min($x1, ($bx + 1) * $bin) - max($x0, $bx * $bin)}]
      set overlap_y [expr {min($y1, ($by + 1) * $bin) - max($y0, $by * $bin)}]
      if {$overlap_x <= 0 || $overlap_y <= 0} continue
      dict incr table "$bx $by" [expr {wide($overlap_x) * $overlap_y}]
    }
  }
}

# free row area
# The floorplan cuts the rows around the banks, so the rows alone give the room for cells.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  ::density_add rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
}
set cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    ::density_add cells [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bin
  }
}

set ratios {}
dict for {key area} $rows {
  set free $area
  if {$free < 0.5 * $bin * $bin} continue
  set used [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
  lappend ratios [list [expr {double($used) / $free}] {*}$key]
}
set ratios [lsort -real -decreasing -index 0 $ratios]
set full 0
foreach entry $ratios {
  if {[lindex $entry 0] >= 0.9} { incr full }
}
puts [format "cell density: %d bins of %d um, %d at 90%% or more" [llength $ratios] [expr {$bin / $dbu}] $full]
foreach entry [lrange $ratios 0 [expr {$top - 1}]] {
  lassign $entry ratio bx by
  puts [format "  bin at (%d, %d) um: %.0f%%" [expr {$bx * $bin / $dbu}] [expr {$by * $bin / $dbu}] [expr {100.0 * $ratio}]]
}
