kind = "block"
kit = "ihp-sg13g2"
cells = 136000                     # ceiling: twice the 68,000-cell estimate of stepping B

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 is the chip's

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.9444                 # 144 MHz, which also serves 138.24 MHz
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
# Fixed at stepping B's RTL freeze: die 2,724.48 x 1,375.92 um (sized from B's synthesis at 52% and 2:1,
# widened to the macro rows).
# Core 2,704.32 x 1,353.24 um. Both bounds, so that a rebuild may not derive another outline.
[[goal]]
figure = "die_area_um2"
min = 3748666
max = 3748667

[[goal]]
figure = "core_area_um2"
min = 3659593
max = 3659594

# POWER
# Release 1.3: 10% below the 45.13 mW of release 1.2 (run r13), on the whole workload run at the signed-off period.
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 40.6

[[goal]]
figure = "workload_ns"             # the whole run, about 21.56 ms at 6.9444 ns: no window
min = 21000000
