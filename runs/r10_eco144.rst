r10: the 144 MHz ECO on the database of r09
===========================================

``make eco144 ECO_FROZEN_WORK=<r09 flow folder> ECO_ROUNDS=1`` on a copy of
r09's ``6_final.odb``. Sign-off's timing of the frozen database at 6.9444 ns
(``eco144-base``) already read +0.021 ns of setup and +0.005 ns of hold, so
the round only added margin.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - setup WNS / TNS (``func``, slow)
     - hold, slow / fast
     - touched in round / in all
     - share of the 4% budget
     - equivalence, router
   * - 0 (frozen r09)
     - none
     - +0.021 / 0 ns
     - +0.175 / +0.005 ns
     - 0 / 0
     - 0
     - not applicable
   * - 1
     - 6 buffers added, 1 cell resized
     - +0.131 / 0 ns
     - +0.175 / +0.026 ns
     - 7 / 7 of 80,022 (0.01%)
     - 0.2%
     - pass, 0 violations, no overflow

.. code-block:: text

   touched 7 of 80022 (0.01%), budget 4.00% (3200 cells)
   BUDGET PASS
   cells_added 6, cells_removed 0, cells_resized 1, cells_moved 1, nets_rerouted 128

The round's own sign-off run (``timing,equiv,structure,frozen,placement,
routing,antenna,grid``) passed every check, both modes, all three corners.
A second run on the same database took the checks that the round leaves out
(``lock,design,bench,gatesim,size,rtl,crossings,macros,power,ir,goals``): all
passed, with 45.1 mW on the workload at 6.9444 ns and 0.118% static IR drop
(estimates, on the kit's typical SRAM Liberty). Its ``goals`` check could not
judge the period, slack, area and ECO-share goals, because those figures come
from checks that only the round's run had; it reported them as unmeasured,
not as met. At that point no single run had judged the whole
configuration, and DRC and LVS had not been run on this database.

Later, the whole configuration ran once on this database
(``make eco144-signoff``, six cores, 97 minutes). Every check passed,
DRC (75 minutes) and LVS included, and every goal was met. Only ``record``
failed, because ``runs/signoff.csv`` had no row for ``kranji_npd_eco144``:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kranji_npd_eco144: run once with --record, and commit it
   SIGNOFF FAIL kranji_npd_eco144 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The release run r11 rebuilt this database byte for byte and signed it off
with ``--record``.
