# core outline
# The core is an L: a 1.6 : 1 box less its upper right quarter, where the packet engine sits. Its area
# is the netlist's standard cell and macro area over the starting utilization. The die is a polygon,
# one margin outside the core, and it carries through every stage to the GDS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.53
set aspect 1.6
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set box_area [expr {$l_area / 0.75}]

# widths on the site grid, heights on a 4.32 um grid, which holds whole row pairs and whole M4 pitches
# Banks stand on the M4 grid so that their pins meet the tracks, and with these heights a bank can
# stand flush with the core's top and bottom edges and with the notch's level.
set site 0.054
set height_step 4.32
# The notch's height is rounded to the height grid and its width is half the core's, so the width is
# taken from the L's own area: L = width x (height - (height - notch_y) / 2). A width from the box's
# area would leave the L up to one grid step too large, and the die over its ceiling.
set height [expr {round(sqrt($box_area / $aspect) / $height_step) * $height_step}]
set notch_y [expr {round($height / 2 / $height_step) * $height_step}]
set width [expr {round($l_area / ($height - ($height - $notch_y) / 2.0) / $site) * $site}]
set notch_x [expr {round($width / 2 / $site) * $site}]
set margin 2.16

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set core_nx [expr {$margin + $notch_x}]
set core_ny [expr {$margin + $notch_y}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
set die_nx [expr {$core_nx + $margin}]
set die_ny [expr {$core_ny + $margin}]

set ::env(CORE_AREA) [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_ny \
  $core_nx $core_ny $core_nx $core_y1 $core_x0 $core_y1]
set ::env(DIE_AREA) [list 0 0 $die_x1 0 $die_x1 $die_ny $die_nx $die_ny $die_nx $die_y1 0 $die_y1]

set placed_l [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core box %.3f x %.3f um, notch from (%.3f, %.3f), L %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $width $height $core_nx $core_ny $placed_l \
  [expr {100.0 * ($cell_area + $macro_area) / $placed_l}]]
