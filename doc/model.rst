Kranji-NPD reference model
==========================

The reference model in ``model/npd_model.py`` computes the reports of the
block from the words on the west port, bit for bit as the specification
describes them. It is plain Python on integers, with NumPy used only to run
the tone correlator over a whole group at once. We use it to write the bench
cases, to give the unit benches of the RTL their tables and arithmetic, and to
run the studies that a simulation of the RTL cannot reach in reasonable time.

Coverage
--------

The model follows the data path of the specification from the sample words to
the report queue:

* configuration staging, commit and the rules of "Where requests meet" in the
  interface description
* period and group sequencing with the sample index ``s``, the cyclic prefix of
  each format and the ``dt`` count
* the Gold sequence, ``f(t)`` and ``F(r)``, and the subcarrier of every
  candidate at every hop position
* the tone correlator with its 24-bit saturation and the never-cleared
  accumulators
* the tracker in drain order: phase prediction, timing rotation,
  de-rotation, ``norm12``, the phase error from the CORDIC ``angle``, the loop
  and timing update, the coherent sums, the timing acquisition at the ends
  of repetitions 0 and 1 and the branch rule at the ends of repetitions 8,
  16, 32 and 64
* the detector and the report queue, with drops, end records and merging

The pieces are module-level functions (``angle``, ``norm12``, ``lane_twiddle``,
``lane_table``, ``derotation_table``, ``gold_sequence``, ``hop_sequence``,
``hop_offsets``, ``subcarrier``, ``drain_order``, ``correlate``,
``timing_estimate``, ``timing_step``, ``detector_metric``) and two classes, ``Tracker`` for
the drain of one group and ``Block`` for the word stream. Unit benches can
import them directly.

The model has no cycle timing beyond what the report queue needs. A drain is
taken to start 60 cycles after the group's last integrated word, candidate
``n`` reaches the queue ``4n + 192`` cycles later, and the end record follows
the drain budget of 896 cycles plus the detector pipeline. Reports leave one a
cycle while ``rpt_ready`` is high. These figures only decide drops and merges,
so a case must hold ``rpt_ready`` low over spans far longer than a drain.

A word to be integrated that arrives 47 cycles or less after the previous
integrated word is dropped, because the lanes need at least 48 cycles for a
word. It is not integrated and sets the overrun flag of its period's end
record, which a close also carries. A dropped stream-7 word with ``m = 319``
still ends its group. A word 56 cycles or more after the previous one is
always served. Between these bounds, and for a word that meets a running
drain, the outcome depends on exact timing, so the model raises
``ModelError`` instead of guessing. It does the same for a group drained
without the first sample of some stream, since the accumulator then holds an
older group.

The end record's TOA and FREQ fields carry the longest drain and the longest
tone update measured in hardware. The model does not predict them, so the
expected files hold ``000`` in both and the bench does not compare them.

Interpretations
---------------

Where the specification leaves a choice, the model takes the following one.

* ``dt`` is the number of stream-0 words from the first word of the previous
  group to the first word of this group, saturated at 65,535. A 16-bit count
  from the start of the period would saturate after 65,535 sample times, which
  R = 64 and R = 128 periods exceed.
* ``F(r)`` is ``f(r)`` for ``r > 0``, as in TS 36.211, section 10.1.6.1, and
  a self-check compares the whole pattern with the standard's recursion. The
  signal generator uses the same function, so the cases are consistent with
  it.
* A ``smp_group`` that ends the last group of a period before its stream-7
  word with ``m = 319`` makes that group the final one, with a detector pass.
  The stream-0 word that carries the flag has ``s = 0``, as for any other
  group end, so it is not integrated.
* After the last group has ended, further ``smp_group`` flags are ignored
  until the next ``smp_period``. A ``smp_period`` without any commit since
  reset is ignored, and the block stays idle.
* The east output register is not one of the 16 queue entries. With
  ``rpt_ready`` low, one detection waits in the register and fifteen in the
  queue, so the end record counts 16 detections queued.
* Words after the end of a group are not integrated, however long the gap to
  the next ``smp_group``.

Signals
-------

``model/signals.py`` builds a case on a timeline of sample times at 240 ksps.
A preamble has a beam, a starting subcarrier ``c``, an amplitude per sample, a
time of arrival, a frequency offset with a linear drift, and one phase per
antenna. Each group is a tone on the subcarrier that the hopping pattern of
the period's cell gives, continuous over the cyclic prefix and the five
symbols and referenced to the start of the first symbol. The delay shifts the
tone and its window, and the frequency offset turns its phase with absolute
time, so that the gap and the group spacing act on it as on a real UE. White
complex Gaussian noise is added on all eight streams, and the sum is rounded
and clipped to 16-bit I and Q.

The words are sent in stream order 0 to 7 at every sample time, with
``smp_group`` on the stream-0 word that opens a group and ``smp_period`` as
well on the first group of a period. After every 64 repetitions the generator
inserts the 40 ms gap (9,600 sample times) as words without flags.
Configuration words are placed between sample times. A case can send one
sample word after fewer idle cycles than the spacing, which is how overruns
and exact request timing are produced. Every case uses fixed seeds, so
regenerating it gives the same files.

Cases
-----

``python3 model/gen_cases.py`` writes ``tests/cases/NAME/stimulus.txt`` and
``expected.txt`` for every case and checks the intent of each one (for
example that every preamble of the workload is found, or that the
backpressure case ends in a merged record). The loop shifts are ``kp = 1`` and
``ki = 10`` unless stated.

.. list-table::
   :header-rows: 1

   * - case
     - spacing
     - words
     - content
   * - ``workload``
     - 72
     - 43,077
     - format 0, R = 4, six preambles on all four beams, 1 to 12.5 us and -25
       to +30 Hz with drift, noise of 2,000 per component, threshold 20,000
   * - ``format1``
     - 60
     - 12,357
     - format 1, R = 1, five preambles, two of them at 100 us (-60 Hz) and
       150 us (+60 Hz), which give ``p`` of 1,474 and -1,741 (wrapped)
   * - ``nodetect``
     - 60
     - 10,821
     - noise only, threshold 40,000; the end record alone
   * - ``backpressure``
     - 60
     - 21,557
     - two R = 1 periods with one commit, threshold 6,200 (47 and 35
       detections), ``rpt_ready`` low until 2,000 cycles after the last word;
       16 detections and one merged end record (66 dropped, 2 periods)
   * - ``config``
     - 60
     - 27,605
     - see below
   * - ``finalgroup``
     - 60
     - 3,661
     - format 0, R = 1, groups of 112 sample times, the final one ended by
       ``smp_group``, two preambles
   * - ``fullscale``
     - 60
     - 10,821
     - clipped full-scale preambles on beams 0 and 1, a 32,767 preamble on
       beam 2, a normal one on beam 3, threshold 2^24
   * - ``tones``
     - 60
     - 10,821
     - no noise, one full-scale preamble per stream (subcarriers 0, 47, 23,
       24, 12, 35, 11 and 36 at the first group), each on one antenna only
   * - ``reset``
     - 60
     - 10,821
     - an ordinary R = 1 period with four detections
   * - ``offsets``
     - 56
     - 43,077
     - no noise, format 0, R = 32, cell 5, groups of 42 sample times (an
       eighth of 336) with 26 integrated, ``ki = 7`` and eight times the
       offsets, so that the loop sees per group what full groups see at 0,
       30, -30 and 50 Hz (candidates 9, 46, 41 and 34, at 10, 0, 0 and 5 us);
       each must come within 0.5 dB of a coherent sum and 48 units of its
       time of arrival

The ``config`` case starts with a ``smp_period`` before any commit, which is
ignored. A first period (format 0, cell 11) has three groups cut short by
``smp_group`` and a full final group. During it we stage a new cell and an
all-ones threshold and commit them, then stage format 1 and a threshold of
30,000 and commit again, and finally stage new loop shifts without a commit.
Reserved words with indices 5 and 6 are sent before and during the period.
The second period opens on the first stream-0 word after the last sample of
the first period, runs with the second commit and is closed by a
``smp_period`` at ``m = 100`` of its second group. The third period starts
with that word, without a new commit, and completes.

During the third period we stage format 0 with R = 2, ``kp = 3``, ``ki = 0``,
a threshold of 12,000 and cell 77, with the ``CELL`` word last before the
commit. Cell 77 has ``F(1) = 10`` where cell 450 has 9. The fourth period
has seven groups of 112 sample times and a full final group, and two
preambles (beam 3, candidate 20 and beam 0, candidate 33). With ``ki = 0``
the first phase error saturates ``nu``, and both detections report 2,047 or
-2,048. In group 5 the stream-0 word after the stream-7 word with ``m = 0``
comes 6 cycles after it, so it is dropped and the end record carries the
overrun flag. New loop shifts (``kp = 1``, ``ki = 10``) are committed during
the period.

The fifth period opens on the first stream-0 word after the fourth period's
final sample, so during its final drain. Its group 0 is complete, and the
next ``smp_period`` comes 56 cycles after the group's last word, in the cycle
in which the tracker takes the drain request. The sixth period repeats this
with the ``smp_period`` 20 cycles after the last word, while the drain
request still waits for the lanes. Both periods end in closed records. The
seventh period is left open when the case ends.

``python3 model/gen_cases.py --long OUTDIR`` writes a case of 128 repetitions
in format 0, with the gap and one preamble on every beam (``kp = 3``,
``ki = 15``), into a build folder. It holds 1,453,125 words at a spacing of 72
cycles, about 105 million cycles of simulation, and is not committed.

File formats
------------

Both files begin with ``# generated by model/gen_cases.py``. Lines starting
with ``#`` are comments. A stimulus line holds one word:

.. list-table::
   :header-rows: 1

   * - field
     - format
     - meaning
   * - ``IDLE``
     - decimal
     - idle cycles (``smp_valid`` low) before the word
   * - ``TAG``
     - 1 hex digit
     - ``smp_tag``
   * - ``I``, ``Q``
     - 4 hex digits each
     - ``smp_i`` and ``smp_q``, two's complement
   * - ``GROUP``, ``PERIOD``
     - 0 or 1
     - ``smp_group`` and ``smp_period``

The last line is ``END IDLE``, the idle cycles to wait for the last reports
(3,000 in every case). An expected line holds one report in output order:

.. list-table::
   :header-rows: 1

   * - field
     - hex digits
     - meaning
   * - ``LAST``
     - 1
     - ``rpt_last``
   * - ``BEAM``
     - 1
     - ``rpt_beam``
   * - ``TONE``
     - 2
     - ``rpt_tone``
   * - ``TOA``
     - 3
     - ``rpt_toa``, ``000`` for an end record (not compared)
   * - ``FREQ``
     - 3
     - ``rpt_freq``, ``000`` for an end record (not compared)
   * - ``METRIC``
     - 8
     - ``rpt_metric``

A comment line in each expected file states the ``rpt_ready`` pattern that
the file assumes.

Self-checks
-----------

``python3 model/test_model.py`` runs 27 checks and exits non-zero if any of
them fails or crashes. They cover the twiddle and arctangent tables, the
accuracy of ``angle`` (within 0.7 LSB from magnitudes of 2^14, 1.5 LSB from
2^11) and the 28-bit width of its registers, the bounds of ``norm12``, the
Gold sequence against a separate shift-register form, the hop pattern (every
band's 12 candidates on its 12 subcarriers in every group, the 1- and 6-tone
steps), the drain order, the correlator against its scalar definition
including saturation, full-scale coherent sums at R = 1 and R = 128, the
detector's saturation, a clean preamble, clean preambles on 12 cells with
four candidates each against every row of the specification's limits on a
clean preamble (loss, time-of-arrival and frequency error at 0 and 10 us),
short periods of 2 to 8 repetitions at 45 and 75 Hz within 40 units of the
time of arrival, the report queue, the configuration rules, the overrun
rule, stepping B's own checks, and the reproduction of every committed case.
The check of clean preambles fails on the model of commit e8f3a2c (270 of
1,824 runs) and the check of short periods on those of commits 008a248 (58
runs) and e8f3a2c (2 runs).

The table check compares each twiddle with its conjugate, half-turn and
quarter-turn partners. It is run once on a table with one corrupted value and
must fail there, and ``python3 model/test_model.py --corrupt-table`` corrupts
the model's own lane table, after which two checks fail (the tables and the
reproduction of the cases) and the exit status is 1.

The overrun check sends the stream-0 word with ``m = 1`` of a final group 1,
47, 56 and 60 cycles after the previous word. The first two must be dropped,
with the flag set and the accumulator equal to the correlation of the stream
without that sample, and the last two served with the flag clear. At 48 and
55 cycles the model must refuse the word. A dropped stream-7 word with
``m = 319`` must still end the period, and a drop in a period closed early
must reach its closed record.

Studies
-------

``python3 model/study.py NAME`` runs a study on the group-level path of the
model (``run_period``), which uses the same correlator and tracker as the
word-level path but skips the word sequencing. A check confirms that both
paths give the same reports. The studies place the preamble on beam 1,
candidate 17, use noise of 4,000 per component and cell 77, and run the
candidates of that beam only. Loop shifts are ``kp = 3`` and ``ki = 15`` unless
stated. The figures below are from the model of commit 48e7515, with the hop
offsets of TS 36.211, unless a paragraph names another commit.

The ``offset`` and ``limits`` studies sweep cells and candidates instead. They
place one clean preamble on each beam, so that four candidates share a period,
and correlate only the subcarrier that each candidate uses in each group.
Before every sweep they run four periods of both steppings through this path
and through ``run_period`` and stop unless the reports are equal.

Repetitions
~~~~~~~~~~~

``python3 model/study.py repetitions`` runs periods of 1 to 128 repetitions
at a group SNR of +6 dB per antenna (``--snr``), with a time of arrival of
6 us (92 units), a 20 Hz offset and a 10 Hz/s drift, over four trials
(``--trials``). The gain is the rise of the preamble's metric above the mean
noise metric, relative to the input SNR. On the model of commit 291ec57 the
run took 13 s beside a layout run.

.. list-table::
   :header-rows: 1

   * - R
     - ideal (dB)
     - format 0 gain (dB)
     - format 1 gain (dB)
     - format 0 rms error of ``p``
     - format 1 rms error of ``p``
   * - 1
     - 0.0
     - 0.6
     - 0.5
     - 46
     - 89
   * - 8
     - 9.0
     - 8.4
     - 7.6
     - 28
     - 19
   * - 32
     - 15.1
     - 14.7
     - 13.5
     - 15
     - 25
   * - 64
     - 18.1
     - 16.7
     - 17.7
     - 129
     - 11
   * - 128
     - 21.1
     - 19.6
     - 20.8
     - 690
     - 7

The gain keeps rising from R = 64 to R = 128 in both formats, so the prediction
``nu dt`` bridges the 40 ms gap. At small R the loop has learnt only part of
the offset (a mean ``nu`` of 66 against 89 at R = 8 in format 0). Two rows,
format 0 at R = 64 and 128, carry rms errors of 129 and 690 units, because a
single trial of the four ends off the arrival (683 units is one step of the
six-fold ambiguity), and they fall 1.4 and 1.5 dB short of ideal. Those
trials kept their timing on the model of 9aeab19, whose branch rule checked
every repetition end, and the checks at repetitions 8, 16, 32 and 64 do not
return them (design review, case 42). The row of format 1 at R = 32 had such
a trial on that model (518 units) and now ends with 25. Every R has its own
seeds, so the failing trial differs from row to row.

Frequency offset
~~~~~~~~~~~~~~~~

``python3 model/study.py offset --jobs 6`` runs clean preambles (amplitude
2,000, no noise) at R = 32 and compares the metric of each candidate with
that of an ideal coherent sum of the same preamble. It covers every 21st cell
(0 to 483, 24 cells) with all 48 candidates, so 1,152 pairs per point, in both
formats, with loop shifts of 1/10, 2/12 and 3/15, at times of arrival of 0
and 10 us and at offsets from 0 to 90 Hz in steps of 15 Hz. Besides the loss
it prints the largest errors of the reported time of arrival and of ``nu``
(in Hz). On the model of commit 291ec57 the run took 624 s with four worker
processes at low priority beside a layout run. Within the ranges of the
specification's limits its figures are those of the model of 9aeab19; only
the pairs that lose coherence (75 Hz in format 1 with ``kp = 1`` and
``kp = 3``, and 90 Hz) changed.

The first table gives the largest loss over the 1,152 pairs with ``kp = 1``
and ``ki = 10``, and in parentheses the number of pairs that lose more than
1 dB.

.. list-table::
   :header-rows: 1

   * - offset (Hz)
     - format 0, 0 us (dB)
     - format 0, 10 us (dB)
     - format 1, 0 us (dB)
     - format 1, 10 us (dB)
   * - 0
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - 15
     - 0.05
     - 0.05
     - 0.06
     - 0.05
   * - 30
     - 0.10
     - 0.10
     - 0.12
     - 0.11
   * - 45
     - 0.16
     - 0.16
     - 0.20
     - 0.19
   * - 60
     - 0.25
     - 0.27
     - 0.32
     - 0.32
   * - 75
     - 0.37
     - 0.37
     - 16.97 (1,152)
     - 18.65 (1,152)
   * - 90
     - 21.83 (1,152)
     - 19.62 (1,152)
     - 21.53 (1,152)
     - 21.26 (1,152)

No pair loses more than 0.37 dB up to 75 Hz in format 0 or 0.32 dB up to 60 Hz
in format 1, and a time of arrival of 10 us costs at most 0.02 dB more than
one of 0. The mean loss is nearly as large as the largest (0.33 dB at 75 Hz),
since most of it is the offset's own turn within a group. Over these ranges
the reported time of arrival is within 8 units at 0 us and 10.4 units (0.7 us)
at 10 us, and ``nu`` within 5.6 Hz. In format 1 at 75 Hz every pair loses more
than 1 dB and the time of arrival is up to 2,198 units off. There four group
spacings are close to half a turn, and the acquisition at the end of
repetition 1 takes another six-fold step, which the branch rule does not
undo (design review, case 33). At 90 Hz
the repetitions no longer add in either format, and ``nu`` ends at the far
limit of its range (558.8 Hz off).

The other loop shifts give, at a time of arrival of 0:

.. list-table::
   :header-rows: 1

   * - offset (Hz)
     - 2/12, format 0 (dB)
     - 2/12, format 1 (dB)
     - 3/15, format 0 (dB)
     - 3/15, format 1 (dB)
   * - 15
     - 0.04
     - 0.04
     - 0.26
     - 0.27
   * - 30
     - 0.09
     - 0.09
     - 0.62
     - 0.65
   * - 45
     - 0.15
     - 0.18
     - 1.14 (1,152)
     - 1.20 (1,152)
   * - 60
     - 0.26
     - 0.29
     - 1.73 (1,152)
     - 1.81 (1,152)
   * - 75
     - 0.37
     - 0.45
     - 3.68 (1,152)
     - 25.94 (1,152)
   * - 90
     - 20.79 (1,152)
     - 20.30 (1,152)
     - 29.83 (1,152)
     - 23.83 (1,152)

With ``kp = 2`` and ``ki = 12`` every pair stays within 0.46 dB up to 75 Hz
in both formats and at both times of arrival, with the time of arrival within
6.4 units and ``nu`` within 1.4 Hz. The slower loop of ``kp = 3`` and
``ki = 15``, which the other studies use, stays within 0.66 dB only up to
30 Hz. From 45 Hz every pair loses more than 1 dB, and in format 1 at 75 Hz
the time of arrival is lost as well (up to 2,197.6 units). The groups of
repetition 0 are summed without a frequency correction, because ``nu`` is 0
until the first update, so the loop must learn the offset within the first
repetitions. The tracked range of ``nu`` (about 469 Hz) is therefore far
wider than the range of coherent addition.

``python3 model/study.py limits --stepping a --loop KP KI --jobs 7`` repeats
the measurement on all 504 cells (24,192 pairs per point) at 0, 30, 60 and
75 Hz. On the model of commit 291ec57, with seven worker processes at low
priority beside a layout run, the runs took 1,562 s (1/10), 930 s (2/12) and
807 s (3/15), with the same maxima and worst pairs as on the model of
9aeab19, and the specification (Limits on a clean preamble) gives them,
rounded up. The whole sweep finds worse pairs than the grid above. With ``kp = 1``
and ``ki = 10`` the largest loss is 0.402 dB (format 0, 75 Hz, 10 us) and
the largest time-of-arrival error 13.6 units (format 0, 10 us). With
``kp = 2`` and ``ki = 12`` they are 0.501 dB and 30.4 units (format 1,
75 Hz, 10 us, against 5.6 units on the grid). Format 1 with ``kp = 1`` fails on
every pair at 75 Hz here too, and with ``kp = 3`` and ``ki = 15`` every pair
of both formats loses more than 1 dB at 60 Hz. Stepping B's figures come from
``python3 model/study.py limits --jobs 3`` on the model of commit 75313ee,
whose stepping B is that of commit 449ea7d (3,955 s with three worker
processes for both steppings). It keeps every pair of both formats within
0.91 dB up to 150 Hz, of which 0.28 dB is the half weight of its first two
repetitions, and ``p`` within 3.6 units.

Full scale
~~~~~~~~~~

``python3 model/study.py fullscale`` (1 s beside a layout run) drives both
antennas of one beam with a clipped full-scale preamble (rails at +32,767 and
-32,768) and no noise. In both formats the largest group value is 5,902,897 at
R = 1 and 6,252,510 at R = 128, and the largest coherent sum 2,950,008 and
3,068,222, against the limit of 4,194,304 (``2^22``). No saturation acts and
nothing wraps, and the metric at R = 128 (298,393,691) is within 0.2 % of the
one at R = 1 (298,933,727). The correlator check gives a largest group value
of 6,670,418 (``2^22.7``) over every subcarrier, so the 24-bit saturation of
the accumulators is never reached from a 16-bit input.

Lowest SNR
~~~~~~~~~~

``python3 model/study.py lowsnr`` (``--format 1`` for format 1) runs R = 128
with the gap at a group SNR of -5 dB per antenna, mostly with a time of
arrival of 22 us, over 20 trials a row. On the model of commit 291ec57 the
two formats took 216 and 234 s beside a layout run. Ideal coherent addition
gives 21.1 dB. "Top" counts the trials in which the preamble's metric is the
largest of its beam.

.. list-table::
   :header-rows: 1

   * - setting
     - format 0 gain (dB)
     - format 0 top
     - format 1 gain (dB)
     - format 1 top
   * - -5 dB, 22 us, 20 Hz with 10 Hz/s drift
     - 13.5
     - 9/20
     - 9.6
     - 9/20
   * - -5 dB, 22 us, 0 Hz
     - 16.0
     - 11/20
     - 12.7
     - 10/20
   * - -5 dB, 0 us, 0 Hz
     - 14.1
     - 8/20
     - 13.2
     - 8/20
   * - +10 dB, 22 us, 20 Hz (control)
     - 20.9
     - 20/20
     - 20.8
     - 20/20

At -5 dB the rms error of the reported time of arrival lies between 665 and
1,225 units at every repetition end up to R = 128, also with the preamble at
0 us. That is the spread of a wrong estimate (683 units is one step of the
six-fold ambiguity). The branch rule's checks at repetitions 8 to 64 do not
lower it at this SNR. At +10 dB the error falls from 27 and 38 units after
repetition 0 to 7 and 6 at the end, as the timing loop refines the
acquisition. Other loop shifts do not reach coherent gain either. At -5 dB
and 20 Hz, ``kp``/``ki`` of 1/10, 2/12, 2/14 and 4/15 give 3.6, 9.5, 12.8
and 11.6 dB in format 0 and 4.2, 10.3, 13.5 and 2.7 dB in format 1 (10 trials
each). Twenty trials a row leave these gains a few decibels apart from one
model to the next, because single periods that keep their timing weigh
heavily in the mean metric. The paired study below compares trackers on
many more trials.

Three variants of the tracker, which are not the specified design, locate the
loss. Each overwrites ``tau`` after every group, which also stops the timing
loop. ``tau`` counts steps of 4 units of ``p``, so its true value at 22 us is
85. With ``tau`` held at 0 and a time of arrival of 0, the gain at -5 dB and
20 Hz is 19.7 dB (format 0) and 19.5 dB (format 1), so the phase and
frequency loop works at this SNR. With ``tau`` held at 85 at 22 us, the gain
is 20.0 and 19.8 dB. With ``tau`` held at 0 at 22 us, it falls to 4.6 and
5.2 dB, so the timing rotation is needed.

At -5 dB the specified design does not reach coherent gain. The acquisition
reads the sums of one and two repetitions, whose hop differences are mostly
noise at this SNR, so ``tau`` starts far from the arrival. The timing loop
corrects only small errors of the acquisition (specification, Loop update),
and the estimates at the branch rule's checks are still mostly noise, so
many repetitions are turned by a wrong ``theta`` and add at wrong phases. The
estimate needs a source that gains from repetitions without depending on
``tau``, such as the hop-pair products that stepping B sums over the
repetitions.

Operating range
~~~~~~~~~~~~~~~

``python3 model/study.py range --trials 400 --jobs 7`` sweeps the group SNR
per antenna from -5 to +10 dB in 1 dB steps at R = 128 with the gap, a time
of arrival of 22 us, a 20 Hz offset and a 10 Hz/s drift, for both formats,
and adds a half step below each threshold. It runs the frozen tracker of
commit 0636bc3, which took ``tau`` from the sums at every repetition end and
had no timing loop, on the same seeds. The loss is the ideal 21.1 dB minus
the gain taken from the mean metric over the trials. A threshold is the
lowest SNR of the sweep from which every higher point is within the bound.
Every SNR point uses the same noise and phases, so the points are not
independent. For each point the study also counts the periods that end
300 units or more off with each tracker, and those that fail with one
tracker only, and marks a point where the second count of the specified
tracker exceeds the frozen tracker's by more than twice the square root of
their sum.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - format 0 loss (dB)
     - format 0 frozen (dB)
     - format 1 loss (dB)
     - format 1 frozen (dB)
   * - -5
     - 7.83
     - 9.22
     - 8.17
     - 10.67
   * - -4
     - 6.44
     - 8.18
     - 6.57
     - 7.59
   * - -3
     - 5.45
     - 6.11
     - 5.30
     - 6.34
   * - -2
     - 4.11
     - 4.93
     - 4.10
     - 5.28
   * - -1
     - 3.09
     - 3.89
     - 3.35
     - 4.14
   * - -0.5
     - 2.75
     - 3.21
     - 2.92
     - 3.80
   * - 0
     - 2.12
     - 3.04
     - 2.62
     - 3.48
   * - +1
     - 1.53
     - 2.24
     - 1.93
     - 2.77
   * - +2
     - 1.21
     - 1.79
     - 1.31
     - 2.03
   * - +2.5
     - 1.06
     - 1.54
     - not run
     - not run
   * - +3
     - 0.89
     - 1.27
     - 1.06
     - 1.45
   * - +3.5
     - not run
     - not run
     - 0.88
     - 1.19
   * - +4
     - 0.71
     - 0.97
     - 0.77
     - 1.07
   * - +5
     - 0.48
     - 0.67
     - 0.59
     - 0.81
   * - +6
     - 0.38
     - 0.55
     - 0.44
     - 0.64
   * - +7
     - 0.30
     - 0.43
     - 0.30
     - 0.45
   * - +8
     - 0.26
     - 0.37
     - 0.27
     - 0.39
   * - +9
     - 0.21
     - 0.32
     - 0.23
     - 0.33
   * - +10
     - 0.21
     - 0.28
     - 0.21
     - 0.28

The thresholds, with in parentheses the 10th and 90th percentiles over 1,000
bootstrap resamples of the trials, are:

.. list-table::
   :header-rows: 1

   * - format
     - within 1 dB
     - within 3 dB
     - frozen, within 1 dB
     - frozen, within 3 dB
   * - 0
     - +3.0 dB (+2.5 to +4.0)
     - -0.5 dB (-1.0 to -0.5)
     - +4.0 dB
     - +1.0 dB
   * - 1
     - +3.5 dB (+3.0 to +3.5)
     - -0.5 dB (-0.5 to 0.0)
     - +5.0 dB
     - +1.0 dB

Release 1.0 loses less than the frozen tracker at every point. The sign test
passes at every point but -0.5 dB in format 0, where 81 periods fail with
the specified tracker only against 51, and the specification (Operating
range at R = 128) gives the failure counts from 0 dB up. The rms error of
the reported time of arrival is above the frozen tracker's at several
points, among them -5, -0.5, +2 to +3, +6 and +7 dB in format 0 (126
against 79 units at +7 dB) and -4 to -1, 0 and +3 to +6 dB in format 1 (157
against 120 units at +6 dB), where a few periods that end a step or more
off weigh heavily. From +8 dB it is at most 61 units in format 0, and from
+7 dB at most 68 units in format 1. On the model of commit 291ec57 the run
took 7,253 s with five worker processes beside a layout run.

With the rule at every repetition end from repetition 8 (model of 9aeab19),
``python3 model/study.py range --points 8 --format 1 --trials 2000`` (1,978 s
with two worker processes) gave 3 periods failing with the specified tracker
only and 4 with the frozen tracker only, and a loss of 0.25 dB against
0.38 dB. With the rule taken from repetition 2 the same run gave 8 against
1, which is why the first check waits for repetition 8 (design review, case
36). That run was not repeated on the model of 291ec57.

Branch rule at low SNR
~~~~~~~~~~~~~~~~~~~~~~

``python3 model/study.py branch --jobs 7`` (``make model-branch``) runs the
trials of the operating-range study from -8 to -3 dB in both formats, 2,000
at -5 dB and 900 at the other points, once with release 1.0's tracker and
once with the same tracker without the branch rule, which is the tracker of
commit b8afedc. Both see the same noise and phases. For each point it forms
the loss difference and its 95% interval from 1,000 paired bootstrap
resamples of the trials, and it fails where the interval lies wholly above
0 dB, since the rule must not cost coherent gain where its estimates are
mostly noise. ``--tracker every`` runs the rule of commit 9aeab19 instead,
which checked every repetition end from repetition 8 on, and
``make model-branch-selftest`` runs that rule at -5 dB in format 0 and
passes only when the check fails. On the model of commit 291ec57 the check
took 5,378 s with six worker processes beside a layout run and failed:

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - format 0, difference (95% interval)
     - format 1, difference (95% interval)
   * - -8
     - +0.96 dB (+0.14 to +1.73)
     - +0.73 dB (-0.12 to +1.55)
   * - -7
     - +0.99 dB (+0.27 to +1.66)
     - +0.71 dB (-0.04 to +1.37)
   * - -6
     - +0.63 dB (+0.11 to +1.15)
     - +0.47 dB (-0.09 to +1.01)
   * - -5
     - +0.12 dB (-0.19 to +0.43)
     - +0.32 dB (-0.01 to +0.63)
   * - -4
     - +0.20 dB (-0.14 to +0.56)
     - -0.01 dB (-0.40 to +0.35)
   * - -3
     - +0.04 dB (-0.23 to +0.33)
     - -0.17 dB (-0.47 to +0.10)

From -5 to -3 dB, and in format 1 from -8 dB, the interval reaches 0 dB.
From -8 to -6 dB in format 0 the rule still costs up to 1 dB, because the
check at repetition 8 moves the timing of periods that had kept it (design
review, case 41). At every point fewer periods end 300 units or more off
with the rule (format 0 at -5 dB: 1,245 against 1,390 of 2,000). The rule of
9aeab19 gives +0.39 dB (+0.05 to +0.71) at -5 dB in format 0, so
``make model-branch-selftest`` passes (685 s).

Stepping B
~~~~~~~~~~

``python3 model/study.py stepping-b --jobs 7`` runs release 1.0, stepping B
and stepping B with its timing held at the true value on the same 50 trials a
point, from -10 to +10 dB with the setting of the operating range above. On
the model of commit 291ec57, whose stepping B is that of commit 449ea7d, it
took 1,950 s with six worker processes beside a layout run. The
specification (Operating range of stepping B) gives its table.

In both formats stepping B is within 3 dB of the gain with true timing from
-5 dB (1.5 dB short in format 0, 1.4 dB in format 1) and within 1 dB from
-3 dB. At -5 dB its median time-of-arrival error is 12 and 16 units, against
488 and 518 units for release 1.0. Stepping B is at or above release 1.0 at
every point from -10 to +8 dB in format 0 and from -10 to +6 dB in format 1.
At +9 and +10 dB in format 0 and at +7, +8 and +10 dB in format 1 it is below
release 1.0, by less than 0.05 dB. There release 1.0 comes within 0.2 dB of
ideal, and stepping B pays for the half weight of its first eight
repetitions.
