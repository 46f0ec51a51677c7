# Kranji-NPD

Kranji-NPD is the NB-IoT NPRACH detector of a LEO regenerative payload SoC. It
correlates eight I/Q streams (four beams, two antennas) against the 48 NPRACH
subcarriers in two tone-correlator lanes, tracks the phase, frequency and
timing of 192 candidate preambles across repetitions with one second-order
loop each, and reports detections with their time of arrival on a valid/ready
port. It is one clock domain on IHP SG13G2 with nine kit SRAMs, planned at
138.24 MHz and then 144 MHz by timing ECO.

![Placement, units coloured](runs/placement_r03.png)

The placement of run r03: tracker green, lanes blue, ingest yellow,
detector orange, report queue pink, SRAMs dark grey.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| drain of one group | at most 1,152 cycles | 790 | bench `workload`, commit 019da7c |
| last report after the final sample | at most 1,800 cycles | 887 | bench `workload`, commit 019da7c |
| tone updates of one sample | at most 72 cycles | 54 | bench `workload`, commit 019da7c |
| bench runs | all pass, under 40 s | 10 of 10; about 25 s idle, 45 s under CI load | `signoff run --only bench`, commit 019da7c |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass; 30 of 30, 19 of 20 | `signoff run --only coverage,mutants`, commit 019da7c |
| size | about 32,000 cells, ceiling 64,000 | 62,724 logic cells | run r03 (62,206 at the first synthesis, r01) |
| outline | 2:1, 52% at sizing | 2,452.32 x 1,228.50 um core, 53% at the floorplan, 60% placed | run r03 |
| setup at 7.2338 ns, slow corner | slack 0 after sign-off | -1.051 ns, TNS -176 ns, placed and repaired, ideal clock | run r03, RTL of 019da7c |
| setup at 6.944 ns (ECO target) | slack 0 after the ECO | -1.341 ns, TNS -461 ns | run r03 |
| hold, clock tree, routing, DRC, LVS, IR drop | sign-off limits | not run | |
| coherent gain at -5 dB per antenna, R = 128 | ideal 21.1 dB | 8.5 dB (format 0) | model study `lowsnr` |

Figures from the model or the bench rest on the kit's behavioural SRAM model.

## Closed and open

Closed:

* Specification, interface description and design review table (`doc/`).
* Bit-exact reference model with its studies and the generated bench cases (`model/`, `tests/cases/`).
* RTL of every unit at full size (`rtl/`), with the self-checking testbench (`tb/`) passing all runs, coverage and the mutant bars under `signoff`.
* Constraints for both modes (`flow/kranji_npd.sdc`), the floorplan generator, power grid and the flow through placement, with the CI checks on the placed design.

Open:

* Placed setup timing misses by about 1 ns after repair (run r03); the next RTL changes are listed there.
* The clock tree, routing, GDS, scan stitching and the full sign-off have not been run, so nothing is signed off.
* The timing estimate does not converge at the lowest SNR (design review case 15), so deep-coverage preambles lose up to 12 dB of coherent gain. The fix needs a change of the memory plan.
* The design is about twice the planned cell count.

## Use

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys, Verilator, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case and table freshness, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make synth floorplan place slack` | synthesis, floorplan, placement and the placed slack at both periods |
| `make sim-bench`, `make sim-xcheck`, `make sim-long` | the bench outside sign-off, the four-state reset check in Icarus, and the 128-repetition run |
| `make model-study` | the model studies that the bench cannot reach |

`build/` holds every result and is rebuilt from the committed files. `make ci` took 15.6 minutes on a clean clone of commit 019da7c with eight threads.
