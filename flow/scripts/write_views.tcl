set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
file mkdir $out $work

foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist without taps, fill and decap
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $out/ixia_rse.v

# die outline
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  lappend points [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
}
if {[lrange $points 0 1] == [lrange $points end-1 end]} {
  set points [lrange $points 0 end-2]
}
set outline [open $work/die_outline.txt w]
puts $outline $points
close $outline

# abstract
# The bloated abstract covers the die's bounding box on every layer. Each of those rectangles is
# replaced by the die polygon, so the notch carries no obstruction and the top can place and route
# the packet engine there. SIZE stays the bounding box, since LEF has no polygonal SIZE. No OVERLAP
# shape is written, because the kit's technology LEF has no OVERLAP layer and OpenROAD then drops
# every obstruction of the macro.
write_abstract_lef -bloat_occupied_layers $work/ixia_rse_bloated.lef
set die [$block getDieArea]
set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lef_in [open $work/ixia_rse_bloated.lef]
set lef_out [open $out/ixia_rse.lef w]
set in_obs 0
set layers 0
set replaced 0
while {[gets $lef_in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^\s*LAYER\s} $line]} { incr layers }
  if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set corners {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend corners [expr {round($value * $dbu)}]
    }
    if {$corners == $box} {
      set line "${indent}POLYGON  $points ;"
      incr replaced
    }
  }
  puts $lef_out $line
}
close $lef_in
close $lef_out
if {$layers == 0 || $replaced != $layers} {
  error "write_views: $replaced of $layers obstruction layers carry the die polygon"
}
puts "write_views: die polygon {$points} on $layers obstruction layers"

# functional constraints
# The hand-off copy is written from the routed tree, so its port delays name the register that
# stands at the mean clock arrival.
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(VIEWS_PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $out/ixia_rse_func.sdc
