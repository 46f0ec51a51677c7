r12: release 1.1, all three revisions from one checkout
=======================================================

One fresh clone of commit 406e9fc, with ``build/`` linked to an empty folder,
ran two commands side by side from 03:13 UTC:

* ``make signoff SIGNOFF_FLAGS=--record`` (8 threads, sign-off on six cores
  for each revision), for ``kranji_npd`` and ``kranji_npd_eco144``.
* ``make b-signoff B_SIGNOFF_FLAGS=--record`` (6 threads, sign-off on six
  cores), for ``kranji_npd_b``.

The first was given a lower scheduling priority (nice 5), so that B's longer
build kept its cores. ``make b-signoff`` ended after 5 h 3 min, and its
steps all passed with SIGNOFF OPEN as its verdict (below).

What was rebuilt
----------------

Every database came out byte for byte as before. The 138.24 MHz flow
reached its patched, routed GDS in 83 minutes, and its ``4_cts.odb`` and
``6_final.odb`` equal those of the release 1.0 run (r11). The 144 MHz ECO
round wrote the same ``6_final.odb`` as r10 and r11, and touched the same 7
of 80,022 cells. B's flow reached the GDS of its setup ECO in 2 h 36 min.
Its synthesis and placement equal run b02's, and its ``4_cts.odb``, routed
``5_2_route.odb`` and final ``eco/6_final.odb`` equal run b04's. Only the
GDS files differ from the earlier runs, in their time stamps.

.. list-table::
   :header-rows: 1

   * - B's step (6 threads)
     - time
   * - synthesis, floorplan
     - 2 min 30 s
   * - global placement, repair, detailed placement
     - 9 min 30 s
   * - clock tree with hold repair
     - 13 min 10 s
   * - global route with repair
     - 25 min 40 s
   * - detailed route
     - 34 min 20 s
   * - routed hold ECO, final report, GDS
     - 26 min
   * - setup ECO, two rounds with their sign-off, GDS
     - 45 min

The 144 MHz sign-off step
-------------------------

At 05:18 the kernel's OOM killer stopped the sign-off process of the 144 MHz
revision, 17 minutes into its run, while the two sign-off runs of release 1.0
and B's setup ECO shared the machine's 47 GB:

.. code-block:: text

   Out of memory: Killed process 14132 (python3) total-vm:14797664kB, anon-rss:10181656kB
   [144] make[2]: *** [eco/eco144.mk:118: eco144-signoff] Killed
   make signoff: failed: 144 build/eco144/signoff/final

Every check that it had finished had passed. Its two DRC processes kept
running without a parent, with nothing left to read their results, and were
stopped with SIGTERM. The other steps of the
revision (scan shift, floorplan and chain check, clock report, views) ran and
passed. Once the 138.24 MHz sign-off had ended, the same step ran again on the
same build, alone beside B's sign-off, as
``make eco144-signoff ECO_THREADS=6 SIGNOFF_FLAGS=--record`` (78 minutes),
and passed. ``make signoff`` itself therefore exited 1 after 3 h 12 min, and
the 144 MHz verdict comes from that second run of its last step.
``make signoff`` was not run a third time.

Verdicts
--------

.. code-block:: text

   [138] PASS  drc          3 of 3 items passed, 5649 s
   [138] SIGNOFF PASS kranji_npd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 4686 s
   SIGNOFF PASS kranji_npd_eco144: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   OPEN  rtl          5 of 6 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 8230 s
   SIGNOFF OPEN kranji_npd_b (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` reads N/A in this clone, which has no locked limits beside it to
compare, and ``record`` reads N/A because the run wrote its figures to
``runs/signoff.csv``. The rows of ``kranji_npd`` and ``kranji_npd_eco144``
that it wrote are exactly those of r11. The rows of ``kranji_npd_b`` are
this run's.

B's ``rtl`` check failed on the report queue's registers exactly as in b03
and b04, so it stays open under its ``tool:`` row in ``signoff/pending``,
with ``make b-queue-proof`` standing in (it passed in this run). Every other
check passed, the kit's DRC deck included, which b04 had not finished. B is
therefore SIGNOFF OPEN and not signed off.

.. list-table::
   :header-rows: 1

   * - sign-off figure of ``kranji_npd_b``
     - b03 (b02's tree)
     - r12 (the present tree, equal to b04's database)
   * - setup, ``func``, slow, max RC
     - +0.120 ns
     - +0.148 ns
   * - hold, worst (fast)
     - +0.024 ns
     - +0.029 ns
   * - clock slew at typical
     - 83 ps
     - 80 ps
   * - sign-off's clock skew
     - 0.842 ns
     - 0.571 ns
   * - port register skew, slow
     -
     - 0.25 ns
   * - power on the workload, IR drop (estimates)
     - 46.0 mW, 0.13%
     - 45.6 mW, 0.13% (1.59 mV)
   * - cell area, utilization
     - 1.334 mm2
     - 1.313 mm2, 61.7%
   * - DRC, LVS
     - 0, clean
     - 0, clean

The routed layout and the worst setup path of the flow's own final report
(``u_tracker/u_cordic/y_q[257]`` to ``x_q[223]``, +0.37 ns with the flow's
typical extraction), reduced to 1,000 pixels:

.. image:: routing_b_r12.png

.. image:: worst_path_b_r12.png

The project's own checks:

.. code-block:: text

   [138] SCAN SHIFT PASS
   [138] XCHECK PASS 405 cycles checked
   [138] check_floorplan: 0 failures     (placed, then routed)
   [138] CLOCK core_clk slow registers 9682 insertion_min_ns 2.135 insertion_max_ns 2.777 insertion_mean_ns 2.443 skew_ns 0.643
   [138] ADVANCE slow band 0.30 to 1.00 ns met by every SRAM
   [138] MODE func PERIOD 7.2338 ns (6_final.odb, slow corner, extracted) worst slack max 0.577 tns max 0.000
   [138] 16 views, 0 findings
   [144] BUDGET PASS                     (7 of 80022 cells, 0.01%)
   [144] SCAN SHIFT PASS
   [144] check_floorplan: 0 failures     (routed)
   [144] ADVANCE slow band 0.30 to 1.00 ns met by every SRAM
   [144] 16 views, 0 findings
   QUEUE-PROOF PASS u_report of 1_2_yosys.v equals npd_report.sv from reset
   SCAN SHIFT PASS
   XCHECK PASS 405 cycles checked
   check_floorplan: 0 failures           (placed, then routed)
   CLOCK core_clk slow registers 9310 insertion_min_ns 2.739 insertion_max_ns 3.279 insertion_mean_ns 3.016 skew_ns 0.540
   CLOCK core_clk fast registers 9310 insertion_min_ns 1.235 insertion_max_ns 1.521 insertion_mean_ns 1.383 skew_ns 0.286
   ADVANCE slow band 0.30 to 1.00 ns met by every SRAM
   MODE func PERIOD 6.9444 ns (6_final.odb, slow corner, extracted) worst slack max 0.337 tns max 0.000
   16 views, 0 findings
   make b-signoff: every step passed

Not run in this record: the chip's timing through the views, a route of the
chip to the abstract, and any silicon-side check.
