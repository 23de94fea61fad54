# Einbeck-LZP compact derivative: sign-off limits, from the specification.
# The same block, RTL and limits as the base; only the outline is smaller.
# Ports are named in the architecture; every budget names its mode.

kind = "block"
kit = "asap7"
cells = 94000                  # twice the planned 47,000 standard cells

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.25            # crossings between clk and pclk, and asynchronous resets

# core and APB clocks in functional mode, both clocks at 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# APB4 on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "pprot", "pready", "prdata", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# candidate, token and code-length streams on clk
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 6.0, fakeregfile_128x64 = 2.0, fakeram_256x64 = 2.0 }

# throughput: the longest interval between completions of consecutive blocks in the sustained workload
[[goal]]
figure = "bench_block_cycles"
max = 2300

# compact outline: a fifth under the base's die of 100,354 um2, at 1.25:1, for the same
# 20 macros of 37,521 um2 and about 8,750 um2 of placed cells (core near 312 x 249.5 um)
[[goal]]
figure = "die_area_um2"
max = 80300

# the outline keeps the base's ratio, 1.25:1 within 1%
[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.2375
max = 1.2625
