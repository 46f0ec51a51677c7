144 MHz timing ECO
==================

The 144 MHz revision of Kranji-NPD is the routed 138.24 MHz database with
rounds of timing ECO on top. The RTL, constraints, outline, pins, macro
placement and power grid are those of the frozen design, and ``make``
rebuilds the 138.24 MHz database in ``build/flow``. The ECO works on
a copy of that database in its own folder (``build/eco144``), and a round may
only resize cells, insert or remove buffers and inverter pairs, and move
cells. It adds no flop.

Timing view
-----------

The 144 MHz revision uses the same SDC, ``flow/kranji_npd.sdc``, with
``KRANJI_PERIOD_NS=6.9444`` in ``func``. ``scan_shift`` stays at 40 ns. The
SDC accepts a period shorter than its mode's and refuses a longer one.
Sign-off passes the variable through ``vars`` of the ``func`` mode in
``signoff/kranji_npd_eco144.toml``, which sets it as a Tcl and environment
variable in every session of that mode.

The locked ``period_ns`` of 7.2338 ns is the longest period allowed, so
sign-off accepts the shorter one. Its ``sdc`` check passed on the round 1
database (run e1 below) with ``period_ns=6.9444``. The configuration adds the
goal ``period_ns`` at most 6.9445 ns, so that a database timed at the old
period cannot pass as the 144 MHz revision.

The tester ports are timed in ``func`` with a quarter of the period, which
is 1.736 ns at 6.9444 ns. The configuration therefore lowers their budget in
``func`` from 1.8 to 1.736 ns. All other budgets are the limits' own. Each
port keeps 0.29 ns less inside the block than at 138.24 MHz (Timing
constraints, section Port budgets).

Round recipe
------------

A round is ``eco/round.tcl``, run in the ORFS environment of the flow
variant ``eco144``. Round N starts from the database of round N-1 (round 1
from the frozen ``6_final.odb``) and from the parasitics that sign-off
extracted from it.

#. Read the database, the slow and fast Liberty and the SDC in ``func`` at
   6.9444 ns.
#. Remove the filler cells and the metal fill.
#. Start incremental global routing and estimate every net from it. Then
   read sign-off's SPEF for each corner over those estimates, so that only
   the nets that the edits change keep an estimate.
#. ``repair_timing -setup`` with a margin of 0.1 ns, without pin swaps,
   gate cloning or threshold swaps, and at most 1% new buffers.
#. ``repair_timing -hold`` with a margin of 0.02 ns.
#. Upsize the driver of every net over the Liberty slew limit, and put a
   ``sg13g2_buf_4`` behind every driver over the capacitance limit.
#. Stop if the worst setup slack did not improve.
#. Lock every cell that the edits left alone and legalize with
   ``detailed_placement``, so that only new and resized cells move.
#. Destroy the wires of every net whose pins changed cell, master or
   place, end incremental global routing and run ``detailed_route``.
#. Repeat ``repair_antennas`` and ``detailed_route`` while
   ``check_antennas`` finds a violation, three times at most.
#. Place the filler cells and the metal fill again, ``global_connect``,
   write ``roundN.odb`` and ``roundN.sdc``.

We do not use ``repair_design``. OpenSTA counts the antenna diodes as
fanout, so it saw two nets of the frozen database over the fanout limit of 8
that sign-off counts within it, and buffered them so badly that the worst
slack fell from -0.61 to -0.83 ns. The round stopped there, before routing,
on its own convergence test. The own slew and capacitance fix in step 6
runs after the repair commands, because both of them, and ``insert_buffer``,
stop with EST-0104 once a net has been changed outside them.

The clock tree builder escaped the slashes in the names of its cells under
kept modules (``clkbuf_6_59_0_u_tracker\/gclk``), and sign-off writes its
SPEF with plain names. Without a fix, 2,660 drivers, most of them clock
nets, are left unannotated. The round script makes the names plain for its
session and restores them before it writes the database.

With the mixed parasitics, the round's own view of the frozen database gave
sign-off's worst setup and hold slack to the picosecond (-0.6106 and
+0.0007 ns). Nets that a round changes are estimated from the global route,
which was optimistic. In round 1 the session ended at +0.020 ns before
routing, and sign-off then found -0.052 ns.

Budget
------

At most 4% of the frozen database's standard cells may be resized,
buffered or moved, over all rounds together. A cell counts once, however
often it changed. An added or a removed buffer counts as a touched cell.

The denominator counts the standard cells of the frozen database. Macros
and physical-only cells are left out. A master is physical-only when its
LEF class is ``CORE SPACER``, ``CORE WELLTAP`` or ``CORE ANTENNACELL``, or
when it has no signal pin. On this design those are ``sg13g2_fill_1``,
``sg13g2_fill_2`` and ``sg13g2_antennanp``. The kit has no tap cell, and the
flow places no decap cell.

.. list-table::
   :header-rows: 1

   * - frozen database of r07
     - instances
   * - all, without filler cells
     - 80,994
   * - macros (``RM_IHPSG13_1P_256x48_c2_bm_bist``, ``RM_IHPSG13_1P_256x32_c2_bm_bist``)
     - 9
   * - ``sg13g2_antennanp``
     - 146
   * - denominator
     - 80,839
   * - budget, 4%
     - 3,233

``sg13g2_fill_1`` (22,902) and ``sg13g2_fill_2`` (233,343) are not counted
either. The denominator will be measured again on the final 138.24 MHz
database.

``eco/dump.tcl`` writes every master and every cell, with its place and a
register flag from OpenSTA, to a dump, and ``eco/budget.py`` compares the
dumps of the frozen and the patched database. It fails when the budget is
exceeded, when an added cell is neither a buffer nor an inverter, when the
added inverters are an odd number, when a register is added, removed or
renamed, or when a macro changed. ``make eco144-selftest`` shows it failing
on each of the bad dumps in ``tests/cases/eco``, and passing on a good one.

Sign-off's own figures of the check ``frozen`` are printed beside it. Its
``cells_moved`` includes resized cells that legalization moved. In round 1 it
counted 24 moved cells where our dumps show no moved cell that kept its
master, so its sum is larger than ours. The configuration turns them into the goal
``eco_touched_share`` (at most 0.04), with the frozen count rebuilt from
``placed_cells`` less the added and plus the removed cells.

Judging a round
---------------

A round is accepted when:

* incremental global routing writes no congestion report, ``detailed_route``
  ends with no violation and ``check_antennas`` finds none, which
  ``eco/check_round.py`` reads from the round's log;
* sign-off proves the database equivalent to the frozen synthesized netlist
  ``1_2_yosys.v`` (``equiv``), and ``frozen`` finds only sizes and buffers
  changed, with pins and outline kept;
* sign-off finds no setup or hold miss in either mode at the slow, typical
  and fast corner, and the layout and timing checks of the round pass.

Each round is judged with ``--only
timing,equiv,structure,frozen,placement,routing,antenna,grid`` in
``build/eco144/signoff/roundN``. The decks, power, IR drop and the function
checks run once, on the final GDS, in ``make eco144-signoff``. Sign-off's exit
code is 1 while anything fails, which does not stop the next round.
``eco/slack_table.py`` prints each run by mode, corner and unit, and exits 1
while an endpoint misses.

Make targets
------------

``eco/eco144.mk`` is included by the top ``Makefile``. ``ECO_FROZEN_WORK``
names the flow folder of the frozen database (default ``build/flow``),
``ECO_WORK`` the ECO's folder (default ``build/eco144``), and ``ECO_ROUNDS``
the round whose database goes to GDS (default 1, which met the period on the
final databases of r09, r14 and r15; the copy of r07 needed 2).

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``eco144``
     - every round up to ``ECO_ROUNDS``, the budget, the GDS, and the slack table of the last round
   * - ``eco144-base``
     - sign-off's timing of the frozen database at 6.9444 ns (round 0)
   * - ``eco144-round N=2``
     - round 2, with the rounds before it as needed, and its sign-off run
   * - ``eco144-budget``
     - the budget of the last round, with sign-off's figures
   * - ``eco144-gds``
     - the last round as ``6_1_fill.odb`` of the variant ``eco144``, then ORFS's ``do-6_report`` and ``do-gds``
   * - ``eco144-signoff``
     - ``signoff run signoff/kranji_npd_eco144.toml`` on the final database and GDS
   * - ``eco144-clock-report``
     - the clock report of the frozen flow on the final database at 6.9444 ns
   * - ``eco144-selftest``
     - the good and bad inputs of ``tests/cases/eco`` for the budget, the slack table and the round check

No test had to change for the ECO, so ``eco/`` holds no patch.

Starting point
--------------

Run e0 is sign-off's timing (``--only slack``) of a copy of the routed
database of r07 at 6.9444 ns (``make eco144-base`` with
``ECO_FROZEN_WORK=build/eco144_dev/frozen``). That database stands in for the
frozen one until the 138.24 MHz closure ends.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - TNS (ns)
     - endpoints
     - hold WNS (ns)
   * - ``func``, slow
     - -0.611
     - -13.593
     - 80
     - 0.082
   * - ``func``, typical
     - 1.204
     - 0
     - 0
     - 0.050
   * - ``func``, fast
     - 1.925
     - 0
     - 0
     - 0.0007
   * - ``scan_shift``, slow, typical and fast
     - 27.46 or more
     - 0
     - 0
     - 0.082, 0.050, 0.0007

The setup misses of ``func`` at the slow corner, by the unit of the endpoint:

.. list-table::
   :header-rows: 1

   * - unit
     - WNS (ns)
     - TNS (ns)
     - endpoints
     - worst endpoint
   * - ``u_tracker``
     - -0.611
     - -10.511
     - 62
     - ``step_im_dot[12]``, from ``pair_queue[145]``
   * - ``u_ingest``
     - -0.491
     - -2.409
     - 10
     - ``position[5]``, from ``word_start``
   * - ``u_report``
     - -0.169
     - -0.536
     - 4
     - ``rpt_metric[21]``, three of them from ``rpt_ready``
   * - ``u_detector``
     - -0.096
     - -0.137
     - 4
     - ``squares[264]``

The worst path starts at a ``sg13g2_sdfrbpq_1`` that drives 194 fF with a
slew of 1.22 ns, and passes two ``sg13g2_buf_1`` with eight loads each. Most
of the 0.61 ns is in drive strength, which sizing can recover. The worst hold
slack, 0.7 ps at the fast corner on the shift hop into
``u_ingest/staged_log2r[1]`` (``SCD``), leaves no room for a faster launch.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - run
     - setup WNS, slow (ns)
     - TNS (ns)
     - endpoints
     - hold WNS, slow / fast (ns)
     - cells touched (share)
     - equivalence
     - router
   * - start
     - e0
     - -0.611
     - -13.593
     - 80
     - 0.082 / 0.0007
     - 0
     - not run
     - not run
   * - 1
     - e1
     - -0.052
     - -0.067
     - 3
     - 0.107 / 0.021
     - 102 (0.13%)
     - pass
     - 0 violations
   * - 2
     - e2
     - +0.020
     - 0
     - 0
     - 0.106 / 0.022
     - 110 (0.14%)
     - pass
     - 0 violations

Runs e1 and e2 are rounds on the copy of r07 (``ECO_WORK=build/eco144_dev/eco``,
four threads). Cells touched count all rounds up to that one. The round on
the final 138.24 MHz database is in the section Rounds on the release
database below.

Round 1 resized 37 cells and added 62 buffers (30 for setup, 30 hold buffers
on shift hops and 2 behind the capacitance violators), and removed 3.
Legalization moved no cell that the edits had left alone. Sign-off counted 62
added, 3 removed, 37 resized and 24 moved cells, 412 rerouted nets, and an
``eco_touched_share`` of 0.16%. The slew and capacitance violations of the
frozen database were cleared. ``repair_antennas`` added two diodes after the
first ``detailed_route``, and the second ended with no violation.

Round 2 started from sign-off's -0.052 ns, which its own view matched, and
resized 8 cells and added one buffer. Its session ended at +0.019 ns before
routing, and sign-off found +0.020 ns with every mode and corner met. The
rerouted nets needed two antenna repairs, one diode each, so detailed
routing ran three times. Over both rounds sign-off counted 63 added, 3
removed, 44 resized and 28 moved cells and 400 rerouted nets.

A round took 29 minutes (round 1) and 37 minutes (round 2) on four threads,
nearly all of it in detailed routing, which reruns its first passes over the
whole block for any change. Each sign-off judgement took about 7 minutes.

Final database of run e2
------------------------

``make eco144 ECO_ROUNDS=2`` wrote the budget, the final database and the
GDS of the variant ``eco144`` from round 2 in about 5 minutes. Sign-off then
ran on them in parts, each with its own ``--out`` folder:

.. list-table::
   :header-rows: 1

   * - checks
     - result
     - time
   * - ``drc``, ``lvs``
     - pass, the kit's decks, macros as black boxes, density not checked
     - 75 min
   * - ``slack``, ``frozen``, ``placement``, ``bench``, ``goals``, ``crossings``, ``size``, ``macros``
     - pass, every goal met (``period_ns`` 6.9444, ``eco_touched_share`` 0.0017)
     - 4 min
   * - ``power``, ``ir``
     - pass, 45.5 mW on the workload at 6.9444 ns, static drop 0.105% (1.26 mV)
     - 10 min
   * - ``rtl``, ``gatesim``
     - pass, compared and simulated with ``scan_en`` at 0
     - 10 min
   * - ``lock``
     - pass
     - 1 s

The other timing, layout and logic checks ran on ``round2.odb`` (table
above), from which ORFS's final report only rewrites the database after
``global_connect``. They were not repeated on ``6_final.odb``, and the
configuration was not run whole in one sign-off run.

The first ``power`` run failed because the workload ran at 7.234 ns, which
led to the ``[power]`` setting above. Power rests on the kit's typical SRAM
Liberty and is an estimate.

Rounds on the release database
------------------------------

The development runs above worked on the copy of r07. The 144 MHz revision
itself starts from the routed database that ``make signoff`` builds. Run r18
built it from the RTL of commit 291ec57, whose tracker checks the branch
rule of the timing acquisition at four repetition ends, on the frozen plan.
The routed hold ECO placed 14 delay cells in its first round, and the setup
round at 138.24 MHz (below) found nothing to repair. Sign-off read the
database at -0.187 ns of setup on 15 endpoints (-1.021 ns in all) and
+0.030 ns of hold at 6.9444 ns before any edit, and one round closed it.

.. list-table::
   :header-rows: 1

   * - round
     - run
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - cells touched, round / all (share)
     - equivalence
     - DRC, LVS
   * - start
     - r18
     - -0.187 / -1.021
     - +0.030
     - 0 / 0
     - not applicable
     - as the 138.24 MHz revision
   * - 1
     - r18
     - +0.010 / 0
     - +0.031
     - 10 / 10 of 81,186 (0.01%)
     - pass
     - DRC 0, LVS clean

.. code-block:: text

   round 1: cells 10, nets 21, drc 0, antennas 0
   touched 10 of 81186 (0.01%), budget 4.00% (3247 cells)
   BUDGET PASS

The round passed its own sign-off run, so no second round was started. Its
margin of 10 ps is the smallest of any 144 MHz round so far. On the database
of r16 the same round touched 14 of 81,113 cells and ended at +0.113 ns, on
that of r15 20 of 81,045 cells at +0.052 ns, on that of r14 3 of 80,547
cells at +0.108 ns, and on the database of the first freeze (runs r10 to
r13) 7 of 80,022 cells at +0.131 ns. The round recipe finds its edits from the timing of the database
it is given, so no script of those runs became unneeded.

Setup ECO at 138.24 MHz
-----------------------

The 138.24 MHz revision is closed on the routed database as well. Sign-off's
extraction reads routed setup about 0.3 ns below the flow's own, and in run
r15 the finished database missed setup by 0.151 ns on 5 endpoints
(``u_tracker/busy`` to ``coh_write_id``, through a hold delay cell and a
``sg13g2_nor2b_1`` driving 112 fF), where the flow's global route had read
+0.19 ns. ``make eco`` therefore ends with ``eco-setup``: sign-off times the
finished database with ``--only slack`` in ``build/flow/setup_signoff``, and
if setup misses, one round of ``eco/round.tcl`` at 7.2338 ns with those
parasitics edits it, and ORFS's final report and GDS are written again from
the round's database as the fill stage. The round's new cells are named
``eco138_*``, so that the 144 MHz rounds on top cannot reuse a name. In r15
the round touched 4 cells and rerouted 9 nets, with no DRC or antenna
violation, and sign-off then passed setup at 7.2338 ns. In r18 sign-off read
+0.102 ns at 7.2338 ns on the finished database, so the round made no edit.
Its last edit was on the database of r15, built from the tree of commit
1812a29. The routed hold ECO placed 14 delay cells in its first round of
r18 and found no pin within its margins in the second.

What is open
------------

* The register skew of 0.76 ns at the slow corner (run r18) is the frozen
  tree's. The ECO does not touch the clock tree.
* Coverage, mutants and ``design`` judge the RTL, which the ECO does not
  change. They are run again in every sign-off run of the configuration.

Stepping B: routed setup ECO
----------------------------

Stepping B is not an ECO revision, but its flow ends with rounds of the same
kind on its own routed database. Sign-off reads the slow corner with the
maximum RC of the kit's extraction rules, which are the nominal capacitance
times 1.12, and the flow's own extraction reads nominal values. On most paths
the 0.2 ns of setup margin of the flow covers the gap. On the tracker's
CORDIC it does not, because a few of its stages drive nets of 140 to 180 fF
with the smallest cells: the two halves of the rotator sit on either side of
the middle macro row, so a stage output that crosses it runs several hundred
microns. Run b02 ended at -0.564 ns on 14 such endpoints, where the flow's
extraction read -0.171 ns.

``flow/b/eco.mk`` runs ``eco/round.tcl`` in the flow variant ``eco`` of
``build/flow_b``, from the routed database after the hold ECO
(``base/6_final.odb``), with the parasitics that sign-off extracted from the
round before. Round 0 is sign-off's ``--only slack`` of that database. The
round recipe and its judging are those above, with two differences:

* There is no budget and no ``frozen`` check, because B's own flow is still
  open to any edit that keeps the function.
* ``repair_timing`` judged a buffer after the slowest stage (a
  ``sg13g2_xnor2_1`` into 148 fF, 1.85 ns of slew) as no gain, and stopped
  at -0.25 ns. ``ECO_EDITS`` names ``flow/b/eco_drive.tcl``, which runs after
  the repairs and puts a ``sg13g2_buf_4`` beside every driver on a path
  within the setup margin whose output slew exceeds 0.6 ns, so that the
  buffer carries the long net. A CORDIC stage whose loads stay near it has
  under 0.3 ns of slew. The same script buffers every driver whose slew
  exceeds 2.0 ns anywhere, because the round's own slew fix only upsizes,
  and some of these stages have no larger size (run b04 ended 3 ps over the
  limit of 2.507 ns on a ``sg13g2_xor2_1``). Without ``ECO_EDITS``,
  ``eco/round.tcl`` runs as it did for the 144 MHz revision.

The two rounds of run b03, judged by sign-off:

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS, func, slow (ns)
     - failing endpoints
     - hold WNS (ns)
     - edits
   * - 0 (routed, b02)
     - -0.564
     - 14, and one hold
     - -0.002 (slow)
     - none
   * - 1
     - -0.065
     - 1
     - +0.024 (fast)
     - 10 resized, 7 repair buffers, 4 hold buffers, 3 drive buffers; 53 nets routed again
   * - 2
     - +0.120
     - 0
     - +0.024 (fast)
     - 5 resized, 1 drive buffer; 15 nets routed again

On B's present RTL (commit cf03ac5, run r13) the routed database met setup
before the rounds, at +0.073 ns in round 0. Round 1 edited 7 cells and ended
at +0.137 ns with hold +0.022 ns at fast, and round 2 found nothing to edit.

Both rounds of b03 ended with no routing violation and no antenna violation after
their own antenna repair, which also cleared the five nets that the hold ECO
had routed again in b02. ``B_ECO_ROUNDS`` (default 2) names the round whose
database becomes ``6_1_fill.odb`` of the variant, from which ORFS writes the
final database, netlist, parasitics and GDS. ``signoff/kranji_npd_b.toml``
judges that stage by default (``stage = "eco/6_final"``).
