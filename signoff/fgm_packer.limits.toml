kind = "block"
kit = "asap7"

# twice the estimated placed cells, as a ceiling
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.87
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = "client_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_line_words_per_kcycle"
min = 1000

# the outline fixed at RTL freeze: the frozen netlist's cells and the 24 macros at the
# starting utilization of 56%, a 1.2:1 rectangle (core 295.056 x 246.24 um, die 297.216 x 248.4 um)
[[goal]]
figure = "die_area_um2"
max = 73830
