r17: release 1.0 laid out again, sign-off stopped on the lock
=============================================================

The report queue's tail select was only ever exercised at entry 0, so a
queue-merge phase was added to the ``backpressure`` run of both main
testbenches (commit 9a41482). To sign off with that bench, release 1.0 was
laid out again from synthesis on the RTL of 9aeab19 (unchanged since r16),
and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started on the
routed database.

Flow
----

The flow from synthesis to GDS ran from 05:58 to 07:35 UTC with eight
threads, in a new ``build/``. It gave the figures of r16 to the last digit,
as expected at a fixed thread count:

.. code-block:: text

   HOLD func fast: 0 pins within 0.020 ns, worst 0.0218 ns
   eco-hold: nothing within the margins, nothing to patch
   figures: period_ns=7.2338 setup_slack_ns=0.12176 hold_slack_ns=0.030839
   eco-setup: setup met, nothing to repair
   [144] figures: period_ns=6.9444 setup_slack_ns=-0.16764 hold_slack_ns=0.030839

Detailed routing ended with 0 violations.

Sign-off stopped
----------------

The first check of the 138.24 MHz lane failed:

.. code-block:: text

   [138] FAIL  lock         2 of 3 items passed, 1 s
   [138]         fail files: 2 of 34 locked files are missing or changed: tb/kranji_npd_b_tb.sv, tb/kranji_npd_tb.sv

Both main testbenches are held by sign-off's lock, so a changed bench cannot
give SIGNOFF PASS. The run was stopped at 07:54, after 14 checks of the
138.24 MHz lane had passed (design, size, structure, equiv, placement,
crossings, bench, grid, parasitics, electrical, slack, corners, coverage,
antenna) and while the 144 MHz lane was in its first ECO round.

Fix
---

The two testbenches went back to their locked text (commit 465b6ec), and the
queue merges became a bench of their own, ``tb/kranji_npd_queue_tb.sv``,
run in CI with a self-test for both designs (commit 7ebf381). The sign-off
bench, the RTL and the flow are those of r16, so r16's sign-off stands and
was not repeated.

What was not run
----------------

No check of the 144 MHz lane after its round-0 timing, no DRC, LVS, power or
IR of this layout, and no stepping B.
