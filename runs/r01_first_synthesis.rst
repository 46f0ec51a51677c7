r01: first synthesis
====================

The complete RTL of commit 038f650 was synthesized hierarchically by
``make synth`` (ORFS, ``ABC_AREA = 1``, eight threads). Cells are counted by
``scripts/cell_report.py`` from Yosys's statistics, without ABC's buffers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_tracker``
     - 36,645
     - 5,655
     - 559,800
   * - ``u_report``
     - 6,590
     - 1,200
     - 102,834
   * - ``u_detector``
     - 6,325
     - 504
     - 77,950
   * - ``u_lane0``, ``u_lane1``
     - 4,483 and 4,502
     - 242 each
     - 50,930 and 50,992
   * - ``u_ingest``
     - 2,669
     - 603
     - 47,537
   * - nine memory wrappers
     - 80 to 112 each
     - 74 to 106 each
     - 3,708 to 5,268 each
   * - total
     - 62,206 (66,168 with buffers)
     - 9,371
     - 936,163

The design is about twice the planned 32,000 cells and inside the ceiling of
64,000. The tracker holds most of the excess: its CORDIC takes about 7,800
cells, its seven dot-product units about 8,100, and it carries about 1,900
flops of hop sums between its reads and the timing estimate. The report queue
keeps 16 entries of 65 bits in flops.

Lane count
----------

Two lanes are the fewest that keep up (a sample's 48 tone updates in 48
cycles of the 72). A third lane would add about 4,500 cells and a tenth SRAM
and move the count further from the planned size, so ``NUM_LANES`` stays at 2.
Nothing was padded or cut to reach a size.
