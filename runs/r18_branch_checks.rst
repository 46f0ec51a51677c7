r18: release 1.0 laid out again with the branch rule at four checks
===================================================================

The branch rule of run r16 let an estimate replace ``tau`` at every
repetition end from repetition 8 on. At -3 dB and below most of those
estimates are noise, and each jump of ``tau`` rotates the repetitions that
follow against the sums, so the rule cost coherent gain against the tracker
without it (commit b8afedc). Paired trials of the range study at -5 dB,
2,000 a format, gave +0.39 dB (+0.07 to +0.72) in format 0 and +0.63 dB in
format 1, and +1.31 and +1.86 dB at -8 dB (design review, case 41). The rule
now checks only the ends of repetitions 8, 16, 32 and 64 (commit 291ec57).
The RTL change is the decode of those four repetition counts in place of
``cfg_rep >= 8``. Both revisions were taken through the flow and sign-off
again from synthesis on the frozen plan.

Choice of the checks
--------------------

The probe of the rule's actions (R = 128, -8 to +6 dB, 150 trials a point)
found the estimates at the repetition ends where the rule acted as often a
step off with the true ``tau`` as with a wrong one, at every SNR. Neither
the margin of the six-fold choice, the magnitude of the one-tone or
six-tone sums, the loop's phase error nor the frequency term told them
apart. A wrong branch is therefore left by drawing again, which pays off
where a right ``tau`` is rarely found far, so we cut the number of draws.
Paired trials at -5 dB (1,000 a point, against the tracker without the rule)
and failure counts at 0 and +3 dB (400 a point, against the frozen tracker)
decided among the sets of checks:

.. list-table::
   :header-rows: 1

   * - checks at repetition ends
     - -5 dB, format 0 / 1 (dB)
     - 0 dB, failing with one tracker only, format 0 / 1
     - +3 dB, format 0
   * - every end from 8 (r16)
     - +0.64 / +0.30
     - 43 against 57 / 48 against 60
     - not run
   * - 8 to 15
     - +0.88 / +0.37
     - 72 against 40 / 90 against 32, sign test fails
     - not run
   * - 8 to 31
     - +0.68 / +0.37
     - 58 against 45 / 73 against 48, fails in format 1
     - not run
   * - 8 and 16
     - +0.60 / +0.13
     - not run
     - not run
   * - 8, 16 and 32
     - +0.23 / -0.04
     - not run
     - not run
   * - 16, 32 and 64
     - +0.07 / -0.10
     - 53 against 44 / 61 against 46
     - 34 against 16, sign test fails
   * - 8, 16, 32 and 64 (taken)
     - +0.19 / -0.03
     - 39 against 57 / 58 against 49
     - 26 against 21

At -8 dB in format 0 every set that was tried still costs gain (600 trials:
16, 32 and 64 +0.89 dB; 12, 24, 48 and 96 +1.17 dB; the taken set with a
gate on the group's level over a noise floor +0.86 dB), so no set of checks
meets the paired check there. The probe and the sets were scratch subclasses
of the model's tracker on the range study's seeds and are not kept in the
repository. The study keeps the two trackers that the check compares with:
the tracker without the rule and the rule of 9aeab19.

Paired check at low SNR
-----------------------

``make model-branch`` on the model of 291ec57 (5,378 s, six worker
processes beside this run):

.. code-block:: text

   format 0
     -8.0     900    13.12         12.16          +0.96  +0.14 to +1.73     679          697
     -7.0     900    11.08         10.09          +0.99  +0.27 to +1.66     629          672
     -6.0     900     9.34          8.71          +0.63  +0.11 to +1.15     594          636
     -5.0    2000     7.98          7.86          +0.12  -0.19 to +0.43    1245         1390
   BRANCH FAIL: loss above the tracker without the rule at format 0 -8.0 dB, format 0 -7.0 dB, format 0 -6.0 dB

Format 1 passes at every point. ``make model-branch-selftest`` (the rule of
9aeab19 at -5 dB in format 0) fails the check with +0.39 dB (+0.05 to
+0.71), as it must.

Runs
----

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` started at
12:04 UTC on the tree of commit 291ec57, in the ``build/`` of run r17, and
ran from synthesis, because the tracker's RTL had changed. The model
studies of the documents, a review reading of the change and the CI run on
a clean clone of 291ec57 shared the machine with it, so its times are
longer than those of r16.

Synthesis and routing
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (9aeab19)
     - r18 (291ec57)
   * - logic cells, project's count
     - 63,788
     - 63,782
   * - flops
     - 9,807
     - 9,807
   * - die, core
     - frozen, from ``flow/plan``
     - the same
   * - flow's worst slack after global route
     - +0.20 ns, no overflow
     - +0.150 ns, no overflow (Metal2 56.1%, Metal3 57.6%)
   * - detailed routing
     - 1,603 s, 0 violations
     - 2,082 s, 0 violations
   * - routed hold ECO
     - nothing within its margins
     - 14 delay cells in round 1, nothing in round 2

The project's count is six cells below that of r16. The setup round at 138.24 MHz found setup met in sign-off's
own timing of the finished database:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 92 s
   figures: period_ns=7.2338 setup_slack_ns=0.10241 hold_slack_ns=0.029822
   eco-setup: setup met, nothing to repair

Sign-off of the 138.24 MHz database
-----------------------------------

.. code-block:: text

   [138] PASS  slack        39 of 39 items passed, 370 s
   [138] PASS  drc          3 of 3 items passed, 6881 s
   [138] PASS  goals        7 of 7 items passed, 0 s
   [138] SIGNOFF PASS kranji_npd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.102 ns at 7.2338 ns and hold +0.030 ns at the fast corner, with
the die and core area goals exact. The mutant draw caught 30 of 30 and 19 of
20 in control logic, and the twelve bench runs took 39.4 s of simulation.
The own checks all passed: the shift through the eight chains of 1,226 and
1,225 flops, the four-state reset check (405 cycles), the floorplan and chain
check on the placed (60.0%) and routed (65.5%) databases with the frozen
plan, the clock report, the routed slack (+0.418 ns at 7.2338 ns and +0.128
ns at 6.944 ns in the flow's extraction) and the 16 hand-off views with 0
findings (``revision 138: every step passed``).

The register skew at the slow corner rose from 0.55 ns in r16 to 0.76 ns in
the clock report (0.84 ns by sign-off's count). The widest branch is
``u_acc_ram0``'s gate, whose registers arrive from 2.64 to 2.89 ns, and
``u_acc_ram0``'s SRAM is now advanced by only 0.35 ns, against 0.52 ns at
least in r16. Both stay inside the limits (the advance band is 0.30 to
1.00 ns), and setup and hold pass, so nothing was changed. We did not look
further into why the tree came out so on the same plan and scripts.

144 MHz revision
----------------

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS, slow (ns)
     - hold WNS, fast (ns)
     - cells touched, round / all
   * - 0 (the 138.24 MHz database)
     - -0.187 / -1.021, 15 of 20,119 endpoints
     - +0.030
     - 0 / 0
   * - 1
     - +0.010 / 0
     - +0.031
     - 10 / 10 of 81,186 (0.01%)

.. code-block:: text

   [144] fail setup/func/slow_1p08V_125C: -0.18699 ns (at least 0), u_tracker/slot_hot[1]$_DFF_PN0_/Q to u_tracker/hop_bits_t10[11]$_DFF_PN0_/D; 15 of 20119 endpoints miss, by 1.021 ns in all
   [144] round 1: cells 10, nets 21, drc 0, antennas 0
   [144] touched 10 of 81186 (0.01%), budget 4.00% (3247 cells)
   [144] BUDGET PASS
   [144] PASS  drc          3 of 3 items passed, 5576 s
   [144] PASS  goals        11 of 11 items passed, 0 s
   [144] SIGNOFF PASS kranji_npd_eco144: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every step of both revisions passed

Round 1 resized 5 cells, added 5 and moved 3, 10 in all, and its setup margin of 10 ps is the
smallest of any 144 MHz round so far. The scan shift (chains of 1,226 and
1,225 flops), the floorplan check with the frozen plan, the clock report
(the same tree, register skew 0.76 ns slow, SRAM advance 0.35 to 0.83 ns)
and the 16 hand-off views with 0 findings passed on the 144 MHz database,
whose timing models agree with those of the 138.24 MHz revision to 0.01 ns.
The sign-off of both revisions ran for 166 minutes from the routed database
(13:50 to 16:36 UTC), with a machine peak of 36.1 GB. The views, clock
report, floorplan check and scan shift of the 144 MHz revision were also
run once by hand while its DRC ran, and ``make signoff`` ran them again.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r16, 138.24 MHz
     - r18, 138.24 MHz
     - r16, 144 MHz
     - r18, 144 MHz
   * - setup
     - +0.122 ns
     - +0.102 ns
     - +0.113 ns
     - +0.010 ns
   * - hold, fast
     - +0.031 ns
     - +0.030 ns
     - +0.031 ns
     - +0.031 ns
   * - logic cells, sign-off's count
     - 63,750
     - 63,744
     -
     -
   * - cell area
     - 1.364 mm2
     - 1.368 mm2
     -
     -
   * - register skew, slow
     - 0.55 ns
     - 0.76 ns
     - 0.54 ns
     - 0.76 ns
   * - power on the workload (estimate)
     - 43.7 mW
     - 44.0 mW
     - 45.6 mW
     - 45.8 mW
   * - IR drop (estimate)
     - 0.11%
     - 0.13%
     - 0.12%
     - 0.13%

The routed layout and the worst path that the flow's final report draws,
reduced to 1,000 pixels:

.. image:: routing_r18.png

.. image:: worst_path_r18.png

What was not run
----------------

* The paired check was run once on the model of 291ec57 and once, at
  -5 dB in format 0, on the rule of 9aeab19. The sets of checks in the
  table above were compared on 400 to 1,000 trials a point, not on the
  check's own counts.
* The 2,000-trial run of format 1 at +8 dB (design review, case 36) was not
  repeated on the model of 291ec57.
* No bench case reaches the checks at repetitions 16, 32 and 64.
* We did not look for the cause of the larger register skew.
