r11: the release run of both revisions
======================================

One command, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, on a fresh
clone of commit c78b8f2 with ``build/`` linked to an empty folder. It ran for
2 h 56 min and exited 0. Synthesis to the patched, routed GDS of the
138.24 MHz revision took 70 minutes. The two revisions were then judged side
by side: sign-off of the 138.24 MHz database on six cores, and beside it the
144 MHz ECO on a copy of that database (eight threads), followed by its own
sign-off on six cores. DRC took 70 and 76 minutes of that.

The flow rebuilt the routed database of run r09 exactly (the same
``6_final.odb``, ``6_final.v`` and ``1_2_yosys.v``, byte for byte), and the
ECO round wrote the same database as run r10. The routed ECO of the flow again
listed 11 hold pins and one driver:

.. code-block:: text

   HOLD func fast: 11 pins within 0.020 ns, worst -0.0075 ns
   eco_hold.tcl: 1 drive buffers
   eco_hold.tcl: 11 delay cells

The 144 MHz ECO started from sign-off's +0.021 ns at 6.9444 ns, and one round
was enough:

.. code-block:: text

   round 1: cells 7, nets 15, drc 0, antennas 0
   touched 7 of 80022 (0.01%), budget 4.00% (3200 cells)
   BUDGET PASS

.. list-table::
   :header-rows: 1

   * - round
     - change
     - setup WNS / TNS (``func``, slow)
     - hold, slow / fast
     - touched in round / in all
     - share of the 4% budget
     - equivalence
     - DRC, LVS
   * - 0 (frozen)
     - none
     - +0.021 / 0 ns
     - +0.175 / +0.005 ns
     - 0 / 0
     - 0
     - not applicable
     - as the 138.24 MHz revision
   * - 1
     - 6 buffers added, 1 cell resized
     - +0.131 / 0 ns
     - +0.175 / +0.026 ns
     - 7 / 7 of 80,022 (0.01%)
     - 0.2%
     - pass
     - 0 DRC, LVS clean (final sign-off run)

Verdicts:

.. code-block:: text

   [138] PASS  drc          3 of 3 items passed, 4204 s
   [138] SIGNOFF PASS kranji_npd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [144] PASS  drc          3 of 3 items passed, 4583 s
   [144] SIGNOFF PASS kranji_npd_eco144: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every step of both revisions passed

``record`` reads N/A because this run wrote the figures to
``runs/signoff.csv`` rather than comparing them. The file committed with this
record is that output, with the rows of both configurations.

.. list-table::
   :header-rows: 1

   * - figure
     - 138.24 MHz
     - 144 MHz
   * - setup, ``func``, slow, max RC
     - +0.311 ns at 7.2338 ns
     - +0.131 ns at 6.9444 ns
   * - hold, worst (fast)
     - +0.005 ns
     - +0.026 ns
   * - clock slew at typical
     - 74.6 ps
     - 74.6 ps
   * - port register skew, slow
     - 0.24 ns
     - 0.24 ns
   * - insertion, register skew (``make clock-report``, slow)
     - 2.44 ns, 0.64 ns
     - 2.44 ns, 0.64 ns
   * - SRAM advance, slow
     - 0.38 to 0.85 ns
     - 0.38 to 0.85 ns
   * - IR drop, power on the workload (estimates)
     - 0.113%, 43.3 mW
     - 0.118%, 45.1 mW
   * - DRC, LVS
     - 0, clean (339,664 instances, 80,492 nets)
     - 0, clean (339,644 instances, 80,498 nets)
   * - ECO budget
     -
     - 7 of 80,022 cells (0.01%), ``eco_touched_share`` 0.0001
   * - views
     - 16 views, 0 findings
     - 16 views, 0 findings

The project's own checks, all passing:

.. code-block:: text

   [138] SCAN SHIFT PASS                 (8 chains, 1,210 to 1,211 flops, 0 mismatches)
   [138] XCHECK PASS 405 cycles checked
   [138] check_floorplan: 0 failures     (placed, then routed)
   [138] ADVANCE slow band 0.30 to 1.00 ns met by every SRAM
   [138] MODE func PERIOD 7.2338 ns (6_final.odb, slow corner, extracted) worst slack max 0.577 tns max 0.000
   [144] SCAN SHIFT PASS
   [144] check_floorplan: 0 failures     (routed)
   [144] ADVANCE slow band 0.30 to 1.00 ns met by every SRAM
   [144] 16 views, 0 findings

The four-state reset check runs on the RTL, which the ECO does not change, so
it ran once. The routed slack of the flow's own extraction was reported for
the 138.24 MHz database only, since sign-off times both.

Not run in this record: the chip's timing through the views, a route of the
chip to the abstract, and any silicon-side check. The pictures in this folder
were drawn from r09's database, which r11 reproduced byte for byte.
