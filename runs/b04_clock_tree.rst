b04: stepping B's clock tree with regional gates and balanced branches
=======================================================================

Run b02's placement (copied with its synthesis and floorplan into
``build/flow_b_tree``; their stamps matched, so neither ran again) went
through the clock tree of commit bca190b, global and detailed route, the
routed hold ECO and the setup ECO of commit 7352fb5 (``make b-route`` and
``make b-eco``, 6 threads).

Cause
-----

The clock report of b02 by branch, routed, slow corner:

.. code-block:: text

   BRANCH ... u_tracker/g_slot_clock\[2\].u_clock_gate/u_icg registers 426  ... insertion_mean_ns 2.686 skew_ns 0.573
   BRANCH ... u_tracker/u_clock_gate/u_icg                    registers 2447 ... insertion_mean_ns 2.734 skew_ns 0.431
   BRANCH ... ungated                                         registers 1831 ... insertion_mean_ns 2.991 skew_ns 0.269
   BRANCH ... u_lane1/u_cg/u_icg                              registers 300  ... insertion_mean_ns 3.163 skew_ns 0.047

Walking each register's clock path up to its gate (a probe on b02's final
database) showed that the tracker's slot-2 registers lie between x = 1,237
and 2,575 um and y = 317 and 1,171 um, and the earliest and latest of them
sit 16 and 18 buffers below the gate, on opposite sides of the tracker. The
tracker's other gates, the detector's gate and the ungated registers each
span most of the core as well. The spread is set inside those branches and
by the offsets between their means, not by the trunk.

Trials at the tree step
-----------------------

Each trial ran the tree builder alone on b02's placement, legalized, and
read every register's arrival at the slow corner with placement parasitics
(no SRAM advance, no repair). b02's own settings give 0.827 ns there.

.. list-table::
   :header-rows: 1

   * - trial
     - register skew (ns)
     - mean insertion (ns)
   * - b02's settings
     - 0.827
     - 3.104
   * - ``-sink_clustering_levels 2``
     - 0.827
     - 3.104
   * - buffer distance 200 um
     - 0.824
     - 2.672
   * - tracker and detector gates copied by region
     - 0.832 (largest branch spread 0.72 to 0.29)
     - 2.528
   * - copies and branch balance
     - 0.600 (the ungated branch spreads 0.51)
     - 3.142
   * - copies, three ungated roots and branch balance
     - 0.365
     - 3.241

The last is now B's tree step (doc/floorplan.rst, Clock tree of stepping B):
11 gate copies, 3 roots and 112 balance buffers.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - b02 / b03
     - b04
   * - register skew after the tree step, slow (ns)
     - 0.886
     - 0.720
   * - register skew routed, slow / fast (ns), ``make b-clock-report``
     - 0.826 / 0.418
     - 0.538 / 0.285
   * - mean insertion routed, slow (ns)
     - 2.881
     - 3.013
   * - SRAM clock advance, slow (ns)
     - 0.47 to 0.84
     - 0.50 to 0.84
   * - delay cells in the database after the tree / after global route / routed
     - 3,067 / 3,345 / 3,393
     - 1,764 / 1,843 / 1,846
   * - sign-off setup before the setup ECO, slow (ns)
     - -0.564 on 14 endpoints
     - -0.233 on 1 endpoint
   * - global route overflow
     - 0
     - 0
   * - sign-off after the setup ECO: setup slow, hold fast (ns)
     - +0.120, +0.024
     - +0.148, +0.029
   * - design area in the final report (um2)
     - 2,277,969
     - 2,257,219

The tree step itself ends at 0.720 ns, above the trial's 0.365 ns, after
1.0's SRAM clock advance, its far-register buffers and the repair have run
on the balanced tree; routed, the skew is 0.538 ns. We did not trace which
of those steps moved it. What is left routed is the spread
inside the tracker's largest regional branches (up to 0.29 ns) and the
wrapper registers of the SRAMs, which keep their earlier latency on purpose
(Timing constraints, SRAM clock advance). The hold repair after the tree
reports 1,764 inserted buffers (``RSZ-0032``) against 525 for b02, but
that message is not a count of what stays in the database. Counted in the
databases themselves (``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd1_1``
instances, read with OpenROAD's odb), b02 holds 3,067 delay cells after the
tree and 3,393 routed, b04 1,764 and 1,846. The balanced tree therefore
needs 46% fewer hold delay cells, and the design area came out 20,750 um2
smaller.

The setup ECO's first round ended 3 ps over the slew limit of 2.507 ns on a
``sg13g2_xor2_1`` of the CORDIC, which has no larger size, so the round's own
slew fix could not mend it (``ROUND 2 LIMIT slew ... has no larger size``).
``flow/b/eco_drive.tcl`` now also buffers any driver slower than 2.0 ns, and
the rounds ran again: 13 and 1 drive buffers, 28 and 1 cells touched, no
routing or antenna violation.

The project's own checks on b04's final database, netlist and views:

.. code-block:: text

   QUEUE-PROOF PASS u_report of 1_2_yosys.v equals npd_report.sv from reset
   SCAN SHIFT PASS
   check_floorplan: 0 failures                     (placed and routed)
   CLOCK core_clk slow registers 9310 insertion_min_ns 2.739 insertion_max_ns 3.279 insertion_mean_ns 3.016 skew_ns 0.540
   CLOCK core_clk fast registers 9310 insertion_min_ns 1.235 insertion_max_ns 1.521 insertion_mean_ns 1.383 skew_ns 0.286
   MODE func PERIOD 6.9444 ns (6_final.odb, slow corner, extracted) worst slack max 0.337 tns max 0.000
   16 views, 0 findings

Sign-off
--------

Each ECO round's sign-off (``--only timing,equiv,structure,placement,
routing,antenna,grid``) passed on round 2. The full sign-off of b04's GDS
(``signoff run signoff/kranji_npd_b.toml -j 5 -D flow_work=build/flow_b_tree``)
passed lock, design, size, structure, crossings, equiv, antenna, placement,
bench, coverage, mutants, gatesim (24 runs), parasitics, electrical, slack,
corners, grid, power, exceptions, constrained, clocks, sdc, LVS, routing, IR
drop and macros, and ``rtl`` was open on the same 910 queue registers as in
b03 (the ``tool:`` row). The kit's DRC deck was still running when this
record was written, 73 minutes into the run, so b04 has no DRC figure and
no verdict.
