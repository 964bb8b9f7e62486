# Jackdaw-PRC limits shared by the base outline and the narrow revision

kind = "block"
kit = "asap7"

# planned size 50,000 cells, held as a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and drop at the targets' corner, each SRAM at 3 mW
[power]
corner = "SS"
macro_mw = { fakeram7_128x64 = 3.0, fakeregfile_128x64 = 3.0 }

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# drivers and loads outside every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# page-in, west
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# write notices, north
[[timing.port]]
name = ["wn_*"]
modes = ["func"]
input_ns = [0.0, 0.61]

# page-out, east
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB, south
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "presetn"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# core reset, south
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

# scan ports in functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# sustained throughput
[[goal]]
figure = "bench_cycles_per_page"
max = 1000
