# ECO on trial 22's routed database (build/flow-t22), sourced by flow/eco_edit.tcl
# Every instance, net and pin is named as that database holds it. The figures are those of its
# whole sign-off run.

proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps the brackets of instance names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco: no pin $name"
  }
  return $pin
}

# setup at SS, -43.9 ps from lane 3's rank_shift[15] to lane 2's kept_reg_data[224]
# The tree stage's hold cell on the register's output (HB4xp67, 128 ps at SS) also drove the
# range compare, whose paths to this register's D and to pack_ready[3] hold by 78 ps or more at FF.
# The compare takes the register's output again, and the cell keeps only the scan hop to
# next_base[9], which holds by 58.6 ps at FF with it.
set compare [[eco_inst {u_lane[3].u_lane/u_range/_0825_}] findITerm A]
set register_out [[[eco_inst {u_lane[3].u_lane/u_range/hold12109}] findITerm A] getNet]
if {$register_out eq "NULL" || [$compare getNet] eq "NULL"} {
  error "eco: lane 3's range compare or its register output has no net"
}
$compare disconnect
$compare connect $register_out

# hold at every corner below 5 ps
# Each register input below gets a hold delay cell beside it (HB1xp67, 13 to 21 ps at FF and 27 to
# 49 ps at SS), and each of these inputs has 144 ps or more of setup slack at SS.
set hold_inputs {
  {u_lane[0].u_lane/res_data[71]$_SDFFE_PP0P_/SI}
  {u_partition/dfar_data[0]$_SDFFE_PP0P_/SI}
  {u_lane[3].u_lane/kept_reg_data[246]$_SDFF_PP0_/SI}
  {u_lane[2].u_lane/recv_reg_data[92]$_SDFF_PP0_/D}
  {u_lane[0].u_lane/res_addr_late[0]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/next_base[29]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/bound[90]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/high_mask[25]$_SDFF_PP0_/D}
  {u_lane[0].u_lane/kept_reg_data[120]$_SDFF_PP0_/SI}
  {u_lane[2].u_lane/recv_reg_data[88]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/recv_reg_data[56]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/next_base[13]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/rank_shift[15]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/recv_reg_data[87]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/bound[69]$_SDFF_PP0_/D}
  {u_lane[0].u_lane/res_addr_late[1]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/high_mask[9]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/kept_reg_data[61]$_SDFF_PP0_/D}
  {u_lane[0].u_lane/merge_step[2]$_SDFFE_PP0P_/SI}
  {u_lane[2].u_lane/u_range/next_high_mask[2]$_SDFF_PP0_/D}
  {u_lane[0].u_lane/res_addr_late[6]$_SDFF_PP0_/D}
  {u_cfg_sync.cfg_base[7]$_SDFFE_PP0P_/SI}
  {u_lane[0].u_lane/res_addr_late[3]$_SDFF_PP0_/D}
  {u_lane[0].u_lane/res_addr_late[5]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/recv_reg_data[86]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/next_high_mask[28]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/next_base[14]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/recv_reg_data[91]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/next_high_mask[15]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/high_mask[5]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/high_mask[29]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/high_mask[16]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/next_high_mask[10]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/high_mask[28]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/bound[65]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/holds_result[1]$_SDFF_PP0_/D}
  {u_lane[2].u_lane/u_range/next_high_mask[9]$_SDFF_PP0_/D}
  {u_lane[1].u_lane/u_add/s2_tag[8]$_SDFFE_PP0P_/SI}
  {u_lane[2].u_lane/u_range/next_high_mask[13]$_SDFF_PP0_/D}
  {u_lane[3].u_lane/u_range/rank_shift[6]$_SDFFE_PP0P_/D}
  {u_lane[2].u_lane/recv_read_addr[2]$_SDFFE_PP0P_/D}
  {u_cfg_sync.cfg_base[9]$_SDFFE_PP0P_/SI}
  {u_cfg_sync.cfg_base[13]$_SDFFE_PP0P_/SI}
  {u_lane[2].u_lane/u_range/next_high_mask[3]$_SDFF_PP0_/D}
  {u_lane[3].u_lane/kept_reg_data[29]$_SDFF_PP0_/SI}
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set count 0
foreach name $hold_inputs {
  set pin [eco_pin $name]
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set origin [$register getLocation]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold_$count \
    -net_name eco_hold_net_$count \
    -location [list [expr {double([lindex $origin 0]) / $units}] [expr {double([lindex $origin 1]) / $units}]]
  incr count
}
puts "eco: $count hold delay cells"

# slew of lane 1's res_data[183] scan input, 370 ps at SS
# Its hold cell drives a 72 um wire from lane 0 (15.1 fF). A buffer beside the cell drives the wire.
set hold_cell [eco_inst {u_lane[1].u_lane/hold14183}]
set origin [$hold_cell getLocation]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [eco_pin {u_lane[1].u_lane/res_data[183]$_SDFFE_PP0P_/SI}] \
  -buffer_name eco_scan_driver -net_name eco_scan_driver_net \
  -location [list [expr {double([lindex $origin 0]) / $units}] [expr {double([lindex $origin 1]) / $units}]]

# slew at lane 2's lane clock leaf buffers, up to 357 ps at FF
# clkbuf_3_7_0 stands 65 um from the 12 leaf buffers and the pad cell that its net drives, and
# they reach the clock 96 to 111 ps after its output at SS. A buffer at the centre of those loads
# drives them, so the long wire carries one pin. Moving clkbuf_3_7_0 there instead would take about
# 75 ps off their latency, where the buffer's own delay keeps most of it.
set cluster {}
foreach leaf {37 38 40 41 60 61 62 63 64 65 66 67} {
  lappend cluster [eco_pin "clkbuf_leaf_${leaf}_u_lane\[2\].u_lane/lane_clk/A"]
}
lappend cluster [eco_pin clock_pad_6/A]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $cluster -buffer_name eco_lane2_clock \
  -net_name eco_lane2_clock_net -location {319.5 73.0}

# hold in lane 2 behind that buffer
# With the buffer the 12 leaves reach the clock 42 to 60 ps earlier at SS and 57 to 76 ps earlier
# at FF, measured on this script's database without the block below. Paths from their registers
# then hold by up to 41 ps less at FF, so the inputs below get delay cells for the slack they had
# there: two HB4xp67 (about 70 ps at FF) below -20 ps, one (about 35 ps) below -5 ps, and one
# HB1xp67 (about 15 ps) below 5 ps. Each has 215 ps or more of setup slack at SS.
set cluster_hold_inputs {
  {u_lane[2].u_lane/recv_reg_data[97]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_data[208]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_data[235]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_data[221]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_addr[1]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_data[92]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_data[234]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_addr[2]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/stream_words[9]$_SDFFE_PP0P_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_data[94]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_data[93]$_SDFF_PP0_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[42]$_SDFFE_PP0P_/SI} {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/kept_read_addr[4]$_SDFFE_PP0P_/D} {HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/kept_read_addr[5]$_SDFFE_PP0P_/D} {HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/kept_read_addr[2]$_SDFFE_PP0P_/D} {HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/state[1]$_SDFFE_PP0P_/D} {HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/stream_next[6]$_SDFFE_PP0P_/D} {HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/kept_read_addr[3]$_SDFFE_PP0P_/D} {HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[61]$_SDFFE_PP0P_/D} {HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[42]$_SDFFE_PP0P_/D} {HB4xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[11]$_SDFFE_PP0P_/SI} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[43]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[44]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[45]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[41]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_range/high_mask[19]$_SDFF_PP0_/SI} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/kept_read_addr[1]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/out_sum[16]$_SDFFE_PP0P_/SI} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[14]$_SDFFE_PP0P_/SI} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/out_sum[5]$_SDFFE_PP0P_/SI} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/out_sum[14]$_SDFFE_PP0P_/SI} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/out_tag[11]$_SDFFE_PP0P_/SI} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/out_sum[8]$_SDFFE_PP0P_/SI} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_count_next[8]$_SDFF_PP0_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[7]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[10]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/out_tag[6]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/out_tag[4]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/kept_read_addr[0]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[13]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[12]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[48]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s2_tag[49]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/u_add/s1_tag[37]$_SDFFE_PP0P_/D} {HB1xp67_ASAP7_75t_R}
  {u_lane[2].u_lane/recv_reg_data[93]$_SDFF_PP0_/D} {HB1xp67_ASAP7_75t_R}
}
foreach {name cells} $cluster_hold_inputs {
  set pin [eco_pin $name]
  set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set origin [$register getLocation]
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$count \
      -net_name eco_hold_net_$count \
      -location [list [expr {double([lindex $origin 0]) / $units}] [expr {double([lindex $origin 1]) / $units}]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    incr count
  }
}
puts "eco: $count hold delay cells in all"
