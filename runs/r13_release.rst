r13: release 1.2, one command for all three revisions
=====================================================

One fresh clone of commit 005871d, with ``build/`` linked to an empty
folder, ran ``make release`` from 10:17 UTC. The command builds the three
revisions in two lanes side by side and signs each off:

* Lane 138 (8 threads, sign-off on 8 cores): release 1.0's flow to GDS with
  its routed hold ECO, the sign-off of the 138.24 MHz database and its own
  checks, then the 144 MHz ECO on a copy and its sign-off and checks.
* Lane B (6 threads, sign-off on 6 cores): stepping B's flow from the RTL of
  commit cf03ac5, with its routed hold ECO and setup ECO, then its sign-off
  and its own checks.

Each step ran under ``scripts/run_step.py``, which records its time and the
peak resident memory of all its processes, summed once a second. A step that
is killed or runs past 240 minutes fails the command, and a lane stops at its
first failure. Beside the run, the memory in use on the whole machine was
sampled every 10 s.

The command exited 0 after 4 h 51 min (10:17 to 15:09 UTC) with every step
passed and SIGNOFF PASS for all three revisions:

.. code-block:: text

   build/signoff/kranji_npd: PASS
   build/eco144/signoff/final: PASS
   build/signoff/kranji_npd_b: PASS
   make release: every step passed and every revision is signed off

Nothing was run again. For its first 43 minutes the machine also ran
``.ci/run`` on a clone of commit 4176348 at the lowest scheduling priority,
so the flow steps of that time are a little slower than alone.

What was rebuilt
----------------

Release 1.0 came out byte for byte as in r12: its ``4_cts.odb``,
``5_2_route.odb`` and ``6_final.odb`` equal r12's, and the 144 MHz ECO
round touched the same 7 of 80,022 cells and wrote the same ``6_final.odb``
as r10 to r12. The sign-off figures that the run wrote for ``kranji_npd`` and
``kranji_npd_eco144`` in ``runs/signoff.csv`` are those of r12.

Stepping B is new, because its report queue changed at commit cf03ac5
(``runs/b05_rtl_check.rst``). Its outline, pins, macro places and every flow
setting are those of b04, and it closed in the same scripted steps:

.. list-table::
   :header-rows: 1

   * - stage of B
     - b04 and r12 (449ea7d)
     - r13 (cf03ac5)
   * - synthesis, logic cells (project's count)
     - 61,767
     - 62,049
   * - flow's worst slack after global route
     - -0.217 ns
     - -0.060 ns
   * - sign-off's setup before the setup ECO (round 0)
     - -0.233 ns
     - +0.073 ns
   * - setup ECO rounds 1 and 2, cells touched
     - 28, then 1
     - 7, then 0
   * - setup, ``func``, slow, max RC
     - +0.148 ns
     - +0.137 ns
   * - hold, fast
     - +0.029 ns
     - +0.022 ns
   * - clock slew at typical
     - 80 ps
     - 67 ps
   * - sign-off's clock skew, port register skew
     - 0.571 ns, 0.25 ns
     - 0.628 ns, 0.31 ns
   * - register skew routed (``make b-clock-report``), slow and fast
     - 0.54 and 0.29 ns
     - 0.59 and 0.34 ns
   * - SRAM clock advance, slow
     - 0.50 to 0.84 ns
     - 0.56 to 0.83 ns
   * - power on the workload, IR drop (estimates)
     - 45.6 mW, 0.13% (1.59 mV)
     - 45.1 mW, 0.13% (1.55 mV)
   * - cell area, utilization
     - 1.313 mm2, 61.7%
     - 1.310 mm2, 61.6%
   * - DRC (kit deck), LVS
     - 0, clean
     - 0 (7,767 s), clean

The check that decided the change now passes on B's final netlist:

.. code-block:: text

   [B] PASS  rtl          7 of 7 items passed, 1175 s
   rtl registers 9525 of 9569 registers' next states proved equal to the RTL
   rtl random 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 44 of 31369 compare points rest on 20000 random cycles
         (u_prev_ram0.wdata_q[0], u_prev_ram0.wdata_q[10], u_prev_ram0.wdata_q[11] and 41 more)

B's register skew is 0.05 ns wider than b04's at both corners, with the same
tree scripts on a placement that moved with the new synthesis. It stays
below release 1.0's 0.64 ns at slow.

The routed layout of B and the worst path that the flow's final report draws
(launch in red, capture clock in green), reduced to 1,000 pixels:

.. image:: routing_b_r13.png

.. image:: worst_path_b_r13.png

Time and memory by step
-----------------------

Before the run, ``scripts/run_step.py`` was seen to fail a command that exits
1, one killed with SIGKILL and one held past a time-out of 3 s, and to leave
none of the timed-out command's processes behind.

The rows are in the order in which the steps ended. A step's peak is the
largest sum over its own processes at one sample; the programs beside it are
each at their own peak, which need not fall in the same second. The DRC deck
is the ``klayout.bin`` figure of each sign-off run.

.. list-table::
   :header-rows: 1

   * - revision
     - step
     - minutes
     - peak memory (GB)
     - largest programs at their peaks (GB)
   * - 138
     - ``synth``
     - 1.3
     - 0.4
     - yosys.bin 0.3, openroad.bin 0.2, yosys-abc 0.1
   * - B
     - ``b-synth``
     - 1.3
     - 0.4
     - yosys.bin 0.3, openroad.bin 0.2, yosys-abc 0.1
   * - B
     - ``b-floorplan``
     - 1.1
     - 0.4
     - openroad.bin 0.4, python3 0.0, make 0.0
   * - 138
     - ``floorplan``
     - 1.1
     - 0.4
     - openroad.bin 0.4, klayout.bin 0.1, python3 0.0
   * - B
     - ``b-place``
     - 9.9
     - 1.1
     - openroad.bin 1.1, python3 0.0, bash 0.0
   * - 138
     - ``place``
     - 10.6
     - 1.1
     - openroad.bin 1.0, klayout.bin 0.1, python3 0.0
   * - 138
     - ``cts``
     - 8.4
     - 1.0
     - openroad.bin 1.0, klayout.bin 0.0, python3 0.0
   * - B
     - ``b-cts``
     - 12.9
     - 1.0
     - openroad.bin 1.0, klayout.bin 0.0, python3 0.0
   * - 138
     - ``grt``
     - 7.7
     - 1.9
     - openroad.bin 1.9, python3 0.0, bash 0.0
   * - B
     - ``b-grt``
     - 7.6
     - 1.9
     - openroad.bin 1.9, python3 0.0, bash 0.0
   * - 138
     - ``route``
     - 33.3
     - 5.0
     - openroad.bin 5.0, python3 0.0, bash 0.0
   * - B
     - ``b-route``
     - 30.1
     - 4.3
     - openroad.bin 4.3, python3 0.0, bash 0.0
   * - 138
     - ``finish``
     - 5.8
     - 2.2
     - openroad.bin 2.2, klayout.bin 0.8, python3 0.0
   * - B
     - ``b-finish``
     - 6.2
     - 2.3
     - openroad.bin 2.3, klayout.bin 0.9, python3 0.0
   * - B
     - ``b-eco-hold``
     - 13.9
     - 4.3
     - openroad.bin 4.3, klayout.bin 0.1, python3 0.0
   * - 138
     - ``eco``
     - 18.9
     - 4.7
     - openroad.bin 4.7, klayout.bin 0.8, python3 0.0
   * - B
     - ``b-finish``
     - 6.5
     - 2.3
     - openroad.bin 2.3, klayout.bin 0.9, python3 0.0
   * - B
     - ``b-eco-setup``
     - 49.8
     - 10.8
     - openroad.bin 10.2, python3 3.0, klayout.bin 0.9
   * - 138
     - ``signoff-run``
     - 83.6
     - 24.3
     - klayout.bin 12.1, openroad.bin 10.2, python3 8.7
   * - 138
     - ``scan-sim SCAN_NETLIST=6_final.v``
     - 1.0
     - 2.2
     - verilator_bin 1.2, cc1plus 0.7, python3 0.4
   * - 138
     - ``sim-xcheck``
     - 0.1
     - 0.0
     - python3 0.0, make 0.0
   * - 138
     - ``check-floorplan``
     - 0.1
     - 0.2
     - openroad.bin 0.2, python3 0.0, make 0.0
   * - 138
     - ``check-floorplan CHECK_ODB=6_final.odb CHECK_STAGE=routed``
     - 0.2
     - 0.5
     - openroad.bin 0.5, python3 0.0, make 0.0
   * - 138
     - ``clock-report CLOCK_ODB=6_final.odb CLOCK_SPEF=6_final.spef``
     - 0.9
     - 1.5
     - openroad.bin 1.4, python3 0.0, bash 0.0
   * - 138
     - ``slack SLACK_ODB=6_final.odb SLACK_SPEF=6_final.spef``
     - 3.6
     - 1.5
     - openroad.bin 1.5, python3 0.0, bash 0.0
   * - 138
     - ``views-138``
     - 6.3
     - 0.9
     - openroad.bin 0.9, python3 0.0, bash 0.0
   * - 144
     - ``eco144``
     - 21.6
     - 14.0
     - openroad.bin 10.4, python3 5.2, yosys.bin 1.2
   * - B
     - ``b-signoff-run``
     - 129.7
     - 22.4
     - klayout.bin 12.1, python3 11.7, openroad.bin 6.5
   * - B
     - ``b-queue-proof``
     - 0.3
     - 0.6
     - yosys.bin 0.6, yosys-abc 0.0, python3 0.0
   * - B
     - ``b-scan-sim``
     - 1.1
     - 2.3
     - verilator_bin 1.2, cc1plus 0.8, python3 0.4
   * - B
     - ``b-xcheck``
     - 0.1
     - 0.0
     - python3 0.0, make 0.0
   * - B
     - ``b-check-floorplan``
     - 0.1
     - 0.2
     - openroad.bin 0.2, python3 0.0, make 0.0
   * - B
     - ``b-check-floorplan B_VARIANT=eco B_CHECK_ODB=6_final.odb B_CHECK_STAGE=routed``
     - 0.2
     - 0.6
     - openroad.bin 0.6, python3 0.0, make 0.0
   * - B
     - ``b-clock-report B_VARIANT=eco B_CLOCK_ODB=6_final.odb B_CLOCK_SPEF=6_final.spef``
     - 0.8
     - 1.5
     - openroad.bin 1.5, python3 0.0, bash 0.0
   * - B
     - ``b-slack B_VARIANT=eco B_SLACK_ODB=6_final.odb B_SLACK_SPEF=6_final.spef``
     - 2.7
     - 1.5
     - openroad.bin 1.5, python3 0.0, bash 0.0
   * - B
     - ``b-views``
     - 6.0
     - 1.0
     - openroad.bin 1.0, python3 0.0, bash 0.0
   * - 144
     - ``eco144-signoff ECO_THREADS=8``
     - 78.8
     - 23.7
     - klayout.bin 12.2, python3 10.9, openroad.bin 8.2
   * - 144
     - ``scan-sim SCAN_NETLIST=6_final.v SCAN_CHAINS=scan_chains.txt SCAN_WORK=scan_sim_144``
     - 1.1
     - 2.2
     - verilator_bin 1.2, cc1plus 0.7, python3 0.4
   * - 144
     - ``check-floorplan CHECK_RESULTS=eco144 CHECK_ODB=6_final.odb CHECK_STAGE=routed``
     - 0.2
     - 0.5
     - openroad.bin 0.5, python3 0.0, make 0.0
   * - 144
     - ``eco144-clock-report``
     - 0.9
     - 1.5
     - openroad.bin 1.5, klayout.bin 0.0, python3 0.0
   * - 144
     - ``views-144``
     - 5.4
     - 0.9
     - openroad.bin 0.9, python3 0.0, bash 0.0


The flow stages take at most 5 GB, and the routed setup ECO of B and the
144 MHz ECO below 15 GB, both with a sign-off timing run inside. A sign-off
run takes 22 to 24 GB at its peak, of which the kit's DRC deck is about
12 GB. The whole machine peaked at 39.1 GB of its 47 GB at 13:54 UTC, while
B's sign-off ran its DRC deck and the 144 MHz sign-off had just started
(two sign-off processes at 19.8 GB together, KLayout at 14.9 GB). That
leaves about 8 GB, so two sign-off runs at once is the most that this
machine takes, and the schedule runs no more. In r12 a third one, with B's
setup ECO beside it, ran out of memory.

.. list-table::
   :header-rows: 1

   * - lane
     - steps
     - time
   * - 138
     - 1.0's flow to its routed hold ECO
     - 87 min
   * - 138
     - 138.24 MHz sign-off and its own checks, views
     - 96 min
   * - 138
     - 144 MHz ECO, its sign-off and checks, views
     - 108 min
   * - B
     - B's flow to its routed hold ECO and its setup ECO
     - 139 min
   * - B
     - B's sign-off and its own checks, views
     - 141 min

Verdicts
--------

.. code-block:: text

   [138] PASS  drc          3 of 3 items passed, 5000 s
   [138] SIGNOFF PASS kranji_npd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   [B] PASS  drc          3 of 3 items passed, 7767 s
   [B] SIGNOFF PASS kranji_npd_b: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   [138] PASS  drc          3 of 3 items passed, 4714 s
   [138] SIGNOFF PASS kranji_npd_eco144: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` reads N/A in the clone, which has no locked limits beside it, and
``record`` reads N/A because the run wrote its figures to
``runs/signoff.csv``. B's ``goals`` check includes its outline,
``die_area_um2`` 3,748,666.5 against at most 3,748,667.

The project's own checks, as the run printed them:

.. code-block:: text

   [138] SCAN SHIFT PASS
   [138] XCHECK PASS 405 cycles checked
   [138] check_floorplan: 0 failures     (placed, then routed)
   [138] CLOCK core_clk slow registers 9682 insertion_min_ns 2.135 insertion_max_ns 2.777 insertion_mean_ns 2.443 skew_ns 0.643
   [138] ADVANCE slow band 0.30 to 1.00 ns met by every SRAM
   [138] MODE func PERIOD 7.2338 ns (6_final.odb, slow corner, extracted) worst slack max 0.577 tns max 0.000
   [138] 16 views, 0 findings            (138.24 MHz)
   [138] BUDGET PASS                     (7 of 80022 cells, 0.01%)
   [138] SCAN SHIFT PASS                 (144 MHz)
   [138] check_floorplan: 0 failures     (144 MHz, routed)
   [138] 16 views, 0 findings            (144 MHz)
   [B] QUEUE-PROOF PASS u_report of 1_2_yosys.v equals npd_report_b.sv from reset
   [B] SCAN SHIFT PASS
   [B] XCHECK PASS 405 cycles checked
   [B] check_floorplan: 0 failures       (placed, then routed)
   [B] CLOCK core_clk slow registers 9310 insertion_min_ns 2.552 insertion_max_ns 3.144 insertion_mean_ns 2.855 skew_ns 0.592
   [B] CLOCK core_clk fast registers 9310 insertion_min_ns 1.137 insertion_max_ns 1.474 insertion_mean_ns 1.297 skew_ns 0.337
   [B] ADVANCE slow band 0.30 to 1.00 ns met by every SRAM
   [B] MODE func PERIOD 6.9444 ns (6_final.odb, slow corner, extracted) worst slack max 0.219 tns max 0.000
   [B] 16 views, 0 findings

After the release run, the 128-repetition run of B's bench at -5 dB
(``make sim-long-b``) passed on the RTL of commit cf03ac5 as it had on
449ea7d in run b02: 104.6 million cycles in 304 s, the five reports as the
model expects them, drain 782, tone update 56 and latency 913 cycles.

.. code-block:: text

   replay: 5 reports as expected at cycle 104627958
   longest drain 782 cycles, longest tone update 56 cycles, report latency 913 cycles
   BENCH PASS

Not run in this record: the chip's timing through the views, a route of the
chip to the abstract, and any silicon-side check.
