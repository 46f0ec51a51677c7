kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 is the chip's

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.2338                 # 138.24 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0                   # 25 MHz shift
uncertainty_ns = [0.05, 0.2]

# PORTS
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"            # chip clock tree

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.1]              # channelizer beside the block

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.5]              # payload MAC across the die
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]             # tester timing at 25 MHz
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_drain_cycles"
max = 1152

[[goal]]
figure = "bench_report_latency_cycles"
max = 1800

[[goal]]
figure = "bench_tone_update_cycles"
max = 72

# OUTLINE
# Fixed at RTL freeze: die 2,479.20 x 1,254.96 um (52% starting utilization, 2:1), core 2,459.04 x 1,232.28 um.
# Both bounds, so that a rebuild may not derive another outline.
[[goal]]
figure = "die_area_um2"
min = 3111296
max = 3111297

[[goal]]
figure = "core_area_um2"
min = 3030225
max = 3030226
