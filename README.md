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

The routed 138.24 MHz layout of run r18: SRAM rows at the north
and south edges and in the middle, samples in on the west edge, reports out
on the east edge, clock, reset and scan on the south edge. Stepping B adds a
fourth column at the east end of the north and south rows and a back-to-back
pair in the middle row (`runs/routing_b_r13.png`).

Release 1.0 is commit 60d588a, release 1.1 is commit 406e9fc and release 1.2
is commit 005871d (no tag of any is in the repository). The RTL of release
1.0 was frozen at commit 0636bc3 with a die of 2,479.20 x 1,254.96 um. Its
tracker's timing estimate changed three times after that freeze: at commits
719c041 and 75313ee (design review, cases 23 to 28), at commits 008a248 and
48e7515, where the estimate from the coherent sums became an acquisition at
the ends of repetitions 0 and 1 and a timing loop driven by the phase error
tracks `tau` after it (cases 29 to 35), at commits 3035340 and 9aeab19,
where from repetition 8 on an estimate more than half a six-fold step from
the loop's `tau` replaces it, so that a wrong acquisition is undone (cases 36
to 40), and at commit 291ec57, where that rule checks only the ends of
repetitions 8, 16, 32 and 64, because at every end it let noise move `tau`
at low SNR (cases 41 to 43). Both revisions of release 1.0 were laid out
and signed off again from the RTL of 291ec57 in run r18, on the frozen
outline, pins, macro places and grid, which the flow reads from the
committed plan in `flow/plan`.
The RTL of stepping B was frozen at commit 449ea7d with a die of
2,724.48 x 1,375.92 um (core 2,704.32 x 1,353.24 um, 51.3% at the floorplan,
2:1), and its report queue changed at commit cf03ac5, after that freeze, to
pass sign-off's comparison with the RTL (`runs/b05_rtl_check.rst`); outline,
pins and macro places stay. Each block is one flat level, so its timing is
already the flat timing of the whole design.

## Targets

The figures of release 1.0 and its 144 MHz revision come from run r18
(`runs/r18_branch_checks.rst`). `make signoff SIGNOFF_FLAGS=--record` laid
out the RTL of 291ec57 from synthesis to GDS on the tree of that commit,
where the routed hold ECO placed 14 delay cells in its first round and the
routed setup round at 138.24 MHz found nothing to repair, then signed off
the 138.24 MHz database beside one round of the 144 MHz ECO and its
sign-off, and wrote their figures to `runs/signoff.csv`. Later commits
change documents, run records and the project's own row of
`signoff/pending`. Stepping B was not built again: its figures are those of
run r13, the release run of 1.2 on commit 005871d (`runs/r13_release.rst`).
Figures from the model and bench name their commit.

| target | limit | `kranji_npd`, 138.24 MHz (r18) | `kranji_npd_eco144`, 144 MHz (r18) | `kranji_npd_b`, 144 MHz (r13, 005871d) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, both modes, three corners, with the exact die and core area goals | SIGNOFF PASS, 30 checks, every goal | SIGNOFF PASS, 28 checks, under the limits of that time; the power goal of 40.6 mW added since is open (45.13 mW), so B is not signed off under the present limits, which were not run |
| setup, `func`, slow, max RC | slack 0 | +0.102 ns at 7.2338 ns | +0.010 ns at 6.9444 ns | +0.137 ns |
| hold, all modes and corners | slack 0 | +0.030 ns (fast) | +0.031 ns (fast) | +0.022 ns (fast) |
| clock slew at typical | 150 ps | 84 ps | 84 ps | 67 ps |
| slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over |
| ECO budget | 4% of the cells, no flop | the routed setup round at 138.24 MHz found setup met and touched no cell | 10 of 81,186 cells touched (0.01%), no flop | not an ECO revision |
| equivalence, comparison with the RTL, frozen logic, pins, outline | | both pass | both pass, and `frozen` | both pass; 44 of 31,369 compare points (memory write data) rest on the random runs |
| drain of one group | at most 1,152 cycles | 790 | 790 | 782 |
| last report after the final sample | at most 1,800 cycles | 889 | 889 | 913 |
| tone updates of one sample | at most 72 cycles | 56 | 56 | 56 |
| coverage | 90% of lines and branches | 99.7% lines, 98.7% branches | same RTL, passes | 99.7% lines, 98.6% branches |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | passes | 29 of 30, 19 of 20 |
| size | planned about 63,000 (1.0) and 68,000 (B) logic cells; ceiling 64,000 and 136,000 | 63,744 logic cells by sign-off's count (63,782 in the project's count) | same netlist | 62,002 logic cells by sign-off's count (62,049 in the project's count) |
| outline | frozen die and core, 2:1, 52% at sizing | die 2,479.20 x 1,254.96 um and core 2,459.04 x 1,232.28 um as frozen; pins, macro places and grid equal to `flow/plan` | unchanged, held to `flow/plan` | core 2,704.32 x 1,353.24 um, 51.3% at sizing (b01), 61.6% routed |
| scan | 8 chains within one flop, shift at 25 MHz | 1,226 to 1,225 flops, `make scan-sim` passes on the routed netlist | passes on the ECO netlist | 8 chains of 1,163 to 1,164 flops, shift passes on the final netlist |
| four-state reset check | no control output unknown after reset | passes (405 cycles) | same RTL | passes (405 cycles) |
| floorplan and chain check | settings and placement held to the floorplan targets and the frozen plan | passes, placed and routed, frozen plan included | passes, routed, frozen plan included | passes, placed and routed (no frozen plan) |
| clock tree, slow corner | | insertion 2.48 ns mean, register skew 0.76 ns slow and 0.35 ns fast (`make clock-report`), 0.84 ns by sign-off's count | unchanged tree (insertion 2.48 ns, register skew 0.76 ns slow, 0.35 ns fast) | insertion 2.86 ns, register skew 0.59 ns slow and 0.34 ns fast, routed |
| SRAM clock advance, slow corner | 0.30 to 1.00 ns | 0.35 to 0.83 ns | 0.35 to 0.83 ns | 0.56 to 0.83 ns |
| static IR drop | 3% per rail | 0.13% (1.54 mV) | 0.13% (1.61 mV) | 0.13% (1.55 mV), estimate |
| power on the workload | | 44.0 mW | 45.8 mW | 45.1 mW, estimate; goal of 40.6 mW open |
| DRC, LVS | kit decks, no waiver | 0 DRC, LVS clean | 0 DRC, LVS clean | 0 DRC, LVS clean |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode | 16 views built and checked, 0 findings | 16 views, 0 findings | 16 views, 0 findings |
| clean preamble on every cell and candidate, R = 32 | specification, Limits on a clean preamble | with `kp` 2, `ki` 12 within 0.5 dB, 7 units (0.5 us) and 2 Hz up to 75 Hz in format 0 and 0.6 dB, 31 units and 3 Hz in format 1; with `kp` 1, `ki` 10 within 0.5 dB (format 0 to 75 Hz) and 0.4 dB (format 1 to 60 Hz), 14 units and 7 Hz; model of 291ec57 | same RTL | within 1.0 dB and 0.3 us up to 150 Hz, model of 75313ee (B as at 449ea7d) |
| coherent gain at R = 128, -5 dB | within 3 dB of true timing | 6.6 dB (format 0) and 6.5 dB (format 1) short, 50 trials, model of 291ec57 | same RTL | 1.5 dB short (format 0), 1.4 dB (format 1), model of 291ec57, whose stepping B is that of 449ea7d |
| coherent gain at R = 128, -3 dB and up | within 1 dB of true timing | within 1 dB of ideal from +3.0 dB (format 0) and +3.5 dB (format 1), frozen tracker +4.0 and +5.0 dB, 400 trials, model of 291ec57; from 0 dB up the paired sign test against the frozen tracker on periods a six-fold step off passes at every point | same RTL | within 1 dB from -3 dB in both formats |
| branch rule at low SNR, R = 128 | no more loss than the same tracker without the rule (b8afedc), paired 95% interval reaching 0 dB, -8 to -3 dB | missed from -8 to -6 dB in format 0 (+0.96, +0.99 and +0.63 dB, intervals from +0.14, +0.27 and +0.11 dB); met from -5 to -3 dB in format 0 and at every point in format 1; 900 to 2,000 trials a point, model of 291ec57 (`make model-branch`) | same RTL | not applicable (B's estimate has no branch rule) |

Figures from the model or the bench rest on the kit's behavioural SRAM model.
Power and IR drop rest on the kit's typical SRAM Liberty and are estimates in
all three columns.

## Closed and open

Closed:

* Specification, interface description and design review table (`doc/`), with the section on stepping B, review cases 17 to 22, cases 23 to 28 on the first change of release 1.0's timing estimate, cases 29 to 35 on its timing loop, cases 36 to 40 on the branch rule of its timing acquisition, and cases 41 to 43 on that rule's checks at four repetition ends.
* Bit-exact reference model with its studies and the generated bench cases (`model/`, `tests/cases/`, `tests/cases/b/`). The model check of clean preambles holds every row of the specification's limits (loss, time of arrival and frequency) and fails on the model of e8f3a2c; the check of short periods fails on the models of 008a248 and e8f3a2c; the bench case `coherence` fails on the RTL of e8f3a2c, and the second period of the bench case `offsets` on the RTL of b8afedc (time of arrival 0xa48 for 0x13c). The paired low-SNR check of the branch rule (`make model-branch`) fails on the rule of 9aeab19 at -5 dB in format 0 (+0.39 dB, interval from +0.05 dB; `make model-branch-selftest`).
* RTL of every unit at full size (`rtl/`): release 1.0 frozen at commit 0636bc3 and changed in its tracker's timing estimate at commits 719c041 and 75313ee, at 008a248 and 48e7515, at 3035340 and 9aeab19, and at 291ec57; stepping B frozen at commit 449ea7d with its report queue changed at commit cf03ac5; with the self-checking testbenches (`tb/`).
* Release 1.0 adds a clean preamble coherently and tracks it on every cell and candidate at 0 and 10 us within the specification's limits, and a wrong six-fold step of its timing acquisition is undone at the checks of repetitions 8, 16, 32 and 64. In the operating-range study at R = 128 (400 trials a point, model of 291ec57) its loss is below the frozen tracker's at every point from -5 to +10 dB, it comes within 1 dB of ideal from +3.0 dB (format 0) and +3.5 dB (format 1) against +4.0 and +5.0 dB, and from 0 dB up the paired sign test against the frozen tracker passes at every point (periods ending a six-fold step off with one tracker only; format 0 at +3 dB: 26 against 21, format 1 at 0 dB: 58 against 49). From -5 to -3 dB in both formats, and from -8 dB in format 1, the rule costs no gain against the same tracker without it. The 128-repetition RTL run passes on the RTL of 291ec57 (`make sim-long`, 104.6 million cycles, latency 889).
* The frozen plan of release 1.0 (outline, macro places, keep-outs, pin shapes and grid) is committed in `flow/plan`, the flow reads it instead of deriving it from each synthesis, and the floorplan check holds the placed and routed design to it; its self-test shows it failing on a 1% smaller outline, a lower core (utilization 68.4% against the band of 48% to 61%), a moved macro, a moved pin and a moved strap.
* Run r18: release 1.0 laid out again from the RTL of 291ec57 and both revisions signed off from one `make signoff`, with every own check passing (scan shift through all eight chains, four-state reset check, floorplan and chain check with the frozen plan, clock report with the SRAM advance band, routed slack and the hand-off views). The 144 MHz revision took one ECO round that touched 10 of 81,186 cells (+0.010 ns) and passed the same checks, its budget and its views, in the same `make signoff` (166 minutes from the routed database beside the model studies and a CI run, machine peak 36.1 GB).
* Stepping B at 144 MHz (run r13): built from commit cf03ac5 with the routed hold and setup ECOs, setup +0.137 ns and hold +0.022 ns, 0 DRC and LVS clean, and sign-off's comparison with the RTL passing.
* The hand-off views of all three revisions (`make views`, `make b-views`), each corner's timing view written in a session of its own, described in `doc/integration.rst`.
* The flow (`flow/`): timing-driven placement with the chains stitched after it, the clock tree with the SRAM clock advance and the far-register buffers, B's regional clock tree (`doc/floorplan.rst`, Clock tree of stepping B), and the routed ECOs: the hold ECO of release 1.0 in rounds and, since run r15, a routed setup round at 138.24 MHz with sign-off's parasitics (`make eco-setup`). The ECO scripts are in `eco/` (`doc/eco.rst`). On the layout of r18 the hold ECO placed 14 delay cells in its first round and found nothing in its second, and the setup round found nothing to repair; the setup round last edited a database in run r15 (tree of commit 1812a29) and stays in `make eco`, where it times the routed database and edits only what misses. The 144 MHz round finds its edits from the timing of the database it is given, so none of its scripts became unneeded.
* Stepping B's low-SNR timing estimate (design review, cases 15 and 17): 1.5 dB (format 0) and 1.4 dB (format 1) short of true timing at -5 dB and within 1 dB from -3 dB (specification, Operating range of stepping B).
* The queue bench (`tb/kranji_npd_queue_tb.sv`) merges end records into each of the 16 queue entries of both designs at their ports and passes on both; a tail select planted in a copy of either queue, which every run of the main benches passes, fails it (`doc/verification.rst`, Queue bench).
* Continuous integration (`make ci`): the function checks of both designs, the plan check, their flows through global placement with the early check and the floorplan check, and the report queue's proof with its self-test.

Open:

* Stepping B's power goal of 40.6 mW, now in its locked limits, is listed in `signoff/pending` at r13's 45.13 mW; its power recovery has not started. Until then B is not signed off under the present limits, and `make release`, which accepts only three SIGNOFF PASS verdicts, cannot pass. B's sign-off was not run again under the new limits.
* In format 1 with `kp` 1 above 60 Hz and with `kp` 0 at 45 Hz a clean preamble still loses its coherence (design review, case 33): the acquisition at the end of repetition 1 takes another six-fold step, and by repetition 8, when the branch rule may first act, the phase loop has lost the offset. The limits therefore keep format 1 with `kp` 1 to 60 Hz and give no row for `kp` 0.
* The branch rule still costs coherent gain from -8 to -6 dB in format 0 against the same tracker without it (+0.96, +0.99 and +0.63 dB, whose 95% intervals lie above 0 dB; design review, case 41), so `make model-branch` fails there. At repetition 8 the sums of a period whose `tau` is right at -8 dB hold about as much energy as those of a period at +3 dB whose `tau` is a branch off, and the state word has no room to keep more, so no set of checks that was tried meets both that check and the sign test at +3 dB (`runs/r18_branch_checks.rst`).
* A wrong branch that the four checks miss is never left (design review, case 42: format 0 at +6 dB, 8 periods fail with the rule only against 4 with the frozen tracker only), and a check at repetition 8 can move a right `tau` while a 50 Hz offset is still pulled in (case 43). The sign test fails at -0.5 dB in format 0 (81 against 51), below the 0 dB from which it is required. The rms error of the reported time of arrival is above the frozen tracker's at several points (format 0 at +7 dB: 126 against 79 units, format 1 at +6 dB: 157 against 120), where single periods that end a step off weigh heavily.
* The branch rule acts in the bench only at its check of repetition 8: with the checks of repetitions 16, 32 and 64 taken out of the model, every bench case and the long case are written unchanged, so a fault there goes unseen by the bench and by sign-off's mutant draw.
* Stepping B does not reach release 1.0's gain at every point from -5 to +10 dB: it falls less than 0.05 dB below it at +9 and +10 dB in format 0 and at +7, +8 and +10 dB in format 1 (specification, Operating range of stepping B, model of 291ec57). B's RTL did not change.
* Release 1.0's placed design stands at 60.0% utilization on its frozen outline after four tracker changes, so the floorplan check's band was widened from 60% to 61% in run r16 (`runs/r16_branch_rule.rst`); a further change of its RTL has little room left on that outline, and its logic cells (63,744 by sign-off's count) stand 256 below the ceiling of 64,000.
* The 144 MHz round closed r18's database with 10 ps of setup margin, the least of any round so far, and the register skew at the slow corner rose to 0.76 ns from 0.55 ns in r16 on the same plan and scripts; both stay within their limits, and the cause of the larger skew was not looked into.
* The low-SNR estimate of release 1.0 itself (design review case 15) stays; stepping B is its fix.
* One mutant survives in release 1.0 (30 of 30 and 19 of 20 caught in r18) and two in stepping B (29 of 30 and 19 of 20 in r13); all are explained in `doc/verification.rst`.
* The queue bench is not part of sign-off's bench, whose twelve runs are all taken and whose testbenches are held by its lock, so sign-off's mutant draw does not see it; a mutant of the queue's tail select is caught only by `make sim-queue` in CI. The adding of counts in a merge is checked at queue entry 0 only.
* Stepping B's twelve bench runs took 57 s in r13, over the 40 s that sign-off asks for speed, and sign-off passes them with a note. Release 1.0's took 39.4 s in r18, just under it (47 s in r16).
* In stepping B, 44 of 31,369 compare points of the comparison with the RTL (write data of the previous-group memories) rest on its 64 random runs of 20,000 cycles rather than on a proof.
* `rtl/npd_report_b.sv` is a copy of the released queue but for four lines, so a fix to either must be made in both.
* Power and IR drop rest on the kit's typical SRAM Liberty and are estimates.
* The flow scripts of stepping B run the view steps and the scan bench of the released design with the top's name replaced in their text (`flow/b/views_run.tcl`, `flow/b/views_check.py`, `flow/b/scan_sim.py`), which keeps the released files unchanged but ties B to their wording.
* Stepping B's outline is not held to a committed frozen plan as release 1.0's is; its exact die and core goals in sign-off hold it.

## Use

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case and table freshness, `signoff run --only lock,design,bench,coverage,mutants` and the queue bench with its self-test for `kranji_npd` and `kranji_npd_b`, and for each the flow through global placement with its checks, detailed placement, the floorplan check and `signoff run --early` on that database, and for B the report queue's proof |
| `make release` | the release: both revisions of 1.0 and stepping B built from this checkout and signed off in two lanes side by side, with each step's time and peak memory in `build/release/steps.tsv`; passes only with SIGNOFF PASS for all three, so it fails while B's power goal is open |
| `make signoff` | builds both revisions from this checkout: the flow to GDS in `build/flow` with the routed ECO, then, side by side, the sign-off of that 138.24 MHz database and the 144 MHz ECO on a copy of it in `build/eco144` with its own sign-off; each revision also gets the scan shift simulation, the floorplan and chain check, the clock report and its views, and the 138.24 MHz one the four-state reset check and the routed slack; `SIGNOFF_FLAGS=--record` writes the record |
| `make synth floorplan place cts grt route finish` | the flow stage by stage; a stage reruns when the content of its inputs changes |
| `make eco` | the routed ECO: the flow's own timing of the routed database, one corner and mode per session, a delay cell before each hold pin within 20 ps and a buffer beside each driver over its electrical limits, in rounds until nothing is left (three at most), then the GDS again, then `eco-setup`: where sign-off's timing of the finished database misses setup at 7.2338 ns, one round of `eco/round.tcl` with sign-off's parasitics and the GDS again |
| `make plan-check`, `make plan-frozen` | the committed plan of release 1.0 compared with what `flow/floorplan.py` writes; the frozen pin and grid lists written again from the floorplan (only when the plan itself changes) |
| `make eco144` | the 144 MHz ECO rounds on a copy of the routed 138.24 MHz database, with the budget count and the GDS (`eco144-base`, `eco144-round N=n`, `eco144-signoff`, `eco144-selftest`) |
| `make views` | the hand-off views of both revisions: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode |
| `make slack`, `make clock-report` | slack at 7.2338 and 6.944 ns; insertion delay, skew by branch and the SRAM clock advance |
| `make scan-sim`, `make scan-sim-selftest` | the shift through every chain of the netlist, and its failure on a broken chain |
| `make sim-bench`, `make sim-xcheck`, `make sim-long` | the bench outside sign-off, the four-state reset check in Icarus, and the 128-repetition run |
| `make sim-queue`, `make sim-queue-selftest` | the queue bench, which merges end records into every queue entry, and its failure on a planted tail-select fault (`sim-queue-b`, `sim-queue-b-selftest` for stepping B) |
| `make model-study` | the model studies that the bench cannot reach; `python3 model/study.py stepping-b` the operating range of stepping B |
| `make model-branch`, `make model-branch-selftest` | the paired low-SNR check of release 1.0's branch rule against its tracker without the rule (about 90 minutes with seven worker processes, outside CI), and its failure on the rule of 9aeab19 |
| `make b-synth b-floorplan b-place b-cts b-grt b-route b-finish b-eco` | stepping B's flow in `build/flow_b` (`make b-help` lists the reports and checks) |
| `make b-eco-setup` | stepping B's routed setup ECO: rounds with sign-off's parasitics in the flow variant `eco`, then its GDS (`b-eco-base`, `b-eco-round N=n`, `b-eco-gds`) |
| `make b-queue-proof` | the report queue of B's synthesized netlist proved equal to its RTL from reset (`b-queue-proof-selftest` shows it failing on a changed gate) |
| `make b-signoff` | stepping B from this checkout to GDS with the routed hold and setup ECOs, then its sign-off, the queue proof, scan shift, four-state reset check, floorplan and chain check, clock report, routed slack and views |
| `make sim-bench-b`, `make sim-xcheck-b`, `make sim-long-b` | B's bench outside sign-off, its four-state reset check, and its 128-repetition run at -5 dB |

`build/` holds every result and is rebuilt from the committed files. `make ci` (`.ci/run`) ran to its end with exit status 0 in 57 minutes (3,437 s) on a clean clone of commit 291ec57 with eight threads and an empty HOME, beside the sign-off of run r18 and the model studies; later commits change documents, run records and the project's own row of `signoff/pending` only.
