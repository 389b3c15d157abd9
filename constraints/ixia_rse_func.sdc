current_design ixia_rse

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {dma_in_ready dma_out_valid dma_out_data[*] dma_out_keep[*] dma_out_last dma_out_error}]
set_load 5 [get_ports {tx_valid tx_data[*] tx_keep[*] tx_last tx_step[*] tx_error tx_link_up rx_credit}]
set_load 5 [get_ports {ring_out_data[*] ring_out_frame scan_out[*]}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the bank view is typical only, so it carries twice the derate of the characterized cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# dma input stream
set dma_in [get_ports {dma_in_valid dma_in_data[*] dma_in_keep[*] dma_in_last}]
set_input_delay {*}$core -max 560 $dma_in
set_input_delay {*}$core -min 0 $dma_in
set_output_delay {*}$core -max 560 [get_ports dma_in_ready]
set_output_delay {*}$core -min 0 [get_ports dma_in_ready]

# dma output stream
set dma_out [get_ports {dma_out_valid dma_out_data[*] dma_out_keep[*] dma_out_last dma_out_error}]
set_output_delay {*}$core -max 560 $dma_out
set_output_delay {*}$core -min 0 $dma_out
set_input_delay {*}$core -max 560 [get_ports dma_out_ready]
set_input_delay {*}$core -min 0 [get_ports dma_out_ready]

# tx link
set tx [get_ports {tx_valid tx_data[*] tx_keep[*] tx_last tx_step[*] tx_error tx_link_up}]
set_output_delay {*}$core -max 420 $tx
set_output_delay {*}$core -min 0 $tx
set_input_delay {*}$core -max 420 [get_ports tx_credit]
set_input_delay {*}$core -min 0 [get_ports tx_credit]

# rx link
set rx [get_ports {rx_valid rx_data[*] rx_keep[*] rx_last rx_step[*] rx_error rx_link_up}]
set_input_delay {*}$core -max 420 $rx
set_input_delay {*}$core -min 0 $rx
set_output_delay {*}$core -max 420 [get_ports rx_credit]
set_output_delay {*}$core -min 0 [get_ports rx_credit]

# register ring
set ring_in [get_ports {ring_in_data[*] ring_in_frame}]
set ring_out [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan ports
# chains 0 to 14 shift on clk and chain 15 on ring_clk; the specification gives the scan ports no
# functional budget, so each path through them is bounded by one core period instead
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core 0 $core_scan_in
set_output_delay {*}$core 0 $core_scan_out
set_input_delay {*}$ring 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring 0 [get_ports {scan_out[15]}]
set_max_delay 1111 -from [get_ports {scan_in[*]}]
set_max_delay 1111 -to [get_ports {scan_out[*]}]

# resets
# rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers, so they get a bound of one
# core period instead of a budget, and no hold check; the zero input delay only gives
# the bound its start
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# clk and ring_clk are asynchronous; every crossing passes a synchronizer or a held-data handshake,
# so its data path is bounded by one core period instead of timed, and has no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
