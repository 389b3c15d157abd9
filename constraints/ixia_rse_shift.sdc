current_design ixia_rse

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test pins
# scan shift is on and each internal reset follows its pin through the bypass
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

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

# core clock ports
# every port but the ring's and chain 15 is timed against clk, the resets included, because the
# bypass takes them straight to the registers
set core_inputs [get_ports {rst_n dma_in_valid dma_in_data[*] dma_in_keep[*] dma_in_last dma_out_ready
    tx_credit rx_valid rx_data[*] rx_keep[*] rx_last rx_step[*] rx_error rx_link_up}]
set core_outputs [get_ports {dma_in_ready dma_out_valid dma_out_data[*] dma_out_keep[*] dma_out_last
    dma_out_error tx_valid tx_data[*] tx_keep[*] tx_last tx_step[*] tx_error tx_link_up rx_credit}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring clock ports
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_frame scan_in[15]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[15]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clock crossings
# clk and ring_clk stay asynchronous in shift, and no chain crosses between them; the functional
# crossings keep the bound they have in functional mode, and no hold check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ring reset into the core
# In shift the test bypass takes ring_rst_n straight to the core's synchronizer of the ring reset.
# The port's 4 ns shift budget counts in its arrival, so the crossing's bound of one core period
# starts after it.
set_max_delay 5111 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]
