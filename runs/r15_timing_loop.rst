r15: release 1.0 laid out again from its timing loop
=====================================================

Release 1.0's tracker set ``tau`` at every repetition end from the coherent
sums of the four hop positions. After repetition 0 those sums hold groups
from subcarriers on both sides of each hop position's first subcarrier, so
their differences only repeat ``tau`` and cannot correct it, and the frequency
term and the loop's kicks walked it away (cell 28, candidate 17, 10 us, 30 Hz,
``kp = 1``, ``ki = 10``: 1.35 dB short, ``p = 247`` for 153.6). The tracker
now sets ``tau`` from the sums at the ends of repetitions 0 and 1 only and
tracks it afterwards with a timing loop that moves it by at most one step of
4 units a group from the phase error (commits 008a248 and 48e7515, design
review cases 29 to 35). The RTL of release 1.0 changed again, so both
revisions were taken through the flow and sign-off from synthesis on the
frozen plan.

The flow to global route ran at 07:27 UTC on the RTL of 48e7515 (``make synth
floorplan place cts grt THREADS=8``) in the ``build/`` of run r14, each stage
redone because its inputs' content had changed. ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` took it from there, twice (below).

Synthesis and global route
--------------------------

The timing loop adds 84 flops (the band-centre weight carried with the loop
state, the product, the step and the tracked ``tau``) and about 370 logic
cells to the tracker.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (75313ee)
     - r15 (48e7515)
   * - logic cells, project's count
     - 63,188
     - 63,561
   * - flops
     - 9,722
     - 9,806
   * - die, core
     - frozen, from ``flow/plan``
     - the same
   * - flow's worst slack after global route
     - +0.05 ns, no overflow
     - +0.19 ns, no overflow (Metal2 56.2%, Metal3 57.5%)

Detailed routing ended with 0 violations after 950 s. The routed hold ECO
took two rounds (17 delay cells, then 1, the third round found no pin within
20 ps at either corner).

First sign-off try: setup at 138.24 MHz
---------------------------------------

The first ``make signoff`` was stopped after 65 minutes, once sign-off had
timed the finished database:

.. code-block:: text

   [138] FAIL  slack        38 of 39 items passed, 153 s
   [138]         fail setup/func/slow_1p08V_125C: -0.15116 ns (at least 0), u_tracker/busy$_DFFE_PN0P_/Q
                 to u_tracker/coh_write_id[7]$_DFFE_PN0P_/D; 5 of 20117 endpoints miss

The path runs from ``busy`` through a hold delay cell of the clock-tree
stage (0.64 ns) and a ``sg13g2_nor2b_1`` that drives 112 fF in 1.14 ns. The
flow's own timing had read +0.19 ns after global route, and sign-off's
extraction reads routed setup about 0.3 ns lower (r14: +0.500 against
+0.199 ns). ``make eco`` now ends with a setup round at 7.2338 ns
(``eco-setup``, commit 4fe4e52, ``doc/eco.rst``): sign-off's parasitics of the
finished database, one round of the 144 MHz ECO's recipe, and the final
report and GDS written again. It touched 4 cells and rerouted 9 nets with no
DRC or antenna violation:

.. code-block:: text

   ROUND 1 CELLS 4 touched
   ROUND 1 NETS 9 rerouted
   ROUND 1 DRC 0
   worst slack max 0.1212

The second ``make signoff`` found no hold pin within the margin and setup
met (``eco-setup: setup met, nothing to repair``) and signed off both
revisions.

Sign-off of the 138.24 MHz database
-----------------------------------

.. code-block:: text

   [138] PASS  slack        39 of 39 items passed, 272 s
   [138] PASS  drc          3 of 3 items passed, 5231 s
   [138] PASS  goals        7 of 7 items passed, 0 s
   [138] SIGNOFF PASS kranji_npd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.094 ns at 7.2338 ns and hold +0.022 ns at the fast corner, with
the die and core area goals exact. The own checks all passed: the shift
through the eight chains of 1,225 and 1,226 flops, the four-state reset check
(405 cycles), the floorplan and chain check on the placed and routed
databases with the frozen plan (``die, core, 9 macros, 300 pin shapes, 798
grid shapes and 17 via and fill counts compared, 0 failures``), the clock
report (insertion 2.45 ns, register skew 0.68 ns slow and 0.32 ns fast, SRAM
advance 0.48 to 0.85 ns at slow), the routed slack (+0.409 ns at 7.2338 ns
and +0.119 ns at 6.944 ns in the flow's extraction) and the 16 hand-off views with 0 findings.

144 MHz revision
----------------

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - cells touched, round / all
   * - 0 (the 138.24 MHz database)
     - -0.195 / -0.490, 6 endpoints
     - +0.022
     - 0 / 0
   * - 1
     - +0.052 / 0
     - +0.022
     - 20 / 20 of 81,045 (0.02%)

.. code-block:: text

   touched 20 of 81045 (0.02%), budget 4.00% (3241 cells)
   BUDGET PASS

The full sign-off of the round's GDS:

.. code-block:: text

   [144] PASS  drc          3 of 3 items passed
   [144] SIGNOFF PASS kranji_npd_eco144: 30 passed; not applicable: rebuilt, levels, faults, record

The scan shift (chains of 1,225 and 1,226 flops), the floorplan check with the
frozen plan, the clock report (register skew 0.68 ns slow, SRAM advance 0.48
to 0.85 ns) and the 16 hand-off views with 0 findings passed on the 144 MHz
database, and ``make signoff`` ended with ``every step of both revisions
passed``.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14, 138.24 MHz
     - r15, 138.24 MHz
     - r14, 144 MHz
     - r15, 144 MHz
   * - setup
     - +0.199 ns
     - +0.094 ns
     - +0.108 ns
     - +0.052 ns
   * - hold, fast
     - +0.024 ns
     - +0.022 ns
     - +0.024 ns
     - +0.022 ns
   * - cell area
     - 1.357 mm2
     - 1.366 mm2
     -
     -
   * - register skew, slow
     - 0.64 ns
     - 0.68 ns
     - 0.64 ns
     - 0.68 ns
   * - power on the workload (estimate)
     - 43.5 mW
     - 43.2 mW
     - 45.4 mW
     - 45.0 mW
   * - IR drop (estimate)
     - 0.10%
     - 0.12%
     - 0.10%
     - 0.12%

The routed layout and the worst path that the flow's final report draws,
reduced to 1,000 pixels:

.. image:: routing_r15.png

.. image:: worst_path_r15.png

What was not run
----------------

Stepping B was not built or signed off again. Its RTL did not change, but its
locked power goal of 40.6 mW stays open (r13's 45.13 mW in
``signoff/pending``), and the model now puts it up to 0.1 dB below release
1.0 at +7 to +10 dB. ``make release`` was not run, since it requires SIGNOFF
PASS for B.

Time and memory
---------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis to global route (8 threads)
     - 28 min (07:27 to 07:55)
   * - detailed route (16 min), fill, finish, hold rounds 1 to 3, GDS, and the
       first sign-off try until it was stopped
     - 65 min (07:55 to 09:00)
   * - setup round at 138.24 MHz with its sign-off timing, final report and GDS
     - 16 min (09:01 to 09:17)
   * - both sign-off lanes side by side, with their own checks and views
     - 127 min (09:17 to 11:24), with the hold check, the setup check and both lanes

The machine's memory in use, sampled every 10 s, peaked at 42.3 GB of 47 GB.
During the run the machine also ran the model studies and, niced, two CI runs
on clean clones, the first of which was cut short when the first sign-off try
was stopped.
