kind = "block"
kit = "asap7"
cells = 100000

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# dma streams
[[timing.port]]
name = ["dma_in_*", "dma_out_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# packet engine links
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test pins
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each bank at its stated power for the drop
[power]
macro_mw.fakeram7_64x256 = 4.0

[[goal]]
figure = "bench_pairs_per_cycle"
min = 3.5

# the sustained workload: the whole run of back-to-back segments, loads included
[[goal]]
figure = "bench_pairs_per_cycle_overall"
min = 3.5

# outline at the starting utilization of 53% on the L, as drawn for the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 106000
