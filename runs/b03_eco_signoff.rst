b03: stepping B's routed setup ECO and full sign-off
=====================================================

Run b02's routed database (``build/flow_b``, RTL of commit 449ea7d) went
through the new ECO stage of B's flow (``make b-eco-round N=2`` and
``make b-eco-gds B_ECO_ROUNDS=2``, 8 threads, flow of commit 7139705), then
``make b-signoff-run B_SIGNOFF_JOBS=8 B_SIGNOFF_FLAGS=--record`` and each of
the project's own checks of ``make b-signoff``. Synthesis, placement, the
clock tree, routing and the hold ECO are b02's.

Cause of the setup miss
-----------------------

Sign-off's slow corner uses the maximum RC of the kit's rules, which is the
nominal capacitance times 1.12 (its own note in the ``corners`` check). The
flow extracts nominal values. The gap matters on the CORDIC, where single
stages drive 140 to 180 fF with the smallest cells because the rotator's
two halves sit on either side of the middle macro row. b02's worst path:

.. code-block:: text

   2  157.6065  0.9958  1.0073  3.9477 ^ u_tracker/u_cordic/y_q[237]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   4  182.8594  1.0555  1.3308  5.2785 v u_tracker/u_cordic/_07943_/Y (sg13g2_inv_1)
   ...
                                      -0.5636   slack (VIOLATED)

Rounds
------

Round 1 with ``eco/round.tcl`` alone resized ten cells and stopped at
-0.251 ns in its own view (-0.236 ns at sign-off), with ``RSZ-0062``. The
next worst path ended in a ``sg13g2_xnor2_1`` driving 148 fF with 1.89 ns
of slew into ``y_q[246]``, a stage that ``repair_timing`` would not buffer.
A second round stopped on the round script's own convergence test. The fix
is ``flow/b/eco_drive.tcl`` (doc/eco.rst): a ``sg13g2_buf_4`` beside each
driver on a path within the setup margin whose output slew exceeds 0.6 ns.
Its first version compared the slew in seconds with a limit in ns, so it
buffered every stage of the failing paths (408 buffers, -20.9 ns in the
round's view), and the round stopped before routing. With the unit fixed:

.. code-block:: text

   ROUND 1 DRIVE u_tracker/u_cordic/_09155_/Y slew 1.848 ns gets eco_setup_drive_1_0
   ROUND 1 DRIVE u_tracker/u_cordic/_09152_/Y slew 1.651 ns gets eco_setup_drive_1_1
   ROUND 1 DRIVE u_tracker/u_cordic/_09191_/Y slew 2.002 ns gets eco_setup_drive_1_2
   ROUND 2 DRIVE u_tracker/u_cordic/_09196_/X slew 2.318 ns gets eco_setup_drive_2_0

.. list-table::
   :header-rows: 1

   * - sign-off, func, slow
     - round 0 (b02)
     - round 1
     - round 2
   * - setup WNS (ns)
     - -0.564
     - -0.065
     - +0.120
   * - setup TNS (ns), failing endpoints
     - -3.723, 14
     - -0.065, 1
     - 0, 0
   * - hold WNS at slow and fast (ns)
     - -0.002, +0.013
     - +0.028, +0.024
     - +0.028, +0.024
   * - cells touched, nets routed again
     -
     - 24, 53
     - 6, 15
   * - routing and antenna violations after the round
     - 0 router, 5 antenna nets at sign-off
     - 0, 0
     - 0, 0

Each round's own antenna repair also cleared the five nets that sign-off
found in b02, four of which the hold ECO had routed again without repair.

Sign-off
--------

``signoff run signoff/kranji_npd_b.toml`` on the GDS of round 2 (2 h 32 min
with 8 jobs, the kit's DRC deck 9,094 s of it) gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9094 s
   OPEN  rtl          5 of 6 items passed, 1441 s
   SIGNOFF OPEN kranji_npd_b (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim
(24 runs on both netlists), size, structure, crossings, equiv, placement,
macros, grid, routing, antenna, parasitics, electrical, slack, corners,
clocks, constrained, exceptions, sdc, power, IR drop, DRC and LVS. The record
went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - b03
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.120 / +1.582 / +2.157
   * - hold WNS, slow / typical / fast (ns)
     - +0.028 / +0.070 / +0.024
   * - clock skew, sign-off's figure (ns)
     - 0.842
   * - port skew (ns)
     - 0.330
   * - power on the workload (mW, typical SRAM Liberty, estimate)
     - 46.0
   * - static IR drop, VDD (estimate)
     - 0.13% (1.56 mV)
   * - placed cells, utilization
     - 80,680, 62.2%
   * - DRC (kit deck), router violations
     - 0, 0

The ``rtl`` check failed as in b02, on the same 910 registers of the report
queue's entries 1 to 13 and 15. The cause is the check's: synthesis merges
``newest_hot[k]`` of ``npd_report`` into the flop ``write_hot[k+1]``, which
has the same next state and reset value, and the check leaves the RTL name
without a flop of its own free, so it starts from states that reset cannot
reach. With ``rq_end`` and ``full`` high, one side then writes entry k and
the other keeps it. Entries 0 and 14 keep a flop of their own name and pass.
``u_detector.energy_sum[0:1]``, the other unpartnered registers, feed no
logic (their carry partners are always zero), so they do not take part. The
row in ``signoff/pending`` starts with ``tool:``, and ``make b-queue-proof``
stands in: it cuts ``u_report`` out of the synthesized netlist and proves it
equal to ``rtl/npd_report.sv`` from reset with ABC's ``dprove``. Flops
without a reset (``entries``, ``tail``) start at zero on both sides in that
proof. ``equiv`` covers the final netlist against the synthesized one.

The project's own checks on the final database and netlist:

.. code-block:: text

   QUEUE-PROOF PASS u_report of 1_2_yosys.v equals npd_report.sv from reset (7228 cells,
     miter 96 inputs 2453 latches 21427 ands, yosys 13 s, dprove 3.2 s)
   QUEUE-PROOF FAIL outputs differ in frame 3     (self-test: one NAND2 made a NOR2)
   SCAN SHIFT PASS
   XCHECK PASS 405 cycles checked
   check_floorplan: 0 failures                     (placed and routed)
   CLOCK core_clk slow registers 9310 insertion_min_ns 2.450 insertion_max_ns 3.276 insertion_mean_ns 2.881 skew_ns 0.826
   CLOCK core_clk fast registers 9310 insertion_min_ns 1.164 insertion_max_ns 1.581 insertion_mean_ns 1.356 skew_ns 0.418
   ADVANCE slow band 0.30 to 1.00 ns met by every SRAM (0.469 to 0.836 ns)
   MODE func PERIOD 6.9444 ns (6_final.odb, slow corner, extracted) worst slack max 0.299 tns max 0.000
   SRAM u_coh_ram0/u_mem     slack   1.144 ns   (worst of the 13 read paths)
   16 views, 0 findings

The clock tree is b02's, so its skew is unchanged. Run b04 is the tree
built to bring it down.

.. image:: worst_path_b03.png

The worst path of the flow's final report of the ECO database (reduced to
1,000 pixels), in the lanes at the west end.
