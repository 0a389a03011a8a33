# Quornet-ZTE top level: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 20000                  # twice the planned 10,000 of the top's own

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.121             # 82.5 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 24.242             # 41.25 MHz, clk divided by two
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.1]
output_ns = [0.0, 12.1]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

[[goal]]
figure = "bench_screen_cycles"   # FIGURE screen_cycles: one 512-column screen at 8 samples per column
max = 256

[[goal]]
figure = "bench_latency_cycles"  # FIGURE latency_cycles: longest word-to-event latency seen
max = 10

[[goal]]
figure = "die_area_um2"          # outline fixed at RTL freeze: the strip with partitions at their starting 50%, 4,372.8 x 1,253.9 um
max = 5490000
