include = "signoff/kranji_npd_b.limits.toml"
design = "designs/kranji_npd_b.json"

# The flow's work folder and the judged stage, by default the GDS of the routed setup ECO. Another
# build is judged with -D flow_work=..., the routed database before the ECO with
# -D stage=base/6_final, and one ECO round with -D stage=eco/roundN.
[vars]
flow_work = "build/flow_b"
stage = "eco/6_final"

[files]
synth = "$flow_work/results/ihp-sg13g2/kranji_npd_b/base/1_2_yosys.v"
odb = "$flow_work/results/ihp-sg13g2/kranji_npd_b/$stage.odb"
gds = "$flow_work/results/ihp-sg13g2/kranji_npd_b/$stage.gds"

# MODES
# The SDC of the released revision, which takes the 144 MHz period from KRANJI_PERIOD_NS in func.
[[mode]]
name = "func"
sdc = ["flow/kranji_npd.sdc"]
vars = { KRANJI_PERIOD_NS = "6.9444" }

[[mode]]
name = "scan_shift"
sdc = ["flow/kranji_npd.sdc"]

# PORT BUDGETS IN THE OTHER MODE
# The functional budgets again in shift, and a quarter of the period for the tester ports in func,
# which the SDC takes from 6.9444 ns (1.736 ns).
[[timing.port]]
name = ["smp_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["rpt_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 1.736]
output_ns = [0.0, 1.736]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and chained after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
stages = 2
modes = ["func"]
reason = "rst_n is asynchronous at the port; u_reset_sync samples both edges, and its second stage feeds the east registers and the third stage"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses u_reset_sync, so the tester's rst_n reaches the register resets directly and is held steady while it shifts"

# POWER
[power]
workload = "test=workload"
