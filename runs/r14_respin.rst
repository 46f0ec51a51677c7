r14: release 1.0 laid out again from its mended timing estimate
================================================================

Release 1.0's tracker took the six-tone difference of its timing estimate
from sums that still held the frequency offset of repetition 0, so the
estimate was biased by a sixth of it and ran away on cells with large hop
offsets (cell 5, candidate 46, 30 Hz, R = 32: 7.41 dB short of a coherent
sum, time of arrival -307 units). The estimate now takes the frequency term
out with the two one-tone differences, in repetitions 0 to 3 (commits 719c041
and 75313ee, design review cases 23 to 28). The change reaches RTL, model and
specification, so release 1.0 and its 144 MHz revision were taken through the
whole flow and sign-off again. The outline, pins, macro places and grid are
the frozen ones, which the flow now reads from the committed plan
(``flow/plan``) instead of deriving them from the synthesis.

The run started from an empty ``build/`` on the machine of this session. The
flow to global route ran at 23:10 UTC on the RTL of 75313ee (``make synth
floorplan place cts grt THREADS=8``), and ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` took it from there. The tree matched
commit e77e11f in every file that the flow and sign-off read.

Synthesis and global route
--------------------------

The frequency term adds 40 flops (a six-deep sign pipeline, the hop 0 to 1
angle, the term and its sixth) and about 150 logic cells to the tracker.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (0636bc3)
     - r14 (75313ee)
   * - logic cells, project's count
     - 62,935
     - 63,188
   * - flops
     - 9,682
     - 9,722
   * - die, core
     - 2,479.20 x 1,254.96 um, 2,459.04 x 1,232.28 um
     - the same, from ``flow/plan``
   * - flow's worst slack after global route
     - 
     - +0.05 ns, no overflow (Metal2 55.9%, Metal3 59.0%)

Routed hold ECO in rounds
-------------------------

The first full run was stopped once sign-off had timed the routed database
after one round of the hold ECO. Setup passed at both periods (+0.298 ns at
7.2338 ns in that database), but three endpoints missed hold at the fast
corner, at both periods:

.. code-block:: text

   [138] FAIL  slack        37 of 39 items passed, 207 s
   fail hold/func/fast_1p32V_m40C: -0.010145 ns (at least 0), u_coh_ram3/wdata_q[34]$_DFF_P_/Q
        to u_ingest/gold_x2[27]$_DFFE_PN0P_/SCD; 3 of 19948 endpoints miss, by 0.02796 ns in all

The flow's own timing had listed ``gold_x2[27]/SCD`` among 41 pins within
its 20 ps margin (worst -0.095 ns) and given it one delay cell, which its
extraction judged enough and sign-off's did not. ``make eco`` now runs the
hold ECO in rounds until the flow finds no pin within the margin, three at
most (commit f5da2e8). The second round stopped at once, because
``flow/eco_hold.tcl`` named its cells from 0 again and ``odb::dbInst_create``
returned ``NULL`` on a taken name:

.. code-block:: text

   Error: eco_hold.tcl, 75 invalid command name "NULL"

Each round now numbers its cells after those of the rounds before (commit
e77e11f). The run was started again from the database of round 1, with
``ECO_HOLD_ROUNDS=2`` so that it took the same three rounds as a build from
scratch:

.. list-table::
   :header-rows: 1

   * - round
     - pins within 20 ps (flow's timing, fast)
     - flow's worst hold, fast
     - delay cells
   * - 1
     - 41
     - -0.095 ns
     - 41
   * - 2
     - 8
     - -0.014 ns
     - 8
   * - 3
     - 0
     - +0.023 ns
     - none, the loop ends

Sign-off of the 138.24 MHz database
-----------------------------------

.. code-block:: text

   [138] PASS  slack        39 of 39 items passed, 220 s
   [138] PASS  drc          3 of 3 items passed, 5204 s
   [138] SIGNOFF PASS kranji_npd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.199 ns at 7.2338 ns and hold +0.024 ns at the fast corner. The
die and core area goals, now exact in the locked limits, pass with
3,111,296.8 and 3,030,225.8 um2. The own checks all passed: the shift through
the eight chains of 1,215 and 1,216 flops, the four-state reset check (405
cycles), the floorplan and chain check on the placed and routed databases
with the frozen plan (``die, core, 9 macros, 300 pin shapes, 798 grid shapes
and 17 via and fill counts compared, 0 failures``), the clock report
(insertion 2.44 ns, register skew 0.64 ns slow and 0.28 ns fast, SRAM advance
0.49 to 0.76 ns at slow), the routed slack (+0.500 ns at 7.2338 ns and
+0.210 ns at 6.944 ns in the flow's extraction) and the 16 hand-off views with 0 findings.

144 MHz revision
----------------

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - cells touched, round / all
   * - 0 (the 138.24 MHz database)
     - -0.090 / -0.111, 2 endpoints
     - +0.024
     - 0 / 0
   * - 1
     - +0.108 / 0
     - +0.024
     - 3 / 3 of 80,547 (0.004%)

.. code-block:: text

   touched 3 of 80547 (0.00%), budget 4.00% (3221 cells)
   BUDGET PASS

The full sign-off of the round's GDS:

.. code-block:: text

   [144] PASS  drc          3 of 3 items passed, 5031 s
   [144] PASS  goals        11 of 11 items passed, 0 s
   [144] SIGNOFF PASS kranji_npd_eco144: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's own count of the round is 3 cells resized and none added or
removed. The scan shift, the floorplan check with the frozen plan, the clock
report (register skew 0.64 ns slow, SRAM advance 0.49 to 0.76 ns) and
the 16 hand-off views with 0 findings passed on the 144 MHz database.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13, 138.24 MHz
     - r14, 138.24 MHz
     - r13, 144 MHz
     - r14, 144 MHz
   * - setup
     - +0.311 ns
     - +0.199 ns
     - +0.131 ns
     - +0.108 ns
   * - hold, fast
     - +0.005 ns
     - +0.024 ns
     - +0.026 ns
     - +0.024 ns
   * - cell area
     - 1.347 mm2
     - 1.357 mm2
     - 
     - 
   * - power on the workload (estimate)
     - 43.3 mW
     - 43.5 mW
     - 45.1 mW
     - 45.4 mW
   * - IR drop (estimate)
     - 0.11%
     - 0.10%
     - 0.12%
     - 0.10%

The routed layout and the worst path that the flow's final report draws,
reduced to 1,000 pixels:

.. image:: routing_r14.png

.. image:: worst_path_r14.png

What was not run
----------------

Stepping B was not built or signed off again. Its RTL did not change, but its
locked limits now hold exact die and core goals and a power goal of 40.6 mW,
which r13's 45.13 mW misses and which stands in ``signoff/pending``.
``make release`` was not run, since it requires SIGNOFF PASS for B.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis to global route (8 threads)
     - 33 min (23:10 to 23:43)
   * - detailed route (31 min), fill, finish, hold round 1, GDS
     - 54 min (23:45 to 00:39)
   * - the first sign-off try, stopped at its hold miss
     - 11 min
   * - hold rounds 2 and 3, finish, GDS
     - 20 min (00:56 to 01:16)
   * - both sign-off lanes side by side, with their own checks and views
     - 118 min (01:16 to 03:14)

``scripts/run_step.py`` printed for the last command, from the hold rounds
on:

.. code-block:: text

   STEP make signoff (hold rounds 2-3)	pass	138.4	42.1	klayout.bin 21.5, python3 18.9, openroad.bin 17.8

The machine's memory in use, sampled every 10 s, peaked at 41 GB of 47 GB
with both sign-off runs at once. During the run the machine also ran the
model studies and, at the lowest priority, ``.ci/run`` on a clean clone of
commit 86e0237, so the steps are slower than alone.
