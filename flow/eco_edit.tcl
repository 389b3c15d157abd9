# Edits on the routed database that the detailed route and the repairs before it could not make
# The stage reads the unfilled route database (5_2_route.odb) and applies, in this order, the edit
# script that ECO_EDITS names (plain netlist and placement commands for named instances), the
# placement of its new and resized cells with every other cell locked, and the moves of ECO_MOVES.
# A moved instance goes to the nearest free place in its own row, up to ECO_MOVE_SITES sites either
# way and at least one site away, so that its pins no longer face the neighbour's pins at a marker.
# Every signal net whose pins changed or moved loses its wires, and eco_grt.tcl and eco_route.tcl
# route those nets again. Every other instance and wire is unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

set block [ord::get_db_block]
set edits [expr {[info exists ::env(ECO_EDIT_SCRIPT)] ? $::env(ECO_EDIT_SCRIPT) : ""}]
set limit [expr {[info exists ::env(ECO_MOVE_SITES)] ? $::env(ECO_MOVE_SITES) : 10}]
# names as the netlist gives them, u_lane[3].u_lane/u_add/_3226_, separated by spaces
set names [regexp -all -inline {\S+} [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : ""}]]
if {$edits eq "" && [llength $names] == 0} {
  error "eco edit: neither ECO_EDITS nor ECO_MOVES is given"
}

# cells and net pins before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap pin [$net getITerms] {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# edits
# An edit names instances and nets of one routed database, and the script stops on a name that the
# database does not hold, so that it cannot apply to another build.
if {$edits ne ""} {
  puts "eco edit: $edits"
  source $edits
}

# new and resized cells placed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# moves off markers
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

foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps the brackets of instance names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  if {$inst eq "NULL"} {
    error "eco edit: no instance $name"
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
    error "eco edit: $name lies in no row"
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
      puts "eco edit: $name ([[$inst getMaster] getName]) moved by $step sites ([expr {$dx / 1000.0}] um)"
      set moved 1
      break
    }
  }
  if {!$moved} {
    error "eco edit: no free place for $name within $limit sites"
  }
}

# wires of every net whose pins changed or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    dict set changed_cells $name 1
    puts "eco edit: cell $name [lindex $now 0] at [lrange $now 1 2]"
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach pin [$net getITerms] {
      if {[dict exists $changed_cells [[$pin getInst] getName]]} { set touched 1; break }
    }
  }
  if {!$touched} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "eco edit: wires of $name removed"
  incr rerouted
}
puts "eco edit: [dict size $changed_cells] cells new, resized or moved, $rerouted nets to route again"
if {$rerouted == 0} {
  error "eco edit: the edits changed no net"
}

check_placement
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
