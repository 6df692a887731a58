# The compact derivative of host_layer: the same block, function, clocks and
# pin order on a die about 16% smaller, for a chip with less room. Every
# other limit is the 900 MHz grade's.
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals and clocks on M1 to M7; M8 and M9 carry power

[power]
# Static IR assumes 2 mW per SRAM macro. The sign-off run adds macro_mw to each
# instance's own view power and takes no zero, so each macro carries its kit
# view's workload power plus 2 mW: at least the assumption, never below it.
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz, DDR5-7200 at 1:4
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["media_*"]
modes = ["func"]
input_ns = [0.0, 0.560]            # across a channel
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_read_cycles_per_burst"        # FIGURE read_cycles_per_burst, workload run
max = 2.0

[[goal]]
figure = "bench_write_cycles_per_burst"       # FIGURE write_cycles_per_burst, workload run
max = 2.0

[[goal]]
figure = "bench_max_send_latency_cycles"      # FIGURE send_latency_cycles, worst over all runs
max = 6

[[goal]]
figure = "die_area_um2"                       # at most 28,000 um^2: 62% starting utilization over the first synthesis
max = 28000.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"        # 2:1, wider than tall
min = 1.99
max = 2.01
