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
pair in the middle row (`runs/routing_b_r13.png`).

Release 1.0 is commit 60d588a, release 1.1 is commit 406e9fc and release 1.2
is commit 005871d (no tag of any is in the repository). The RTL of release
1.0 is frozen at commit 0636bc3 with a die of 2,479.20 x 1,254.96 um. The RTL
of stepping B was frozen at commit 449ea7d with a die of
2,724.48 x 1,375.92 um (core 2,704.32 x 1,353.24 um, 51.3% at the floorplan,
2:1), and its report queue changed at commit cf03ac5, after that freeze, to
pass sign-off's comparison with the RTL (`runs/b05_rtl_check.rst`); outline,
pins and macro places stay. Each block is one flat level, so its timing is
already the flat timing of the whole design.

## Targets

Every figure comes from run r13, the release run of 1.2
(`runs/r13_release.rst`): one clean checkout of commit 005871d with `build/`
empty ran `make release`, which exited 0 after 4 h 51 min with SIGNOFF PASS
for all three revisions. It rebuilt the databases of release 1.0 and its
144 MHz revision byte for byte (runs r09 to r12), built stepping B from the
RTL of commit cf03ac5, and wrote the sign-off figures of all three to
`runs/signoff.csv`. Figures from the model and bench name their commit.

| target | limit | `kranji_npd`, 138.24 MHz (r13, 005871d) | `kranji_npd_eco144`, 144 MHz (r13, 005871d) | `kranji_npd_b`, 144 MHz (r13, 005871d) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks, both modes, three corners (`lock` not applicable in the clone, which has no locked limits beside it) | SIGNOFF PASS, 29 checks, every goal | SIGNOFF PASS, 28 checks, the outline's goal included |
| setup, `func`, slow, max RC | slack 0 | +0.311 ns at 7.2338 ns | +0.131 ns at 6.9444 ns | +0.137 ns |
| hold, all modes and corners | slack 0 | +0.005 ns (fast) | +0.026 ns (fast) | +0.022 ns (fast) |
| clock slew at typical | 150 ps | 75 ps | 75 ps | 67 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over |
| ECO budget | 4% of the cells, no flop | | 7 of 80,022 cells touched (0.01%), no flop | not an ECO revision |
| equivalence, comparison with the RTL, frozen logic, pins, outline | | both pass | both pass, and `frozen` | both pass; 44 of 31,369 compare points (memory write data) rest on the random runs |
| drain of one group | at most 1,152 cycles | 790 | 790 | 782 |
| last report after the final sample | at most 1,800 cycles | 889 | 889 | 913 |
| tone updates of one sample | at most 72 cycles | 56 | 56 | 56 |
| coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | same RTL, passes | 99.7% lines, 98.6% branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | passes | 29 of 30, 19 of 20 |
| size | planned about 63,000 (1.0) and 68,000 (B) logic cells; ceiling 64,000 and 136,000 | 62,898 logic cells | same netlist | 62,002 logic cells by sign-off's count (62,049 in the project's count) |
| outline | 2:1, 52% at sizing | core 2,459.04 x 1,232.28 um, 64.8% routed | unchanged | core 2,704.32 x 1,353.24 um, 51.3% at sizing (b01), 61.6% routed |
| scan | 8 chains within one flop, shift at 25 MHz | 1,211 to 1,210 flops, `make scan-sim` passes on the routed netlist | passes on the ECO netlist | 8 chains of 1,163 to 1,164 flops, shift passes on the final netlist |
| four-state reset check | no control output unknown after reset | passes (405 cycles) | same RTL | passes (405 cycles) |
| floorplan and chain check | settings and placement held to the floorplan targets | passes, placed and routed | passes, routed | passes, placed and routed |
| clock tree, slow corner | | insertion 2.44 ns, register skew 0.64 ns (`make clock-report`) | unchanged | insertion 2.86 ns, register skew 0.59 ns slow and 0.34 ns fast, routed |
| SRAM clock advance, slow corner | 0.30 to 1.00 ns | 0.38 to 0.85 ns | 0.38 to 0.85 ns | 0.56 to 0.83 ns |
| static IR drop | 3% per rail | 0.11% (1.36 mV) | 0.12% (1.42 mV) | 0.13% (1.55 mV), estimate |
| power on the workload | | 43.3 mW | 45.1 mW | 45.1 mW, estimate |
| DRC, LVS | kit decks, no waiver | 0 DRC, LVS clean | 0 DRC, LVS clean | 0 DRC, LVS clean |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode | 16 views built and checked, 0 findings | 16 views, 0 findings | 16 views, 0 findings |
| release run | one command, exit 0, within the machine's 47 GB | `make release` exited 0 in 4 h 51 min; peak 39.1 GB on the whole machine, 24.3 GB for one sign-off run | | |
| coherent gain at R = 128, -5 dB | within 3 dB of true timing | 9.2 dB short (format 0) | same RTL | 1.5 dB short (format 0), 1.4 dB (format 1), model of 449ea7d, whose function cf03ac5 keeps |
| coherent gain at R = 128, -3 dB and up | within 1 dB of true timing | within 1 dB from +3 dB (format 0) and +4 dB (format 1) | same RTL | within 1 dB from -3 dB in both formats, model of 449ea7d |

Figures from the model or the bench rest on the kit's behavioural SRAM model.
Power and IR drop rest on the kit's typical SRAM Liberty and are estimates.

## Closed and open

Closed:

* Specification, interface description and design review table (`doc/`), with the section on stepping B and review cases 17 to 22.
* Bit-exact reference model with its studies and the generated bench cases (`model/`, `tests/cases/`, `tests/cases/b/`).
* RTL of every unit at full size (`rtl/`), release 1.0 frozen at commit 0636bc3 and stepping B at commit 449ea7d with its report queue changed at commit cf03ac5, with the self-checking testbenches (`tb/`).
* Release 1.2 (run r13): `make release` from a clean checkout of commit 005871d exited 0 in 4 h 51 min with SIGNOFF PASS for `kranji_npd`, `kranji_npd_eco144` and `kranji_npd_b`, and every own check of each passed (scan shift through all eight chains, four-state reset check, floorplan and chain check on the placed and routed databases, clock report with the SRAM advance band, routed slack, the ECO budget, the report queue's proof and the hand-off views). Release 1.0's databases came out byte for byte as in r12.
* The release fits the machine: the time and peak memory of every step are in `runs/r13_release.rst`, the schedule keeps at most two sign-off runs at once, and the whole machine peaked at 39.1 GB of 47 GB.
* The 144 MHz revision: one ECO round on a copy of the 138.24 MHz database touched 7 of 80,022 cells and passes sign-off at 6.9444 ns with the same limits.
* Stepping B at 144 MHz: built from commit cf03ac5 with the routed hold and setup ECOs, setup +0.137 ns and hold +0.022 ns, 0 DRC and LVS clean, and sign-off's comparison with the RTL passing. Its report queue decodes the entry before the write pointer from the pointer, after the same check had failed on the duplicated state of the frozen queue under every setting tried (`runs/b05_rtl_check.rst`).
* The hand-off views of all three revisions (`make views`, `make b-views`), built and checked in run r13 and described in `doc/integration.rst`.
* The flow (`flow/`): timing-driven placement with the chains stitched after it, the clock tree with the SRAM clock advance and the far-register buffers, B's regional clock tree (`doc/floorplan.rst`, Clock tree of stepping B), and the routed ECOs. The ECO scripts are in `eco/` (`doc/eco.rst`).
* Stepping B's low-SNR timing estimate (design review, cases 15 and 17): the model of B's RTL is 1.5 dB (format 0) and 1.4 dB (format 1) short of true timing at -5 dB, within 1 dB from -3 dB, and at no point from -5 to +10 dB below release 1.0 (specification, Operating range of stepping B). The 128-repetition RTL run at -5 dB matches the model (`make sim-long-b`, on the RTL of 449ea7d in run b02 and of cf03ac5 after run r13).
* Continuous integration (`make ci`): the function checks of both designs, their flows through global placement with the early check and the floorplan check, and the report queue's proof with its self-test.

Open:

* The low-SNR estimate of release 1.0 itself (design review case 15) stays as released; stepping B is its fix.
* Two mutants survive in both designs (29 of 30 and 19 of 20 are caught); both are explained in `doc/verification.rst`.
* The benches take longer than the 40 s that sign-off asks for speed: 57 s for B's twelve runs and 45 to 46 s for release 1.0's in run r13. Sign-off passes them with a note.
* In stepping B, 44 of 31,369 compare points of the comparison with the RTL (write data of the previous-group memories) rest on its 64 random runs of 20,000 cycles rather than on a proof.
* `rtl/npd_report_b.sv` is a copy of the released queue but for four lines, so a fix to either must be made in both.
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

`build/` holds every result and is rebuilt from the committed files. `make ci` (`.ci/run`) exited 0 in 35 minutes (2,126 s) on a clean clone of commit 241e675 with eight threads and an empty HOME, alone on the machine; later commits change documents only.
