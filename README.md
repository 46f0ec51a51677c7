# Kranji-NPD

Kranji-NPD is the NB-IoT NPRACH detector of a LEO regenerative payload SoC. It
correlates eight I/Q streams (four beams, two antennas) against the 48 NPRACH
subcarriers in two tone-correlator lanes, tracks the phase, frequency and
timing of 192 candidate preambles across repetitions with one second-order
loop each, and reports detections with their time of arrival on a valid/ready
port. It is one clock domain on IHP SG13G2.

Three revisions are built from this repository:

* `kranji_npd`, release 1.0: nine kit SRAMs, closed at 138.24 MHz.
* `kranji_npd_eco144`: the same database taken to 144 MHz by a timing ECO on
  the routed design.
* `kranji_npd_b`, stepping B: the deep-coverage timing estimate, which takes
  the time of arrival from hop-pair products summed over the repetitions, with
  four more SRAMs (thirteen in all), built for 144 MHz in its own flow.

![Routed layout](runs/layout_small.png)

The routed 138.24 MHz layout of the release run (r11): SRAM rows at the north
and south edges and in the middle, samples in on the west edge, reports out
on the east edge, clock, reset and scan on the south edge. Stepping B adds a
fourth column at the east end of the north and south rows and a back-to-back
pair in the middle row (`runs/routing_b_r12.png`).

Release 1.0 is commit 60d588a and release 1.1 is commit 406e9fc (no tag of either is in the repository). The RTL of
release 1.0 is frozen at commit 0636bc3 with a die of 2,479.20 x 1,254.96 um.
The RTL of stepping B is frozen at commit 449ea7d with a die of
2,724.48 x 1,375.92 um (core 2,704.32 x 1,353.24 um, 51.3% at the floorplan,
2:1). Each block is one flat level, so its timing is already the flat timing
of the whole design.

## Targets

Every figure comes from run r12, the release run of 1.1
(`runs/r12_release.rst`): one clean checkout of commit 406e9fc with `build/`
empty ran `make signoff SIGNOFF_FLAGS=--record` and
`make b-signoff B_SIGNOFF_FLAGS=--record` side by side. It rebuilt the
databases of release 1.0 (runs r09 to r11) and B's database of run b04 byte
for byte, and `runs/signoff.csv` holds its sign-off figures for all three
configurations. The sign-off step of the 144 MHz revision was stopped by the
kernel's out-of-memory killer while three runs shared the machine, and was
run again on the same build, alone, with the same command; `make signoff`
itself therefore exited 1. Figures from the model and bench name their
commit.

| target | limit | `kranji_npd`, 138.24 MHz (r12, 406e9fc) | `kranji_npd_eco144`, 144 MHz (r12, 406e9fc) | `kranji_npd_b`, 144 MHz (r12, 406e9fc) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks, both modes, three corners (`lock` not applicable in the clone, which has no locked limits beside it) | SIGNOFF PASS, 29 checks, every goal | SIGNOFF OPEN: 27 checks pass, DRC and LVS included; `rtl` is open as a fault of the check (`signoff/pending`), with `make b-queue-proof` standing in; not signed off |
| setup, `func`, slow, max RC | slack 0 | +0.311 ns at 7.2338 ns | +0.131 ns at 6.9444 ns | +0.148 ns |
| hold, all modes and corners | slack 0 | +0.005 ns (fast) | +0.026 ns (fast) | +0.029 ns (fast) |
| clock slew at typical | 150 ps | 75 ps | 75 ps | 80 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over |
| ECO budget | 4% of the cells, no flop | | 7 of 80,022 cells touched (0.01%), no flop | not an ECO revision |
| equivalence, frozen logic, pins, outline | | equivalence passes | equivalence and `frozen` pass | equivalence passes; the comparison with the RTL reports the queue registers from unreachable states (tool fault), and the queue's own proof from reset passes |
| drain of one group | at most 1,152 cycles | 790 | 790 | 782 (bench, 449ea7d) |
| last report after the final sample | at most 1,800 cycles | 889 | 889 | 913 (bench, 449ea7d) |
| tone updates of one sample | at most 72 cycles | 56 | 56 | 56 (bench, 449ea7d) |
| coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | same RTL, passes | 99.7% lines, 98.6% branches (sign-off, 449ea7d) |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | passes | 29 of 30, 19 of 20 (sign-off, 449ea7d) |
| size | planned about 63,000 (1.0) and 68,000 (B) logic cells; ceiling 64,000 and 136,000 | 62,898 logic cells | same netlist | 61,718 logic cells by sign-off's count (61,656 in the project's count of run b01) |
| outline | 2:1, 52% at sizing | core 2,459.04 x 1,232.28 um, 64.8% routed | unchanged | core 2,704.32 x 1,353.24 um, 51.3% at sizing (b01), 61.7% routed |
| scan | 8 chains within one flop, shift at 25 MHz | 1,211 to 1,210 flops, `make scan-sim` passes on the routed netlist | passes on the ECO netlist | 8 chains of 1,163 to 1,164 flops, shift passes on the final netlist |
| four-state reset check | no control output unknown after reset | passes (405 cycles) | same RTL | passes (405 cycles, 449ea7d) |
| floorplan and chain check | settings and placement held to the floorplan targets | passes, placed and routed | passes, routed | passes, placed and routed |
| clock tree, slow corner | | insertion 2.44 ns, register skew 0.64 ns (`make clock-report`) | unchanged | insertion 3.02 ns, register skew 0.54 ns slow and 0.29 ns fast, routed; b02's tree 0.83 and 0.42 ns (b03) |
| SRAM clock advance, slow corner | 0.30 to 1.00 ns | 0.38 to 0.85 ns | 0.38 to 0.85 ns | 0.50 to 0.84 ns |
| static IR drop | 3% per rail | 0.11% (1.36 mV) | 0.12% (1.42 mV) | 0.13% (1.59 mV), estimate |
| power on the workload | | 43.3 mW | 45.1 mW | 45.6 mW, estimate |
| DRC, LVS | kit decks, no waiver | 0 DRC, LVS clean | 0 DRC, LVS clean | 0 DRC (kit deck), LVS clean |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode | built and checked | built and checked | 16 views built and checked, 0 findings |
| coherent gain at R = 128, -5 dB | within 3 dB of true timing | 9.2 dB short (format 0) | same RTL | 1.5 dB short (format 0), 1.4 dB (format 1), model of 449ea7d |
| coherent gain at R = 128, -3 dB and up | within 1 dB of true timing | within 1 dB from +3 dB (format 0) and +4 dB (format 1) | same RTL | within 1 dB from -3 dB in both formats, model of 449ea7d |

Figures from the model or the bench rest on the kit's behavioural SRAM model.
Power and IR drop rest on the kit's typical SRAM Liberty and are estimates.

## Closed and open

Closed:

* Specification, interface description and design review table (`doc/`), with the section on stepping B and review cases 17 to 22.
* Bit-exact reference model with its studies and the generated bench cases (`model/`, `tests/cases/`, `tests/cases/b/`).
* RTL of every unit at full size (`rtl/`), release 1.0 frozen at commit 0636bc3 and stepping B at commit 449ea7d, with the self-checking testbenches (`tb/`).
* The 138.24 MHz revision: `make signoff` from a clean checkout gives SIGNOFF PASS for `kranji_npd` (runs r11 and r12), and the project's own checks pass in the same run (scan shift through all eight chains, four-state reset check, floorplan and chain check on the placed and routed databases, clock report with the SRAM advance band, routed slack).
* The 144 MHz revision: one ECO round on a copy of that database touched 7 of 80,022 cells, and the same run gives SIGNOFF PASS for `kranji_npd_eco144` at 6.9444 ns, with the scan shift, the floorplan and chain check and the clock report passing on it.
* The hand-off views of both released revisions (`make views`), built and checked in runs r11 and r12 and described in `doc/integration.rst`.
* The flow (`flow/`): timing-driven placement with the chains stitched after it, the clock tree with the SRAM clock advance and the far-register buffers, and the routed ECO that the flow's own single-corner timing drives. The ECO scripts are in `eco/` (`doc/eco.rst`).
* Stepping B's low-SNR timing estimate (design review, cases 15 and 17): the model of the frozen RTL is 1.5 dB (format 0) and 1.4 dB (format 1) short of true timing at -5 dB, within 1 dB from -3 dB, and at no point from -5 to +10 dB below release 1.0 (specification, Operating range of stepping B). The 128-repetition RTL run at -5 dB matches the model (`make sim-long-b`, record b02).
* Stepping B's function checks (`signoff run signoff/kranji_npd_b.toml --only lock,design,bench,coverage,mutants`), its four-state reset check, its flow through global placement with the early check and the floorplan check, and the report queue's proof with its self-test, all in `make ci`.
* Stepping B's timing at 144 MHz: the routed setup ECO with sign-off's parasitics (`doc/eco.rst`) took run b03 from -0.564 ns on 14 CORDIC endpoints to +0.120 ns, with hold +0.024 ns, no antenna violation, 0 DRC and LVS clean (every sign-off check but `rtl` passes).
* Release 1.1 (run r12): one clean checkout of commit 406e9fc rebuilt all three revisions to GDS, gave SIGNOFF PASS for `kranji_npd` and `kranji_npd_eco144` and SIGNOFF OPEN for `kranji_npd_b` (only `rtl` open), and every own check of each passed.
* Stepping B's register skew: regional copies of the wide clock gates, regional roots for the ungated registers and balanced branches (`doc/floorplan.rst`, Clock tree of stepping B) brought it from 0.83 to 0.54 ns at slow and from 0.42 to 0.29 ns at fast, routed (run b04), below release 1.0's 0.64 ns.

Open:

* Stepping B is not signed off yet. In run r12 every sign-off check passed but `rtl`, which reported 910 entry registers of the report queue, whose `newest_hot[k]` synthesis had merged into the equal flop `write_hot[k+1]`. The same check passes release 1.0's identical queue, and neither the register setting that the check documents for moved registers nor a longer time limit changed the result (`runs/b05_rtl_check.rst`). B's queue now decodes `newest_hot` from `write_hot` in its own source (`rtl/npd_report_b.sv`), and the check passes on its synthesized netlist; B is rebuilt and closed again from that RTL in release run r13.
* In release 1.1 (run r12) the 144 MHz sign-off step was killed by the kernel for lack of memory and passed when run again alone on the same build, so `make signoff` did not exit 0 in that run; the step and the reason are in `runs/r12_release.rst`.
* The low-SNR estimate of release 1.0 itself (design review case 15) stays as released; stepping B is its fix.
* Two mutants survive in both designs (29 of 30 and 19 of 20 are caught); both are explained in `doc/verification.rst`.
* B's bench takes about 73 s for its twelve runs on a loaded machine (53 s in run r12), over the 40 s that sign-off asks for speed; release 1.0's took 44 s in the killed 144 MHz sign-off of r12. Sign-off passes both with a note.
* Power and IR drop rest on the kit's typical SRAM Liberty and are estimates.
* The flow scripts of stepping B run the view steps and the scan bench of the released design with the top's name replaced in their text (`flow/b/views_run.tcl`, `flow/b/views_check.py`, `flow/b/scan_sim.py`), which keeps the released files unchanged but ties B to their wording.

## Use

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case and table freshness, `signoff run --only lock,design,bench,coverage,mutants` for `kranji_npd` and `kranji_npd_b`, and for each the flow through global placement with its checks, detailed placement, the floorplan check and `signoff run --early` on that database, and for B the report queue's proof |
| `make release` | the release: both revisions of 1.0 and stepping B built from this checkout and signed off in two lanes side by side, with each step's time and peak memory in `build/release/steps.tsv`; passes only with SIGNOFF PASS for all three |
| `make signoff` | builds both revisions from this checkout: the flow to GDS in `build/flow` with the routed ECO, then, side by side, the sign-off of that 138.24 MHz database and the 144 MHz ECO on a copy of it in `build/eco144` with its own sign-off; each revision also gets the scan shift simulation, the floorplan and chain check, the clock report and its views, and the 138.24 MHz one the four-state reset check and the routed slack; `SIGNOFF_FLAGS=--record` writes the record |
| `make synth floorplan place cts grt route finish` | the flow stage by stage; a stage reruns when the content of its inputs changes |
| `make eco` | the routed ECO: the flow's own timing of the routed database, one corner and mode per session, a delay cell before each hold pin within 20 ps and a buffer beside each driver over its electrical limits, then the GDS again |
| `make eco144` | the 144 MHz ECO rounds on a copy of the routed 138.24 MHz database, with the budget count and the GDS (`eco144-base`, `eco144-round N=n`, `eco144-signoff`, `eco144-selftest`) |
| `make views` | the hand-off views of both revisions: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode |
| `make slack`, `make clock-report` | slack at 7.2338 and 6.944 ns; insertion delay, skew by branch and the SRAM clock advance |
| `make scan-sim`, `make scan-sim-selftest` | the shift through every chain of the netlist, and its failure on a broken chain |
| `make sim-bench`, `make sim-xcheck`, `make sim-long` | the bench outside sign-off, the four-state reset check in Icarus, and the 128-repetition run |
| `make model-study` | the model studies that the bench cannot reach; `python3 model/study.py stepping-b` the operating range of stepping B |
| `make b-synth b-floorplan b-place b-cts b-grt b-route b-finish b-eco` | stepping B's flow in `build/flow_b` (`make b-help` lists the reports and checks) |
| `make b-eco-setup` | stepping B's routed setup ECO: rounds with sign-off's parasitics in the flow variant `eco`, then its GDS (`b-eco-base`, `b-eco-round N=n`, `b-eco-gds`) |
| `make b-queue-proof` | the report queue of B's synthesized netlist proved equal to its RTL from reset (`b-queue-proof-selftest` shows it failing on a changed gate) |
| `make b-signoff` | stepping B from this checkout to GDS with the routed hold and setup ECOs, then its sign-off, the queue proof, scan shift, four-state reset check, floorplan and chain check, clock report, routed slack and views |
| `make sim-bench-b`, `make sim-xcheck-b`, `make sim-long-b` | B's bench outside sign-off, its four-state reset check, and its 128-repetition run at -5 dB |

`build/` holds every result and is rebuilt from the committed files. `make ci` (`.ci/run`) took 34 minutes on a clean clone of commit c74a1f8 with eight threads and an empty HOME, alone on the machine; later commits change documents only.
