Runs
====

Each row is one run of the flow that decided something. Slack is setup slack
at the slow corner in the functional mode, with 5% derates and 0.2 ns of
uncertainty, against 7.2338 ns unless stated. Placement runs use an ideal
clock. Routed runs give sign-off's own figures, with its extraction at each
corner. Cells count the synthesized logic without ABC's buffers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - RTL
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - r01
     - synthesis
     - 038f650
     -
     -
     -
     -
     -
     - 62,206 cells, 936,163 um2
   * - r02
     - detailed placement
     - 038f650
     - -11.316
     - -22,361
     - not judged
     - not routed
     - not routed
     - core 2,443.68 x 1,224.72 um, 59.2%
   * - r02 trial repair
     - placement with ``repair_timing``
     - 038f650
     - -1.063 (-1.353 at 6.944)
     - -1,087 (-1,895 at 6.944)
     - not judged
     - not routed
     - not routed
     - 60%

   * - r03
     - placement with ``repair_timing``
     - 019da7c
     - -1.051 (-1.341 at 6.944)
     - -176 (-461 at 6.944)
     - not judged
     - not routed
     - not routed
     - 62,724 cells; core 2,452.32 x 1,228.50 um, 60%

   * - r04
     - placement with ``repair_timing``; global route
     - 0636bc3
     - -0.199 (-0.488 at 6.944); global route -0.02
     - -2.25 (-88.5 at 6.944)
     - not judged
     - 0
     - not routed
     - 62,935 cells; core 2,459.04 x 1,232.28 um, 59.4%
   * - r05
     - GDS and full sign-off
     - 0636bc3
     - -0.901; flow's view -0.382 (-0.672 at 6.944)
     - -15.6
     - -0.070, 24 endpoints
     - 0
     - 0 (router and kit deck)
     - 64.5% routed
   * - r06
     - GDS, layout and timing sign-off
     - 0636bc3
     - -0.322
     - -2.17
     - -0.067, 20 endpoints
     - 0
     - 0 (router); deck not run
     - 65.1% routed
   * - r07
     - hold ECO on r06, layout and timing sign-off
     - 0636bc3
     - -0.321
     - -2.18
     - met
     - 0
     - 0 (router); deck not run
     - 65.1% routed, 20 delay cells added
   * - r08a
     - timing-driven placement, clock reach buffers, routed ECO; logic,
       timing and layout sign-off
     - 0636bc3
     - +0.146 (-0.143 at 6.944, one endpoint)
     - 0.000
     - +0.028
     - 0
     - 0 (router); deck not run
     - 64.8% routed, 17 delay cells and 1 drive buffer added
   * - r09
     - ``make signoff`` from a clean checkout of b6be0f1, full sign-off
     - 0636bc3
     - +0.311 (+0.021 at 6.9444 in sign-off's view)
     - 0.000
     - +0.005
     - 0
     - 0 (router and kit deck), LVS clean
     - 64.8% routed, 62,898 logic cells; SIGNOFF PASS
   * - r10
     - 144 MHz ECO, one round on r09
     - 0636bc3
     - +0.131 at 6.9444
     - 0.000
     - +0.026
     - 0
     - 0 (router); kit deck 0 and LVS clean in a later full sign-off run
     - 7 cells touched (0.01%)
   * - r11
     - release: ``make signoff`` from a clean checkout of c78b8f2, both
       revisions with full sign-off
     - 0636bc3
     - +0.311; +0.131 at 6.9444 (144 MHz revision)
     - 0.000
     - +0.005; +0.026
     - 0
     - 0 (kit deck), LVS clean, both revisions
     - r09's and r10's databases rebuilt byte for byte; SIGNOFF PASS for both

   * - b01
     - stepping B: synthesis and timing-driven placement at 6.9444 ns
     - 449ea7d but for the weight of the early repetitions
     - +0.218 at 6.9444
     - 0.000
     - not judged
     - not routed
     - not routed
     - 61,656 cells; core 2,704.32 x 1,353.24 um, 51.3% at sizing, 57.4% placed
   * - b02
     - stepping B: GDS with the routed hold ECO, full sign-off
     - 449ea7d
     - -0.564 at 6.9444 (flow's view -0.171), 14 endpoints
     - -3.72
     - -0.0015, one endpoint (slow)
     - 0
     - 0 (router); kit deck not finished in this record; LVS clean
     - 62.2% routed, 80,671 instances; slack, antenna and rtl fail
   * - b03
     - stepping B: b02 with the routed setup ECO (two rounds), GDS, full sign-off
     - 449ea7d
     - +0.120 at 6.9444
     - 0
     - +0.024 (fast)
     - 0
     - 0 (kit deck), LVS clean
     - 62.2% routed, 80,680 cells; SIGNOFF OPEN, rtl open as a fault of the check
   * - b04
     - stepping B: b02's placement with the regional clock tree, routed, both ECOs, GDS
     - 449ea7d
     - +0.148 at 6.9444
     - 0
     - +0.029 (fast)
     - 0
     - 0 (router)
     - 62% routed; register skew 0.54 ns slow, 0.29 ns fast
   * - r12
     - release 1.1: ``make signoff`` and ``make b-signoff`` side by side
       from a clean checkout of 406e9fc, full sign-off of all three
     - 0636bc3; B 449ea7d
     - +0.311; +0.131 at 6.9444 (144 MHz); B +0.148 at 6.9444
     - 0
     - +0.005; +0.026; B +0.029 (fast)
     - 0
     - 0 (kit deck), LVS clean, all three
     - databases of r11 and b04 rebuilt byte for byte; SIGNOFF PASS, PASS
       (sign-off step run again after an out-of-memory kill), B OPEN (rtl)

   * - b05
     - stepping B: sign-off's ``rtl`` check alone, on r12's database with
       five settings and on the synthesis of B's changed queue
     - 449ea7d; cf03ac5
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 910 registers differ under every setting; 0 with the changed queue
       (62,049 cells, outline unchanged)

   * - r13
     - release 1.2: ``make release`` from a clean checkout of 005871d, all
       three revisions with full sign-off
     - 0636bc3; B cf03ac5
     - +0.311; +0.131 at 6.9444 (144 MHz); B +0.137 at 6.9444
     - 0
     - +0.005; +0.026; B +0.022 (fast)
     - 0
     - 0 (kit deck), LVS clean, all three
     - 1.0's databases of r12 byte for byte, B rebuilt (61.6% routed); SIGNOFF
       PASS for all three, exit 0 in 4 h 51 min, machine peak 39.1 GB

   * - r14
     - release 1.0 from its mended timing estimate: ``make signoff`` from an
       empty ``build/`` on the frozen plan, three rounds of the routed hold
       ECO, full sign-off of both revisions
     - 75313ee
     - +0.199; +0.108 at 6.9444 (144 MHz)
     - 0
     - +0.024; +0.024 (fast)
     - 0 (global route)
     - 0 (kit deck), LVS clean, both
     - 63,188 cells, 65.1% routed; SIGNOFF PASS, PASS (3 of 80,547 cells touched); the first
       try missed hold by 10 ps after one hold round

   * - r15
     - release 1.0 from its timing loop: the flow from synthesis on the frozen
       plan, one routed hold round, a first sign-off try that missed setup at
       138.24 MHz, the new routed setup round, and full sign-off of both
       revisions
     - 48e7515
     - +0.094; +0.052 at 6.9444 (144 MHz)
     - 0
     - +0.022; +0.022 (fast)
     - 0 (global route)
     - 0 (kit deck), LVS clean, both
     - 63,523 cells by sign-off's count; SIGNOFF PASS, PASS (20 of
       81,045 cells touched); the first try missed setup by 0.151 ns on 5
       endpoints; second try 126.7 min, machine peak 42.3 GB

   * - r16
     - release 1.0 with the branch rule of its timing acquisition: the flow
       from synthesis on the frozen plan, no routed hold or setup edit at
       138.24 MHz, a first sign-off try stopped on the bench's run count,
       and full sign-off of both revisions
     - 9aeab19
     - +0.122; +0.113 at 6.9444 (144 MHz)
     - 0
     - +0.031; +0.031 (fast)
     - 0 (global route)
     - 0 (kit deck), LVS clean, both
     - 63,750 cells by sign-off's count, 60.0% placed; SIGNOFF PASS, PASS
       (14 of 81,113 cells touched); 129 min from the routed database,
       machine peak 39.2 GB

   * - r17
     - release 1.0 from the RTL of r16 through the flow and the routed ECO,
       sign-off stopped on the lock after the testbenches changed
     - 9aeab19
     - +0.122; -0.168 at 6.9444 before its ECO round
     - 0 at 7.2338
     - +0.031 (fast)
     - 0 (global route)
     - not run
     - the same as r16; sign-off stopped, r16 stands

   * - r18
     - release 1.0 with the branch rule checked at the ends of repetitions
       8, 16, 32 and 64: the flow from synthesis on the frozen plan, 14
       routed hold delay cells, no setup edit at 138.24 MHz, and full
       sign-off of both revisions
     - 291ec57
     - +0.102; +0.010 at 6.9444 (144 MHz)
     - 0
     - +0.030; +0.031 (fast)
     - 0 (global route)
     - 0 (kit deck), LVS clean, both
     - 63,744 cells by sign-off's count, 60.0% placed; SIGNOFF PASS, PASS
       (10 of 81,186 cells touched); 166 min from the routed database,
       machine peak 36.1 GB

Records:

* ``r01_first_synthesis.rst``: cell count by unit and the lane count.
* ``r02_first_placement.rst``: the first placement on the designed floorplan.
* ``r03_registered_selects.rst``: the RTL changes for the paths of r02.
* ``r04_lane_split_and_chains.rst``: the lane and ingest changes, the scan chains and the SRAM clock advance, through global route.
* ``r05_first_signoff.rst``: the first routed design and the full sign-off, failures by class.
* ``r06_repair_margins.rst``: the rerun with repair margins.
* ``r07_hold_eco.rst``: the hold ECO on the routed database.
* ``r08_timing_driven.rst``: timing-driven placement, the clock slew fix, the margin and clock-tree variants, and the routed ECO.
* ``r09_clean_signoff.rst``: ``make signoff`` from a clean checkout, SIGNOFF PASS, and the floorplan check's stale target.
* ``r10_eco144.rst``: the 144 MHz ECO on the release database.
* ``r11_release.rst``: the release run, both revisions signed off in one ``make signoff``.
* ``b01_first_placement.rst``: stepping B's first synthesis and placement, the outline and the density map.
* ``b02_routed.rst``: stepping B routed, the clock tree's skew by branch, the hold margin after global route, and the first full sign-off with its three failures.
* ``b03_eco_signoff.rst``: stepping B's routed setup ECO with sign-off's parasitics, and its full sign-off (SIGNOFF OPEN, the RTL comparison of the report queue open as a fault of the check).
* ``b04_clock_tree.rst``: the cause of B's register skew, the trials at the tree step, and B's present clock tree routed through both ECOs.
* ``r12_release.rst``: release 1.1, all three revisions rebuilt and signed off from one checkout; B SIGNOFF OPEN with only ``rtl`` open.
* ``b05_rtl_check.rst``: why B's ``rtl`` check failed where 1.0's passes, the trials with the check's settings, and B's own report queue, which passes it.
* ``r13_release.rst``: release 1.2 by ``make release``, all three revisions signed off, with the time and peak memory of every step.
* ``r14_respin.rst``: release 1.0 laid out again from its mended timing estimate on the frozen plan, the hold ECO in rounds, and both revisions signed off.
* ``r15_timing_loop.rst``: release 1.0 laid out again from its timing loop, the setup miss at 138.24 MHz and the routed setup round that closed it, and both revisions signed off.
* ``r16_branch_rule.rst``: release 1.0 laid out again with the branch rule of its timing acquisition, the bench's run count, the placed utilization band, and both revisions signed off.
* ``r17_bench_lock.rst``: release 1.0 laid out again, identical to r16, and the sign-off stopped by its lock on the changed testbenches.
* ``r18_branch_checks.rst``: the branch rule checked at four repetition ends, the sets of checks that were compared, the paired low-SNR check that still fails from -8 to -6 dB in format 0, and both revisions laid out again and signed off.
