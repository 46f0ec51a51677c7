r05: first routed design and full sign-off
==========================================

The design of r04 (RTL of commit 0636bc3, ``build/flow``) was taken through
detailed routing, fill and GDS with ``make finish`` at eight threads, and then
through ``signoff run signoff/kranji_npd.toml -j 8 --record`` in full: both
modes at the slow, typical and fast corners, every group. The run took 77
minutes, most of it in the DRC decks.

Detailed routing ended with no violation after antenna repair. The flow's own
final report gave a setup slack of -0.382 ns (TNS -1.32 ns) at 7.2338 ns and
-0.672 ns (TNS -9.45 ns) at 6.944 ns, with its own extraction at nominal RC
(``make slack SLACK_ODB=6_final.odb``).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL kranji_npd (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (99.7% lines, 98.7% branches), mutants
(29 of 30, 19 of 20), gatesim on both netlists, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing (no open, short or router
violation), antenna, power (43.7 mW on the workload, typical corner), IR drop
(0.12%, 1.5 mV), DRC (0), LVS, corners, parasitics, sdc, constrained,
exceptions and goals (die area within the frozen outline).

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - class
     - figure
     - cause
   * - setup, ``func``, slow
     - -0.901 ns, 72 of 19,870 endpoints, TNS -15.6 ns
     - nets whose load grew in detailed routing and under the slow corner's
       maximum RC, such as a ``sg13g2_nand3_1`` driving 240 fF with a 3.2 ns
       slew in ``u_tracker``
   * - hold, every mode and corner
     - -0.064 ns slow, -0.070 ns fast, 6 to 24 endpoints
     - shift paths from the ``u_coh_ram5`` wrapper registers into
       ``u_ingest/period_tone`` (``SCD``), between two gated branches of the
       tree; repaired with 0.05 ns of margin in the flow's own view
   * - slew and capacitance
     - 68 pins over the slew limit, 69 over 300 fF at slow
     - same nets as the setup class; repair used no margin
   * - port buffers
     - 9 scan ports without a buffer
     - the chains are stitched after port buffering, so ``scan_in`` nets go
       straight to ``SCD`` pins and some ``scan_out`` pins to flop outputs
   * - clock slew, typical
     - 227 ps at ``u_lane0/sum_i[22]/CLK`` (limit 150 ps)
     - one leaf of the lane's gated branch

Clock report on the routed database (``make clock-report``, extracted):

.. code-block:: text

   CLOCK core_clk slow registers 9682 insertion_min_ns 2.207 insertion_max_ns 2.795 insertion_mean_ns 2.483 skew_ns 0.588
   CLOCK core_clk fast registers 9682 insertion_min_ns 1.018 insertion_max_ns 1.329 insertion_mean_ns 1.143 skew_ns 0.311
   SRAM advance at slow: 0.49 to 0.83 ns (u_acc_ram0 0.488, u_state_ram 0.833)

The advance on ``acc_ram0`` and ``acc_ram1`` came out short of 0.8 ns, because
the tree step measures it with late arrivals and placement parasitics.

The project's own checks on this database: ``make scan-sim`` passes on
``6_final.v`` (eight chains, 1,211 to 1,210 flops, 54 s), ``make sim-xcheck``
passes, and ``make check-floorplan`` passes on the placed and routed
databases. Utilization is 64.5% after routing against 59.4% placed, because
of the tree (3,057 buffers), hold repair and antenna diodes.

Fix that followed
-----------------

Repair now keeps margins: 30% on slew and capacitance from placement on, and
0.2 ns of setup and 0.1 ns of hold after the tree and after global route. Run
r06 repeats the flow from placement with them. Not yet changed: buffers on the
scan ports after stitching, and the clock slew of the lane leaf.
