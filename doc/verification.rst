Verification
============

The top-level testbench drives ``kranji_npd`` at its ports only and checks
every report against the reference model. The model writes each test case as
a word list and the report list it expects (``model/gen_cases.py`` into
``tests/cases/NAME/``). The bench replays the words cycle by cycle, plays the
payload MAC on the east port, and compares each report in order. It was
written from the specification and the interface description, without the
RTL.

Testbench
---------

``tb/kranji_npd_tb.sv`` is one module. The same binary serves every run, and
``+test=NAME`` selects the case and what is done with it. ``+dir=PATH``
reads the case from another folder (the long run), and ``+seed=N`` changes the
random traffic. ``+period_ns`` sets the clock (7.2338 ns by default).

Every input changes on the falling edge, half a cycle from the sampling edge,
so no run depends on the order of events at an edge. While ``smp_valid`` is
low the other west inputs carry random values, which the block must ignore.
``scan_en``, ``scan_in`` and ``test_mode`` are held low, except in the one
reset in test mode described below.

Case files
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - line
     - fields
   * - ``stimulus.txt``
     - ``IDLE TAG I Q GROUP PERIOD``
     - idle cycles before the word (decimal), tag (1 hex digit), I and Q (4
       hex digits each), ``smp_group`` and ``smp_period`` (0 or 1)
   * - ``stimulus.txt``
     - ``END IDLE``
     - cycles to wait after the last word
   * - ``expected.txt``
     - ``LAST BEAM TONE TOA FREQ METRIC``
     - hex, with 1, 1, 2, 3, 3 and 8 digits

Lines starting with ``#`` are comments. The bench checks the exact form of
every field before it converts it, and a line that does not match fails the
run. A comment of the form "rpt_ready is held low from reset until N cycles
after the last word" sets the ready pattern of the case.

Checks
~~~~~~

The MAC side records a transfer in every cycle with ``rpt_valid`` and
``rpt_ready`` high. Each transfer is compared with the next expected report.
For a detection every field is compared. For an end record ``rpt_toa`` and
``rpt_freq`` are hardware measurements that the model does not predict, so
they are held to the bounds of the schedule instead:

.. list-table::
   :header-rows: 1

   * - field of a complete period's end record
     - lower bound
     - upper bound
     - reason
   * - longest drain (``rpt_toa``)
     - 764
     - 896
     - candidate 191 issues 764 cycles after candidate 0, drain budget
   * - longest tone update (``rpt_freq``)
     - 47
     - 56
     - 24 writes a lane, one every other cycle, lane bound

A record of a period closed early is not held to these bounds by this bench.
The queue bench below holds its closed-early records to a drain of 0 and the
upper bound of the tone update.
Every end record must also have ``rpt_beam``, ``rpt_tone`` and metric bits
31 to 22 at zero. A report beyond the expected list fails at once, and a
missing one fails at the end of the case.

The port is watched in every cycle from cycle 3 on:

* a report waiting with ``rpt_ready`` low must stay valid and unchanged until
  it is taken, unless the east reset clears it,
* ``rpt_valid`` must be low while the east registers are in reset,
* ``rpt_valid`` and ``rpt_last`` must not be X or Z outside reset, nor the
  report fields while ``rpt_valid`` is high (this only acts in a four-state
  simulator),
* after a reset no report may appear before the replayed case opens its
  first period.

For the reset checks the bench keeps its own copy of the synchronizer (two
flops for the east registers, as the interface description gives in its Reset
section), or follows ``rst_n`` directly while ``test_mode`` is high.

Every run has a watchdog of the case's cycles times the number of replays,
plus 20,000 cycles, and each wait for a report gives up after 4,000 cycles.
A run ends with ``BENCH PASS`` only when no check has failed. Otherwise each
fault is printed as ``BENCH FAIL`` with its cycle, and the run stops after 20.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 38 28 8 8

   * - run
     - drives and checks
     - covers
     - cycles
     - seconds
   * - ``workload``
     - All eight streams, one word every 72 cycles, four repetitions, time
       and frequency offsets, a detection on every beam, ``rpt_ready`` high.
       Prints the three figures and checks them.
     - throughput and latency goals, repetition indices up to 3, design
       review cases 1, 2 and 11
     - 3,104,502
     - 8.1
   * - ``format1``
     - One period in format 1 (64-sample prefix), two of its five preambles
       at 100 and 150 us, so ``p`` is near +1,500 and (wrapped) -1,750.
     - format 1 timing of the ingest, large ``p`` in the ambiguity
       resolution
     - 744,390
     - 1.8
   * - ``nodetect``
     - Noise only, so the list is the end record alone.
     - threshold, end record without detections
     - 652,230
     - 1.4
   * - ``fullscale``
     - Inputs at full scale, accumulators above ``2^22``.
     - saturation, design review case 7
     - 652,230
     - 1.3
   * - ``tones``
     - One noiseless full-scale tone on each stream, on subcarriers at the
       lane and band edges (0, 11, 12, 23, 24, 35, 36, 47).
     - lane twiddles and ``m`` over 320 samples, design review case 3
     - 652,230
     - 1.5
   * - ``config``
     - Seven periods. A ``smp_period`` before any commit, groups ended early
       by ``smp_group``, words staged and committed twice during a period, a
       reserved word, a period closed in its second group, and a period
       started without a new commit. Then a period with R = 2, a new cell
       carried by the commit alone, ``ki = 0`` and one word dropped, a period
       opened during its final drain with new loop shifts, and two closes
       that meet a group-0 drain request.
     - configuration rules, the early close, overrun flag, ``nu``
       saturation, both entries of the ingest's request hold, design review
       case 9
     - 1,659,172
     - 3.9
   * - ``finalgroup``
     - One period whose final group is ended by ``smp_group`` after 96
       samples.
     - the final group ended early by ``smp_group``
     - 222,630
     - 0.5
   * - ``backpressure``
     - ``rpt_ready`` low from reset until 2,000 cycles after the last word of
       two periods, then high. The list holds 16 detections and one merged end
       record (two periods, 66 detections dropped). The first report must
       have waited the whole time, and the 17 reports must then leave in 17
       cycles.
     - queue reserve, drop count and merge, report hold, design review case 6
     - 1,296,390
     - 3.1
   * - ``offsets``
     - Two periods of R = 32 in groups of 26 samples. The first has no noise
       and four preambles of cell 5 at the equivalents of 0, 30, -30 and
       50 Hz (candidate 46 at 30 Hz among them), each within 0.5 dB of a
       coherent sum. The second holds the preamble of the operating-range
       study on beam 1 (cell 77, ``kp = 3``, ``ki = 15``, candidate 17 at
       22 us with 20 Hz and 10 Hz/s scaled to the shorter spacing, +3 dB per
       antenna, noise seed and phases of trial 235), whose report must be
       within 40 units (2.6 us) of the time of arrival.
     - the frequency term of the timing estimate, design review cases 23
       and 24; the branch rule of the timing acquisition, cases 34 and 38
       (the RTL of b8afedc reports ``0xa48`` for ``0x13c`` in the second
       period and fails)
     - 3,252,942
     - 7.0
   * - ``coherence``
     - No noise, R = 8 in full groups, cell 28, ``kp = 1``, ``ki = 10``,
       candidates 17, 29, 46 and 3 at 10 us and 30 Hz. Each report must be
       within 0.5 dB of a coherent sum, 16 units (1.04 us) of the time of
       arrival and 10 Hz of the offset.
     - the timing loop, design review case 29; the RTL of e8f3a2c reports
       ``0x0c2`` for ``0x090`` and fails
     - 4,823,734
     - 9.4
   * - ``reset`` (traffic)
     - Random traffic, then resets in mid-traffic, each followed by a replay
       (see below).
     - reset from any state, access in the first cycle after reset
     - 1,489,786
     - 3.3
   * - ``reset`` (transfer)
     - Resets around report transfers and one in test mode, each followed by
       a replay (see below).
     - design review cases 8 and 16
     - 3,245,674
     - 6.2

The seconds are wall time of the simulation alone (``make sim-bench`` on the
RTL of 9aeab19 with the cases of 8f00fb0) for the twelve runs beside a
layout run and the model studies, 47.5 in all. In run
r16 the sign-off bench check reported 47 seconds of simulation for the twelve
runs (45 in the CI run on commit 1632d43), over its limit of 40, which it
passes with a note because gatesim and mutants then run slowly. The
``coherence`` case, with R = 8 in full groups, takes about 10 of them. Building the bench with
Verilator takes about 12 seconds more.

Figures
~~~~~~~

The workload run prints the figures that sign-off takes as its goals, and
fails when one is above its goal or above the bound of the schedule.

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - result
     - schedule bound
     - goal
   * - ``drain_cycles``
     - largest ``rpt_toa`` of the end records
     - 790
     - 896
     - 1,152
   * - ``report_latency_cycles``
     - from the cycle in which the final word of the final group is presented
       to the cycle in which the period's end record transfers
     - 889
     - 1,028
     - 1,800
   * - ``tone_update_cycles``
     - largest ``rpt_freq`` of the end records
     - 56
     - 56
     - 72

The bench finds the final word of a period from the words themselves. It
follows the staged and committed ``FORMAT`` fields, the period and group marks
and the sample index of stream 0, as the ingest does, and takes the stream-7
word with ``m = 319`` in group ``4R - 1``.

Reset runs
~~~~~~~~~~

Every reset holds ``rst_n`` low for exactly 8 cycles, the minimum. Random
words are presented in every cycle of the reset and in the two cycles after it
(sampled at edges 1 and 2 of the release), and must all be ignored. The first
word of the replay is then presented in the first cycle after reset (sampled
at edge 3). Each replay starts the case from its beginning and must deliver
the whole expected list, or the part of it that comes before the next reset.

The traffic run does the following:

#. Random words for 9,000 to 15,000 cycles with ``rpt_ready`` random. A
   configuration with a low threshold and one or two repetitions is committed
   and a period opened first. Groups and periods then open at random, at
   least 1,200 cycles apart, and words come faster than the lanes take them,
   so drains, overruns, early closes, detections and full queues occur. Then
   a reset at a random cycle.
#. A stream-0 word with ``smp_period`` in the first cycle, which must be
   ignored because nothing was committed since reset (a period started on it
   would add an end record). Replay until the lanes work on a word of group 1,
   and reset 20 cycles after that word.
#. The ``CELL`` word in the first cycle, with the rest of the configuration
   block after it and the idle samples ahead of it left out. The case's cell
   identity is not zero, so a lost word changes every report. Replay to the
   final word, and reset 400 cycles later while the final drain runs and
   reports leave.
#. The case's first sample in the first cycle, and the whole case.

With ``+seed=3``, the seed of the run in ``design.json``, the random traffic
ends after 173 reports.

The transfer run replays the case five times:

#. The first report waits 1,100 cycles with ``rpt_ready`` low, so every later
   report of the period is queued behind it. ``rst_n`` falls with
   ``rpt_ready`` rising for edge 0. The first report transfers at edge 0 and
   the second, loaded behind it, at edge 1. Exactly two must arrive.
#. As before, with ``rpt_ready`` rising for edge 1. The first report
   transfers at edge 1, and the second, which the east register loads at that
   edge, is lost to the east reset. Exactly one must arrive.
#. Detections are taken as they come and the end record waits. ``rpt_ready``
   rises for edge 2, after the east reset, so nothing may arrive.
#. The end record waits, and ``test_mode`` and ``rst_n`` are taken low
   together. ``rpt_valid`` must be low a quarter cycle later. ``test_mode``
   returns low while ``rst_n`` is still low, and the release goes through the
   synchronizer.
#. The whole case.

Four-state check
----------------

``tb/reset_x_tb.sv`` runs in Icarus Verilog (``iverilog -g2012``) with the
kit's cell and SRAM models. From time zero ``rst_n`` is low for 8 cycles, with
every other input at a known level and ``rpt_ready`` high. ``rpt_valid``,
``rpt_last`` and ``scan_out`` must be known from the third cycle of reset and
for 400 cycles of idle after it. It prints ``XCHECK PASS`` or ``XCHECK FAIL``.
Icarus 13 returns 1 for ``$isunknown`` of a concatenation even when every bit
is known, so the check tests the reduction XOR for X instead.

Long run
--------

The long case is one period of 128 repetitions in format 0, one word every 72
cycles, with time and frequency offsets on all four beams, so the gap handling
and the loop over many repetitions are checked against the model. It is
104.6 million cycles and takes about four minutes, which keeps it outside
CI. On the RTL of 291ec57 it passes with the same figures as the workload run
(drain 790, tone update 56 and latency 889 cycles).

Scan shift simulation
---------------------

``make scan-sim`` takes the routed netlist (``6_final.v``), traces each chain
from its ``scan_in`` through buffers and delay cells to its ``scan_out``,
builds the netlist in Verilator with cell models read from the kit's Liberty
(and an own model of ``sg13g2_slgcp_1``, which that read leaves out), and
shifts a fixed pseudo-random pattern through all eight chains with
``scan_en``, ``test_mode`` and ``rst_n`` high. Every bit at ``scan_out`` must
equal the bit shifted in one chain length earlier. It passes on the routed
netlist of run r05 (chains of 1,211 and 1,210 flops, 54 s), and
``make scan-sim-selftest`` shows it failing on a copy with one chain cut. The
simulation has no delays, so shift timing is left to the ``scan_shift`` mode
of sign-off.

Queue bench
-----------

From reset the ``backpressure`` case always merges into queue entry 0,
because the first report goes to the output register and the next 16 fill
the queue. ``tb/kranji_npd_queue_tb.sv`` merges end records into every entry.
It drives ``kranji_npd``, or ``kranji_npd_b`` when built with
``STEPPING_B``, at its ports only. It is a bench of its own because
sign-off's bench has one top module and at most 12 runs, all taken, and
because both main testbenches are held unchanged by sign-off's lock.

After reset a commit alone gives format 0 and R = 1, since every staged field
is 0 after reset. Stream-0 words with ``smp_period`` (I and Q zero) follow,
1,200 cycles apart, and each one closes the period that the one before
opened:

* With ``rpt_ready`` low, 19 words make 18 closed-early records. One waits in
  the output register, 16 fill the queue and the last merges into the tail.
* Then 16 times over, ``rpt_ready`` is high for one cycle, 1,100 cycles
  after a word (past the 1,028-cycle latency budget of the record that the
  word closes), and exactly one report must leave. Two more words follow.
  The first refills the queue one entry further on, and the second merges
  into that entry.
* ``rpt_ready`` then stays high, and the 17 waiting reports must leave in 17
  consecutive cycles.

The merges fall on all 16 entries, whatever entry the queue starts from.
The bench expects 16 records with metric ``0x00110000`` (closed early, one
period) and then 17 with ``0x00120000`` (two periods), with ``rpt_beam``
and ``rpt_tone`` zero. ``rpt_toa`` and ``rpt_freq`` must be 0 in every
record, because no group of these periods is drained, their only word lies
in the cyclic prefix, and a merge keeps the larger figures. A waiting report
must not change, and ``rpt_valid`` and ``rpt_last`` must never be unknown.
The run ends with ``QUEUE PASS`` or ``QUEUE FAIL``.

It takes 62,333 cycles and 0.2 s for each design, and about 25 s with the
Verilator build. ``make sim-queue-selftest`` builds it on a copy of the RTL
whose tail select in ``npd_report.sv`` shifts right instead of left, and
passes only when the bench fails. ``make sim-queue-b-selftest`` does the
same with the tail of ``npd_report_b.sv`` tied to entry 0. Both end in
``QUEUE FAIL 15 errors``, because one of the 16 merges still lands on the
right entry. A copy with 1 and 2 added to the drain and tone-update fields
of every end record showed the two zero checks failing.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``sim-bench``
     - builds the bench with Verilator and the kit models, runs every entry of
       the bench's plusargs in ``design.json``, and prints result, cycles and
       seconds for each
   * - ``sim-xcheck``
     - builds and runs the four-state check in Icarus Verilog
   * - ``sim-long``
     - writes the long case into ``build/long`` and runs the bench on it
   * - ``sim-queue``, ``sim-queue-selftest``
     - builds and runs the queue bench, and its self-test on a copy of the
       RTL with a planted fault (``sim-queue-b`` and
       ``sim-queue-b-selftest`` for stepping B)
   * - ``model-branch``, ``model-branch-selftest``
     - the paired low-SNR check of release 1.0's branch rule against its
       tracker without the rule, and the check's failure on the rule of
       9aeab19 (model notes, Branch rule at low SNR), outside CI

Faults found by the benches
---------------------------

The ``finalgroup`` run failed on its first report when it was added:

.. code-block:: text

   BENCH FAIL cycle 217581: report 0 is 0 0 0e 036 000 0000b92d, expected 0 0 0e 036 000 0000b84d

The stream-0 word that carries the ``smp_group`` ending the final group has
``s = 0`` and must not be integrated. ``npd_ingest`` did not start a group on
that word, so it kept counting ``s`` and integrated the word as ``m = 96``
before the group ended. The ingest now leaves the word that ends a group by
its marker out of the integration, and the run passes.

A tail select of the report queue that shifts right instead of left passes
every run of the bench, because the ``backpressure`` case merges only into
entry 0, where the two agree. The queue bench fails it with 15 mismatching
records:

.. code-block:: text

   QUEUE FAIL cycle 61118: report 17 is 1 0 00 000 000 00110000, expected 1 0 00 000 000 00120000

Mutants
-------

The sign-off draw of 50 mutants on the frozen RTL (commit 0636bc3) is caught
29 of 30 over all modules and 19 of 20 in control logic, and the draw of run
r16 on the RTL of commit 9aeab19 gives the same counts and the same two
survivors. The draw of run r18 on the RTL of commit 291ec57 catches 30 of 30
and 19 of 20, with ``det_end_overrun`` below as its one survivor and one
mutant proved equivalent. Three lost resets were
set aside by the command's rule without proof (a change seen only at a RAM's
idle pins, in unused reads, in the order of words or in scan mode), and one
mutant was proved equivalent. Two survive, and both look
equivalent at the ports:

* ``u_ingest.head[7]`` stuck at 0 on its way to ``cfg_tone``. The field holds
  the longest tone update of the period, which counts only while a lane is
  busy. A lane is busy for 56 cycles and no sample starts it again before it
  is idle, so bit 7 (128 cycles) can never be set, and no test can reach it.
* ``det_end_overrun`` loaded in every cycle except with ``end_due``. The
  tracker holds ``cfg_overrun`` from the take to the end of the drain and
  runs its clock throughout, so the value that the detector samples five
  cycles after ``det_end`` is the same.

On the earlier draw a second survivor, ``cfg_kp`` loaded in every tracker
cycle, looked equivalent for the same kind of reason: ``req_kp`` differs from
the running drain's ``kp`` only when a new period has opened during a final
drain, and there ``kp`` only moves ``phi'``, which the next period's group 0
never reads.

The runs take about 31 s beside a layout run. Under the load of a CI run,
with the bench built beside the mutants, sign-off has measured up to 45 s and
noted that this is over the 40 s that it allows for speed.

What is not covered
-------------------

* Overruns are compared only where the model is certain, for a word 47
  cycles or less after the previous integrated word. Drops at 48 to 55 cycles
  and drops of words that meet a running drain occur only in the random
  traffic, whose reports are not scored.
* The interface does not say what happens when a group ends while the
  previous group still waits for its drain. The random traffic keeps group
  and period marks 1,200 cycles apart to stay out of this case.
* No case has a commit in the cycle before ``smp_period``.
* The queue bench is not part of sign-off's bench, so sign-off's coverage
  and mutant draws do not see it. A mutant of the tail select would survive
  sign-off's draw and is caught only by ``make sim-queue`` in CI.
* The queue bench merges closed-early records only. The adding of detection
  and drop counts in a merge is seen only at entry 0, in the
  ``backpressure`` case.
* No run ends a period in the cycle in which a report leaves a full queue.
* The saturation of the end-record counts (255 detections, 15 periods) is not
  reached.
* In CI only the ``offsets`` case (two periods of R = 32, in short groups)
  and the ``coherence`` case (R = 8) have more than four repetitions, so repetition
  indices above 31 and the 40 ms gap are only reached in the long run.
* The branch rule acts only at its check of repetition 8 in the bench. With
  the checks of repetitions 16, 32 and 64 taken out of the model, every
  case and the long case are written unchanged, so a fault in those three
  checks goes unseen by the bench and by sign-off's mutant draw. The model's
  own studies reach them.
* ``scan_en`` and the scan chains are left to the scan shift simulation.
  ``test_mode`` is used only for the one direct reset.
* The bench compares reports, not internal values. A fault that changes
  ``rpt_*`` only while ``rpt_valid`` is low goes unseen, because the interface
  gives the fields no value then.

Stepping B
----------

``tb/kranji_npd_b_tb.sv`` is the bench of the released design with
``kranji_npd_b`` in place of ``kranji_npd`` and the limits of stepping B. It
was written from the specification and the model, without the RTL of stepping
B. The model writes B's cases into ``tests/cases/b/NAME/`` with
``stepping='b'``: the nine released cases with the same stimulus and B's
expected reports, and five cases that reach the new logic. Intent checks in
the generator hold each case to what it is meant to show.

.. list-table::
   :header-rows: 1

   * - case
     - what it holds
   * - ``hops``
     - R = 1 in full groups, 12 preambles on all four beams covering every hop
       class, so that every hop position is seen up and down, at 0, 100 and
       150 Hz and 3 to 30 us. B's times of arrival are within 12 units
       (0.8 us) of the true value; the released tracker is 95 to 145 units
       off at 100 and 150 Hz.
   * - ``offsets32``
     - R = 32 in format 1 at 0 dB group SNR, with groups cut to 16 samples:
       0, 100 and 150 Hz at 10 us, and 20 Hz at 20 us. The last is the
       low-SNR case: the released tracker misses it by 602 units (39 us), B
       by 12.
   * - ``fullscale1``, ``fullscale128``
     - rail input at R = 1 and R = 128 (the latter across the gap), with group
       0 cut short so that later kept values clamp and the hop-pair sums reach
       16,372 and 16,384 against the bound of 16,384
   * - ``close``
     - an R = 4 period closed in the middle of group 6 (repetition 1, hop 2),
       then an R = 8 period; the ``close`` run resets 400 cycles into the
       drains of groups 2 and 7 and replays the case after each reset

Cases of many repetitions cut their groups short with an early ``smp_group``,
as the specification allows, and send words outside the integration windows
closer together, so that 128 repetitions and the gap fit the bench's time.

The twelve runs, as ``make sim-bench-b SIM_B_JOBS=4`` timed them on a loaded
machine, on the RTL of commit 449ea7d before its last edits, which changed
comments only:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``test=workload``
     - 3,104,502
     - 12.9
   * - ``test=format1``
     - 744,390
     - 3.3
   * - ``test=nodetect``
     - 652,230
     - 2.4
   * - ``test=fullscale``
     - 652,230
     - 2.2
   * - ``test=tones``
     - 652,230
     - 2.2
   * - ``test=config``
     - 1,659,172
     - 7.1
   * - ``test=finalgroup``
     - 222,630
     - 1.0
   * - ``test=backpressure``
     - 1,296,390
     - 3.7
   * - ``test=reset +mode=traffic +seed=3``
     - 1,489,786
     - 5.6
   * - ``test=reset +mode=transfer``
     - 3,245,770
     - 11.8
   * - ``test=hops,offsets32,fullscale1``
     - 1,875,502
     - 10.4
   * - ``test=fullscale128,close``
     - 2,189,194
     - 10.0

Every run passes, and the workload run prints ``drain_cycles 782``,
``report_latency_cycles 913`` and ``tone_update_cycles 56``. The runs took
73 s together with four at a time on a loaded machine, over the 40 s that
sign-off asks for speed; sign-off notes it and passes the bench. The released
RTL fails every new case and the workload of stepping B, with 4 to 11
mismatching reports each.

Port-conflict assertions in the RTL (``a_acc_port``, ``a_coh_port``,
``a_state_port``, ``a_prev_port``, ``a_hop_port``) check every one of the
thirteen memories in every run, and each was seen to fire once on a planted
conflict in a copy of the RTL.

``signoff run signoff/kranji_npd_b.toml --only lock,design,bench,coverage,mutants``
on commit 449ea7d with the bench of commit 1758051 passed: 99.7% of lines
and 98.6% of branches, 29 of 30 mutants and 19 of 20 in control logic. The
two survivors are the two of the released design, in the same code
(``u_ingest.head[7]`` on its way to ``cfg_tone``, and ``end_due`` before
``det_end_overrun``), for the reasons given under Mutants.
On commit cf03ac5, with B's own report queue, the same command gave the
same figures (99.7% and 98.6%, 29 of 30 and 19 of 20, the same two
survivors), and the workload again printed 782, 913 and 56 cycles.

The long run of stepping B (``make sim-long-b``) is one period of 128
repetitions in format 0 at -5 dB group SNR per antenna, with times of
arrival of 10 to 22 us and offsets of 10 to 25 Hz with 5 Hz/s drift on all
four beams, 104.6 million cycles. It passed on the RTL of commit 449ea7d
(``runs/b02_routed.rst``) and of commit cf03ac5 (``runs/r13_release.rst``).

Sign-off's comparison of B's final netlist with the RTL failed on the report
queue of commit 449ea7d (runs b03 to r12), while it passes the same queue in
release 1.0. That queue held the position before the write pointer in
registers of its own, ``newest_hot[k]``, which always equal
``write_hot[k+1]``, and synthesis kept one flop for each pair. B's queue from
commit cf03ac5 (``rtl/npd_report_b.sv``) decodes ``newest_hot`` from
``write_hot``, and the comparison passes on its synthesized netlist
(``runs/b05_rtl_check.rst``).

``make b-queue-proof`` also proves the queue from reset. It cuts ``u_report``
out of B's synthesized netlist, builds a miter against
``rtl/npd_report_b.sv`` with both resets asserted in the first cycle and every
input free after it, and proves it with ABC's ``dprove`` (a few seconds). It
prints one line, ``QUEUE-PROOF PASS`` or ``QUEUE-PROOF FAIL`` with the
reason, and an undecided proof, a time-out, a missing file or a cut without
``u_report`` cells fails. ``make b-queue-proof-selftest`` changes the NAND2
ahead of one entry flop into a NOR2 and passes only if the proof then fails
(it fails in frame 3). Both run in ``make ci`` and ``make b-signoff``. The
queue's flops without a reset (``entries``, ``tail``) start at zero on both
sides, so the proof does not cover a queue read before its first write; with
them free, ``dprove`` and ``pdr`` were undecided after 60 and 360 s on the
queue of 449ea7d.

What is not covered in stepping B, beyond the list above:

* The hop-pair sums are compared only through ``rpt_toa``. A fault in a
  sum that moves the estimate by less than one unit of ``p`` goes unseen.
* No bench case has an offset between 150 Hz and the limit of 178.6 Hz, or
  beyond it; the model's own check covers 200 Hz.
* The sixteenth of the repetitions at half weight is reached only at
  R = 32 and R = 128 (``offsets32``, ``fullscale128``).
