# Instances moved off a detailed route marker that the router's own passes did not clear
# The stage reads the unfilled route database (5_2_route.odb), moves each instance named in
# ECO_MOVES to the nearest free place in its own row, up to ECO_MOVE_SITES sites either way and at
# least one site away from where it was, so that its pins no longer face the neighbour's pins at the
# marker, and removes the wires of every signal net on the moved instances. eco_grt.tcl and
# eco_route.tcl then route those nets again, and fill. Every other instance and wire is unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

set block [ord::get_db_block]
set limit [expr {[info exists ::env(ECO_MOVE_SITES)] ? $::env(ECO_MOVE_SITES) : 10}]
# names as the netlist gives them, u_lane[3].u_lane/u_add/_3226_, separated by spaces
set names [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : ""}]]
if {[llength $names] == 0} {
  error "eco move: ECO_MOVES names no instance"
}

proc overlaps {block inst x_min x_max y_min y_max} {
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set bb [$other getBBox]
    if {[$bb xMin] < $x_max && [$bb xMax] > $x_min && [$bb yMin] < $y_max && [$bb yMax] > $y_min} {
      return 1
    }
  }
  return 0
}

set touched [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps the brackets of instance names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  if {$inst eq "NULL"} {
    error "eco move: no instance $name"
  }
  set row NULL
  set bb [$inst getBBox]
  foreach candidate [$block getRows] {
    set rb [$candidate getBBox]
    if {[$rb yMin] == [$bb yMin] && [$rb xMin] <= [$bb xMin] && [$rb xMax] >= [$bb xMax]} {
      set row $candidate
      break
    }
  }
  if {$row eq "NULL"} {
    error "eco move: $name lies in no row"
  }
  set site [[$row getSite] getWidth]
  set rb [$row getBBox]
  set width [expr {[$bb xMax] - [$bb xMin]}]
  set moved 0
  for {set step 1} {$step <= $limit && !$moved} {incr step} {
    foreach dx [list [expr {$step * $site}] [expr {-$step * $site}]] {
      set x [expr {[$bb xMin] + $dx}]
      if {$x < [$rb xMin] || $x + $width > [$rb xMax]} continue
      if {[overlaps $block $inst $x [expr {$x + $width}] [$bb yMin] [$bb yMax]]} continue
      set origin [$inst getLocation]
      $inst setLocation [expr {[lindex $origin 0] + $dx}] [lindex $origin 1]
      puts "eco move: $name ([[$inst getMaster] getName]) moved by $step sites ([expr {$dx / 1000.0}] um)"
      set moved 1
      break
    }
  }
  if {!$moved} {
    error "eco move: no free place for $name within $limit sites"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}

foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco move: wires of $name removed"
}
puts "eco move: [dict size $touched] nets to route again"

check_placement
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
