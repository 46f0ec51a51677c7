# Kranji-NPD

Kranji-NPD is the NB-IoT NPRACH detector of a LEO regenerative payload SoC. It
correlates eight I/Q streams (four beams, two antennas) against the 48 NPRACH
subcarriers in two tone-correlator lanes, tracks the phase, frequency and
timing of 192 candidate preambles across repetitions with one second-order
loop each, and reports detections with their time of arrival on a valid/ready
port. It is one clock domain on IHP SG13G2 with nine kit SRAMs, closed at
138.24 MHz and taken to 144 MHz by a timing ECO on the routed database.

![Routed layout](runs/layout_small.png)

The routed 138.24 MHz layout of the release run (r11): SRAM rows at the north
and south edges and in the middle, samples in on the west edge, reports out
on the east edge, clock, reset and scan on the south edge.

The RTL is frozen at the tag `rtl-freeze` (commit 0636bc3) with a die of
2,479.20 x 1,254.96 um and a core of 2,459.04 x 1,232.28 um (52% at the
floorplan, 2:1). The block is one flat level, so its timing is already the
flat timing of the whole design.

## Targets

Both revisions' figures come from run r11, one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit c78b8f2 with `build/`
empty (2 h 56 min on 8 threads). It rebuilt the 138.24 MHz database of run r09
and the 144 MHz database of run r10 byte for byte. Run records are in
`runs/`, and `runs/signoff.csv` holds sign-off's figures of r11 for both
configurations.

| target | limit | 138.24 MHz (r11) | 144 MHz (r11) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS `kranji_npd`, 29 checks, both modes, three corners | SIGNOFF PASS `kranji_npd_eco144`, 30 checks, both modes, three corners, every goal |
| setup, `func`, slow, max RC | slack 0 | +0.311 ns at 7.2338 ns | +0.131 ns at 6.9444 ns |
| hold, all modes and corners | slack 0 | +0.005 ns (fast) | +0.026 ns (fast) |
| clock slew at typical | 150 ps | 75 ps | 75 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over | none over |
| ECO budget | 4% of 80,022 standard cells, no flop | | 7 cells touched (0.01%): 6 buffers added, 1 resized, no flop |
| equivalence, frozen logic, pins, outline | | equivalence passes | equivalence and `frozen` pass |
| drain of one group | at most 1,152 cycles | 790 | 790 |
| last report after the final sample | at most 1,800 cycles | 889 | 889 |
| tone updates of one sample | at most 72 cycles | 56 | 56 |
| coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | same RTL, passes |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | passes |
| size | about 63,000 logic cells planned, ceiling 64,000 | 62,898 logic cells | same netlist |
| outline | 2:1, 52% at sizing | 2,459.04 x 1,232.28 um core, 64.8% routed | unchanged |
| scan | 8 chains within one flop, shift at 25 MHz | 1,211 to 1,210 flops, `make scan-sim` passes on the routed netlist | passes on the ECO netlist |
| four-state reset check | no control output unknown after reset | passes (405 cycles) | same RTL |
| floorplan and chain check | settings and placement held to the floorplan targets | passes, placed and routed | passes, routed |
| clock tree, slow corner | | insertion 2.44 ns, register skew 0.64 ns (`make clock-report`) | unchanged |
| SRAM clock advance, slow corner | 0.30 to 1.00 ns | 0.38 to 0.85 ns | 0.38 to 0.85 ns |
| static IR drop | 3% per rail | 0.11% (1.36 mV) | 0.12% (1.42 mV) |
| power on the workload | | 43.3 mW | 45.1 mW |
| DRC, LVS | kit decks, no waiver | 0 DRC, LVS clean | 0 DRC, LVS clean |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode | built and checked | built and checked |

Figures from the model or the bench rest on the kit's behavioural SRAM model.
Power and IR drop rest on the kit's typical SRAM Liberty and are estimates.

## Closed and open

Closed:

* Specification, interface description and design review table (`doc/`).
* Bit-exact reference model with its studies and the generated bench cases (`model/`, `tests/cases/`).
* RTL of every unit at full size (`rtl/`), frozen at `rtl-freeze`, with the self-checking testbench (`tb/`).
* The 138.24 MHz revision: `make signoff` from a clean checkout gives SIGNOFF PASS for `kranji_npd` (run r11), and the project's own checks pass in the same run (scan shift through all eight chains, four-state reset check, floorplan and chain check on the placed and routed databases, clock report with the SRAM advance band, routed slack).
* The 144 MHz revision: one ECO round on a copy of that database touched 7 of 80,022 cells, and the same run gives SIGNOFF PASS for `kranji_npd_eco144` at 6.9444 ns, with the scan shift, the floorplan and chain check and the clock report passing on it.
* The hand-off views of both revisions (`make views`), built and checked in run r11 and described in `doc/integration.rst`.
* The flow (`flow/`): timing-driven placement with the chains stitched after it, the clock tree with the SRAM clock advance and the far-register buffers, and the routed ECO that the flow's own single-corner timing drives. The ECO scripts are in `eco/` (`doc/eco.rst`).

Open:

* The timing estimate does not converge at low SNR (design review case 15). At R = 128 the coherent gain is within 3 dB of ideal from about 0 dB group SNR per antenna and within 1 dB from about +4.5 dB (specification, Operating range at R = 128). The fix needs storage beyond the nine memories.
* Register skew stays at 0.64 ns at the slow corner, set by the gated tracker trees and the ungated tree. It costs no setup or hold at sign-off, and the attempt to move the SRAM wrapper registers to the mean cost setup (run r08 record).
* Two mutants survive (29 of 30 and 19 of 20 are caught); both are explained in `doc/verification.rst`.
* Power and IR drop rest on the kit's typical SRAM Liberty and are estimates.

## Use

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case and table freshness, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make signoff` | builds both revisions from this checkout: the flow to GDS in `build/flow` with the routed ECO, then, side by side, the sign-off of that 138.24 MHz database and the 144 MHz ECO on a copy of it in `build/eco144` with its own sign-off; each revision also gets the scan shift simulation, the floorplan and chain check, the clock report and its views, and the 138.24 MHz one the four-state reset check and the routed slack; `SIGNOFF_FLAGS=--record` writes the record |
| `make synth floorplan place cts grt route finish` | the flow stage by stage; a stage reruns when the content of its inputs changes |
| `make eco` | the routed ECO: the flow's own timing of the routed database, one corner and mode per session, a delay cell before each hold pin within 20 ps and a buffer beside each driver over its electrical limits, then the GDS again |
| `make eco144` | the 144 MHz ECO rounds on a copy of the routed 138.24 MHz database, with the budget count and the GDS (`eco144-base`, `eco144-round N=n`, `eco144-signoff`, `eco144-selftest`) |
| `make views` | the hand-off views of both revisions: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode |
| `make slack`, `make clock-report` | slack at 7.2338 and 6.944 ns; insertion delay, skew by branch and the SRAM clock advance |
| `make scan-sim`, `make scan-sim-selftest` | the shift through every chain of the netlist, and its failure on a broken chain |
| `make sim-bench`, `make sim-xcheck`, `make sim-long` | the bench outside sign-off, the four-state reset check in Icarus, and the 128-repetition run |
| `make model-study` | the model studies that the bench cannot reach |

`build/` holds every result and is rebuilt from the committed files. `make ci` took 18 minutes on a clean clone of commit 950d0c0 with eight threads and an empty HOME.
