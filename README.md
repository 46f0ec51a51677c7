# Kranji-NPD

Kranji-NPD is the NB-IoT NPRACH detector of a LEO regenerative payload SoC. It
correlates eight I/Q streams (four beams, two antennas) against the 48 NPRACH
subcarriers in two tone-correlator lanes, tracks the phase, frequency and
timing of 192 candidate preambles across repetitions with one second-order
loop each, and reports detections with their time of arrival on a valid/ready
port. It is one clock domain on IHP SG13G2 with nine kit SRAMs, closed at
138.24 MHz and then to be taken to 144 MHz by timing ECO.

![Placement, units coloured](runs/placement_r04.png)

The placement of run r04: tracker green, lanes blue, ingest yellow,
detector pink, report queue orange, SRAMs dark grey.

The RTL is frozen at the tag `rtl-freeze` (commit 0636bc3) with a die of
2,479.20 x 1,254.96 um and a core of 2,459.04 x 1,232.28 um (52% at the
floorplan, 2:1). The block is one flat level, so its timing is already the
flat timing of the whole design.

## Targets

Figures are from the RTL of commit 0636bc3 unless stated. Run records are in
`runs/`.

| target | limit | measured | source |
|---|---|---|---|
| drain of one group | at most 1,152 cycles | 790 | bench `workload` |
| last report after the final sample | at most 1,800 cycles | 889 | bench `workload` |
| tone updates of one sample | at most 72 cycles | 56 | bench `workload` |
| bench runs | all pass, under 40 s | 10 of 10, about 22 s | `signoff run --only bench` |
| coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | `signoff run`, run r05 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff run`, run r05 |
| size | about 32,000 cells, ceiling 64,000 | 62,935 logic cells | run r04 |
| outline | 2:1, 52% at sizing | 2,459.04 x 1,232.28 um core, 59.4% placed, 64.5% routed | runs r04, r05 |
| placed setup at 7.2338 ns | within about 0.36 ns | -0.199 ns, TNS -2.25 ns (trial repair, ideal clock) | run r04 |
| routed setup, slow corner, 7.2338 ns | slack 0 | -0.321 ns, 16 endpoints, TNS -2.18 ns (r07); -0.901 ns (r05) | `signoff run`, runs r07 and r05 |
| routed setup at 6.944 ns (ECO target) | slack 0 after the ECO | -0.672 ns, TNS -9.45 ns in the flow's view (r05) | `make slack SLACK_ODB=6_final.odb`, run r05 |
| hold, both corners, both modes | slack 0 | met after the hold ECO (r07); -0.067 ns on 20 shift paths before it (r06) | `signoff run`, runs r07 and r06 |
| slew, capacitance, fanout | Liberty and SDC limits | 4 slew and 2 capacitance pins over, fanout met; clock slew 278 ps at 4 pins (limit 150) (r07) | `signoff run`, run r07 |
| scan | 8 chains within one flop, shift at 25 MHz | 1,211 to 1,210 flops, `make scan-sim` passes | run r05 |
| SRAM clock advance, slow corner | about 0.8 ns | 0.49 to 0.83 ns; insertion 2.48 ns, register skew 0.59 ns | `make clock-report`, run r05 |
| static IR drop | 3% per rail | 0.12% (1.5 mV) at 43.7 mW on the workload | `signoff run`, run r05 |
| DRC, LVS | kit decks, no waiver | 0 DRC, LVS clean; router 0 violations, antennas clean | `signoff run`, run r05 |
| coherent gain at -5 dB per antenna, R = 128 | ideal 21.1 dB | 8.5 dB (format 0) | model study `lowsnr` |

Figures from the model or the bench rest on the kit's behavioural SRAM model.
Power and IR drop rest on the kit's typical SRAM Liberty and are estimates.

## Closed and open

Closed:

* Specification, interface description and design review table (`doc/`).
* Bit-exact reference model with its studies and the generated bench cases (`model/`, `tests/cases/`).
* RTL of every unit at full size (`rtl/`), frozen, with the self-checking testbench (`tb/`) passing all runs, the coverage and mutant bars, and the long 128-repetition run.
* Constraints for both modes, the floorplan generator, power grid, scan stitching, clock tree with the SRAM clock advance, routing, GDS and the hold ECO on the routed database (`flow/`), with the CI checks on the placed design.
* The first full sign-off in every mode at every level (run r05): 26 checks pass, slack, clocks and electrical fail, and every failure is listed by class in `runs/r05_first_signoff.rst`.

Open:

* Nothing is signed off. The open items stand in `signoff/pending` with their figures: setup -0.321 ns on 16 endpoints in `u_tracker`, 4 clock pins over the typical slew limit, 4 slew and 2 capacitance pins, and scan ports without a buffer (fixed in the stitching script, not yet routed), from runs r06 and r07. Hold is met after the hold ECO (r07). The next step is a setup and electrical round on the routed database against sign-off's own parasitics.
* The last complete sign-off with every group is run r05; runs r06 and r07 reran the layout and timing groups only (no DRC, LVS, power or IR drop on those layouts).
* The SRAM clock advance reaches 0.49 ns on `acc_ram0` and `acc_ram1` against about 0.8 ns (`sram_clock_advance` in `signoff/pending`).
* The 144 MHz revision has not been started: the routed slack at 6.944 ns (-0.672 ns in the flow's view) sizes that ECO.
* The timing estimate does not converge at the lowest SNR (design review case 15), so deep-coverage preambles lose up to 12 dB of coherent gain. The fix needs a change of the memory plan, which the RTL freeze now excludes from this revision.
* The design is about twice the planned cell count (62,935 logic cells against about 32,000), inside the ceiling of 64,000.
* Two mutants survive (29 of 30 and 19 of 20 are caught); both look equivalent and are explained in `doc/verification.rst`.

## Use

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case and table freshness, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make signoff` | builds everything from this checkout to GDS in `build/flow`, then runs `signoff run` in full, the scan shift simulation, the four-state reset check, the floorplan and chain check on the placed and routed databases, the clock report and the routed slack at both periods |
| `make synth floorplan place cts grt route finish` | the flow stage by stage; a stage reruns when the content of its inputs changes |
| `make eco-hold` | the hold ECO on the routed database: a delay cell before each hold endpoint that a sign-off run missed, with only those nets routed again |
| `make slack`, `make clock-report` | slack at 7.2338 and 6.944 ns; insertion delay, skew and SRAM clock advance |
| `make scan-sim`, `make scan-sim-selftest` | the shift through every chain of the netlist, and its failure on a broken chain |
| `make sim-bench`, `make sim-xcheck`, `make sim-long` | the bench outside sign-off, the four-state reset check in Icarus, and the 128-repetition run |
| `make model-study` | the model studies that the bench cannot reach |

`build/` holds every result and is rebuilt from the committed files. `make ci` took 13.4 minutes on a clean clone of commit 58b701c with eight threads and an empty HOME.
