# The 1.25 GHz speed grade of fgm_packer: the same block, outline, pins, modes and
# limits as the 1.15 GHz grade (fgm_packer.limits.toml), with the core clock at 800 ps
# at SS. The neighbours and their wiring do not change, so the port delays outside
# the block, the APB budgets and the clock uncertainty stay as specified.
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
period_ns = 0.80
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

# the outline of the 1.15 GHz grade, so that the faster grade is a drop-in
# replacement (die 297.216 x 248.4 um)
[[goal]]
figure = "die_area_um2"
max = 73830
