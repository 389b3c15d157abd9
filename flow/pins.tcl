# pin placement
source $::env(FLOW_DIR)/tiles.tcl

set die_box [$block getDieArea]
set margin [expr {$core_x0 - [$die_box xMin] / double($dbu)}]
set die_x1 [expr {[$die_box xMax] / double($dbu)}]
set die_y1 [expr {[$die_box yMax] / double($dbu)}]
set die_nx [expr {$core_nx + $margin}]
set die_ny [expr {$core_ny + $margin}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# one row of pins along an edge, the first name at start and each next one step further
# Left and right edges take M4 pins, bottom edges M5, each on its own track and reaching into the die.
proc place_row {names edge start step} {
  upvar die_nx die_nx die_ny die_ny
  set depth 0.084
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $edge {
      left {
        set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location [list [expr {$depth / 2}] $y] -pin_size [list $depth 0.024]
      }
      notch_left {
        set y [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M4 -location [list [expr {$die_nx - $depth / 2}] $y] -pin_size [list $depth 0.024]
      }
      bottom {
        set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x [expr {$depth / 2}]] -pin_size [list 0.024 $depth]
      }
      notch_bottom {
        set x [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_ny - $depth / 2}]] -pin_size [list 0.024 $depth]
      }
    }
    incr index
  }
}

# dma streams on the left edge, input stream above output stream
# The output stream's pins lie below the repacker pair and the input stream's above it, each spread
# over its free length of edge.
set dma_out [concat dma_out_ready dma_out_valid dma_out_last dma_out_error [bus dma_out_keep 4] [bus dma_out_data 256]]
set dma_in [concat dma_in_ready dma_in_valid dma_in_last [bus dma_in_keep 4] [bus dma_in_data 256]]
set repack_y0 [lindex $repack_origin 1]
set repack_y1 [expr {$repack_y0 + $macro_height}]
set out_span [expr {$repack_y0 - $margin - 4.0}]
place_row [lreverse $dma_out] left [expr {$margin + 2.0}] [expr {$out_span / ([llength $dma_out] - 1)}]
set in_span [expr {$die_y1 - $repack_y1 - 4.0 - $margin}]
place_row $dma_in left [expr {$repack_y1 + 2.0}] [expr {$in_span / ([llength $dma_in] - 1)}]

# packet engine links on the notch's inner edges
# Control pins stand at the inside corner, then data bit 0, rising away from it, in the packet
# engine's order, which flow/scripts/pin_order.tcl writes out.
set corner_gap 2.0
set rx [concat rx_credit rx_link_up rx_valid rx_last rx_error [bus rx_step 4] [bus rx_keep 4] [bus rx_data 256]]
set rx_span [expr {$die_x1 - $die_nx - 2 * $corner_gap}]
place_row $rx notch_bottom [expr {$die_nx + $corner_gap}] [expr {$rx_span / ([llength $rx] - 1)}]
set tx [concat tx_credit tx_link_up tx_valid tx_last tx_error [bus tx_step 4] [bus tx_keep 4] [bus tx_data 256]]
set tx_span [expr {$die_y1 - $die_ny - 2 * $corner_gap}]
place_row $tx notch_left [expr {$die_ny + $corner_gap}] [expr {$tx_span / ([llength $tx] - 1)}]

# ring, clocks, resets and test pins on the bottom edge, between lanes 1 and 2
# The clocks stand in the middle of the group, where the clock trunk starts.
set bottom [concat [bus scan_in 16] scan_en test_mode rst_n clk ring_clk ring_rst_n \
  ring_in_frame [bus ring_in_data 8] ring_out_frame [bus ring_out_data 8] [bus scan_out 16]]
set bottom_step 0.288
set bottom_start [expr {$pin_gap_center - $bottom_step * [lsearch $bottom clk]}]
place_row $bottom bottom $bottom_start $bottom_step

# every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] was not placed"
  }
}
