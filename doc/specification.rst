Kranji-NPD specification
========================

Kranji-NPD is the NPRACH detector of the NB-IoT regenerative payload. It
correlates eight time-multiplexed I/Q streams (four beams, two antennas each)
against the 48 NPRACH subcarriers, tracks the phase and frequency of every
candidate preamble across repetitions so that the repetitions add coherently,
and after the last repetition of a period reports detections with their time of
arrival on the east port. It is one synchronous block on one clock
(``core_clk``, 138.24 MHz), implemented flat on IHP SG13G2 with nine kit SRAMs.

The ports, configuration words and report fields are given in the interface
description (``interface.rst``). This document gives the function bit by bit,
the schedule and the budgets. The reference model in ``model/`` follows it
exactly, and where the two disagree this document is right.

Notation
--------

* All values are two's complement integers. ``x >> n`` is an arithmetic shift
  right, which rounds towards minus infinity.
* ``satN(x)`` clamps ``x`` to the range of an N-bit signed number.
* ``wrap12(x)`` is ``x`` modulo 4096, mapped to -2048 to 2047.
* ``bitlen(x)`` is the number of bits of a non-negative integer (``bitlen(0)``
  is 0).
* An angle of 12 bits is in units of 1/4096 of a turn.
* ``round(x)`` for a real number is ``floor(x + 0.5)``.

Signal structure
----------------

Each stream is sampled at 240 ksps, so a word arrives every 72 cycles when all
eight streams are sent in turn. An NPRACH symbol is 64 samples (3.75 kHz
subcarrier spacing), and a symbol group is a cyclic prefix followed by five
symbols.

.. list-table::
   :header-rows: 1

   * - format
     - cyclic prefix
     - group length
     - group duration
   * - 0
     - 16 samples
     - 336 samples
     - 1.4 ms
   * - 1
     - 64 samples
     - 384 samples
     - 1.6 ms

Subcarrier ``k`` (0 to 47) lies at ``(k - 23.5) x 3.75 kHz``, which is
``(2k - 47)/128`` cycles per sample. A repetition is four groups, at hop
positions 0 to 3, and a period holds ``R = 2^L`` repetitions (``L`` from 0 to
7). The candidate ``c`` (0 to 47) of a beam is the preamble whose first group
sits on subcarrier ``c``. There are 48 candidates in each of four beams, 192
in all, each with one phase and frequency loop that combines both antennas.

The channelizer marks the stream-0 word that opens each group with
``smp_group`` and the one that opens a period with ``smp_period``. It sends
words continuously, also in the 40 ms gap that the standard inserts after
every 64 repetitions. Samples outside a group are counted as time but are not
integrated, so the gap needs no special handling.

Period and group sequencing
---------------------------

The ingest keeps the sample index ``s`` of the running group. ``s`` is 0 at the
stream-0 word that carries ``smp_group`` (or ``smp_period``) and advances by one
on every later stream-0 word. Words of streams 1 to 7 use the current ``s``.
Words are sent in stream order 0 to 7 at every sample time.

A word with ``cp <= s < cp + 320`` is integrated with ``m = s - cp`` (0 to 319),
where ``cp`` is the cyclic prefix of the period's format. Other words are not
integrated. The group ends when the stream-7 word with ``m = 319`` has been
accepted. A ``smp_group`` that arrives before that also ends the group, which
is then drained with the samples that it holds. If that group is the last of
the period, the period is complete and gets its detector pass, and further
``smp_group`` flags are ignored until the next ``smp_period``. A group that
ends before every stream has taken its first sample is drained from whatever
the accumulators hold, so its values, and the reports of that period, are
undefined, while the sequencing goes on unchanged.

Groups are numbered ``i = 0`` to ``4R - 1`` within the period, with repetition
``r = i / 4`` and hop position ``h = i mod 4``. After the last group of the
period has been drained, the block waits for the next ``smp_period``.

The ingest counts accepted stream-0 words between group starts. ``dt`` of
group ``i`` is the number of stream-0 words from the first word of group
``i - 1`` to the first word of group ``i``, saturated at 65535. ``dt`` of group
0 is 0. A count from the period start would saturate within a period of 64
repetitions, so only the difference is kept.

Hopping
~~~~~~~

Hopping follows 3GPP TS 36.211, section 10.1.6.1. Within the candidate's
12-subcarrier band (``band = c / 12``), the relative subcarrier of the first
group is ``n0 = c mod 12``. The first group of repetition ``r > 0`` sits at
``(n0 + f(r)) mod 12``, because ``f`` is already cumulative, so one offset per
repetition, ``F(r)``, shared by every candidate, gives the whole pattern:

* ``F(0) = 0`` and ``F(r) = f(r)`` for ``r > 0``.
* ``f(-1) = 0`` and ``f(t) = (f(t - 1) + (sum(j = 0..8) c(10t + 1 + j) 2^j) mod 11 + 1) mod 12``.
* ``c(n)`` is the Gold sequence of TS 36.211, section 7.2, with
  ``c_init`` equal to the configured cell identity: ``x1(0) = 1``,
  ``x1(1..30) = 0``, ``x2(n) = bit n of c_init``,
  ``x1(n + 31) = x1(n + 3) xor x1(n)``,
  ``x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)`` and
  ``c(n) = x1(n + 1600) xor x2(n + 1600)``.

With ``base = (n0 + F(r)) mod 12``, the relative subcarrier at hop position
``h`` is:

.. list-table::
   :header-rows: 1

   * - ``h``
     - relative subcarrier
     - hop from the previous group
   * - 0
     - ``base``
     - to ``n0 + f(r)`` modulo 12 (``r > 0``)
   * - 1
     - ``base xor 1``
     - one tone, up from an even subcarrier, down from an odd one
   * - 2
     - ``((base xor 1) + 6) mod 12``
     - six tones
   * - 3
     - ``(base + 6) mod 12``
     - one tone

The subcarrier is ``k = 12 band + relative subcarrier``. ``k0(h)`` is the
subcarrier of hop position ``h`` in repetition 0 (``F = 0``). The ingest
computes ``f`` for each repetition and hands ``F(r)`` to the tracker with each
group. ``f(0)`` is computed, since ``f(1)`` depends on it, but no group uses
it.

Tone correlator
---------------

Lane ``L`` (0 or 1) serves subcarriers ``24L`` to ``24L + 23`` and owns
``acc_ramL``. For each integrated word of stream ``q`` and every subcarrier
``k`` of the lane:

* ``n = ((2k - 47) m) mod 128``
* ``C = round(2047 cos(2 pi n / 128))``, ``S = round(2047 sin(2 pi n / 128))``
* ``re = x_i C + x_q S`` and ``im = x_q C - x_i S``, where ``x_i`` and ``x_q``
  are the word's ``smp_i`` and ``smp_q``.
* ``u = (re + 2048) >> 12`` and ``v = (im + 2048) >> 12``
* at ``m = 0`` the accumulator word is set to ``(u, v)``, otherwise to
  ``(sat24(I + u), sat24(Q + v))``.

The accumulator address is ``32 q + (k mod 24)``. Because the first sample of
a group overwrites the word, the accumulators are never cleared. The group
value ``Y(q, k)`` is the accumulator word after the group's last sample.

A full-scale input gives at most 6,670,418 (about ``2^22.7``) at the end of a
group, so the saturation acts only as a guard. An input of normal level leaves several
bits of headroom.

Tracker
-------

The tracker drains a group once its last word has passed the lanes. It
visits the 192 candidates in the order ``n = 0`` to 191 with
``b = n / 48``, ``j = n mod 3``, ``c = 16 j + ((n / 3) mod 16)``, so that
consecutive candidates use different coherent banks. The computation for
candidate ``(b, c)`` in group ``(r, h)`` follows.

Group values
~~~~~~~~~~~~

The tracker reads ``Y(2b, k)`` and ``Y(2b + 1, k)`` (antenna ``a = 0`` and 1)
from the accumulator of lane ``k / 24``, the loop state word ``{phi, nu, tau}``
from ``state_ram`` and the coherent sums ``S(a, h)`` of both antennas.
In group 0 of a period the state is taken as zero, whatever the memory holds.

Phase prediction and de-rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``phi_pred = (4 phi + ((nu dt + 128) >> 8)) mod 4096``
* ``theta = -(k - k0(h)) tau 4`` turns the candidate's timing estimate into
  the phase between its current subcarrier and the one that hop position ``h``
  had in repetition 0.
* ``psi = (phi_pred + theta) mod 4096`` and ``a10 = ((psi + 2) >> 2) mod 1024``
* ``C = round(2047 cos(2 pi a10 / 1024))``, ``S = round(2047 sin(2 pi a10 / 1024))``
* ``Z.re = sat24((Y.re C + Y.im S + 1024) >> 11)`` and
  ``Z.im = sat24((Y.im C - Y.re S + 1024) >> 11)`` for each antenna.

Phase error
~~~~~~~~~~~

For ``r >= 1`` the de-rotated values are compared with the running sums of
their hop position (before this group's update):

* ``Zn = norm12(Z(0), Z(1))`` and ``Sn = norm12(S(0, h), S(1, h))``, where
  ``norm12`` shifts all four components of its arguments right by
  ``max(0, bitlen(M) - 11)``, ``M`` being the largest magnitude among them, so
  that each result fits 12 bits.
* ``P = sum over a of Zn(a) conj(Sn(a))``, that is
  ``P.re = sum(Zn.re Sn.re + Zn.im Sn.im)`` and
  ``P.im = sum(Zn.im Sn.re - Zn.re Sn.im)``.
* ``e = angle(P)``.

In repetition 0, ``e = 0``.

Loop update
~~~~~~~~~~~

For ``r >= 1``:

* ``phi1 = (phi_pred + (e >> kp)) mod 4096``
* ``nu' = sat12(nu + ((256 e) >> ki))``
* ``g = ((11 - 2 (k mod 12)) e + 2^(s-1)) >> s`` with ``s = max(10, 12 - kp)``
* ``tau' = wrap10(tau + clamp(g, -1, 1))``

In repetition 0, ``phi1 = phi_pred``, ``nu' = nu`` and ``tau' = tau``. At the
end of a repetition the acquisition below can set ``tau'`` instead. The phase
is kept to 10 bits, ``phi' = ((phi1 + 2) >> 2) mod 1024``. ``kp`` and ``ki`` are the configured shifts. ``nu`` is in units of
``2^-20`` turns per sample (0.2289 Hz), so its range is about +-469 Hz.
``wrap10`` keeps the low 10 bits as a signed value.

The ``tau`` update is a timing loop. With ``tau`` off by ``d`` units of
``p``, the value of a group on subcarrier ``k`` keeps a phase of about
``(k - m) d`` against the sum of its hop position, ``m`` being the mean
subcarrier that the sum has seen, so the phase error correlates with the
subcarrier's place in its band. ``11 - 2 (k mod 12)`` is that place
counted from the band centre, with the sign that moves ``tau`` toward the
arrival. The sums themselves cannot correct ``tau`` for long, because hopping
adds each hop position at subcarriers on both sides of its repetition-0
subcarrier, so after a few repetitions their differences only repeat ``tau``.
A phase loop with ``kp = 1`` carries half of each timing residual into the
next group, so the timing loop needs a larger error then (``s = 11``), and
``s = 12`` with ``kp = 0``. ``tau`` moves by at most one step a group,
because while a slow phase loop pulls in a large offset the phase errors
stay near a quarter turn for many repetitions and larger steps would walk
``tau`` away from the arrival. The loop therefore corrects only small
errors of the acquisition. It returns from about 40 units (2.6 us) with
``kp = 1`` and from about 80 units with ``kp = 2``. A six-fold step
(683 units) is left only by a later estimate (Timing acquisition).

Coherent sums
~~~~~~~~~~~~~

``V = (Z + 2^L) >> (L + 1)`` for each component. In repetition 0
``S'(a, h) = V``, later ``S'(a, h) = sat24(S(a, h) + V)``. A sum of ``R``
values of at most ``2^23`` each is at most ``2^22``, so the saturation acts
only on out-of-range input.

Timing acquisition
~~~~~~~~~~~~~~~~~~

At the end of every repetition (``h = 3``) the tracker forms a timing
estimate ``p`` from the sums of all four hop positions, after this group's
update (``S'(a, 3)`` for hop 3, the stored sums for hops 0 to 2):

* All 16 components pass through one ``norm12``, giving ``N(a, h)``.
* ``d01 = +1`` if ``k0(1) > k0(0)``, ``d12 = +1`` if ``k0(2) > k0(1)``,
  ``d23 = +1`` if ``k0(3) > k0(2)``, else -1.
* ``Q(x, y, d) = x conj(y)`` for ``d = +1`` and ``y conj(x)`` for ``d = -1``.
* ``U = sum over a of Q(N(a,1), N(a,0), d01)``,
  ``D1 = U + sum over a of Q(N(a,3), N(a,2), d23)`` and
  ``D6 = sum over a of Q(N(a,2), N(a,1), d12)``.
* ``p1 = wrap12(-angle(D1))`` is the coarse phase per subcarrier step.
* ``c = wrap12(angle(U) - angle(D1))``, and ``r = c`` if ``d12 = d01``, else
  ``r = wrap12(-c)``.
* ``q = -angle(D6) mod 4096``. For ``t = 0`` to 5,
  ``p(t) = floor((q + 4096 t) / 6)``. The candidate whose ``wrap12(p(t) - p1)``
  has the smallest magnitude is taken (the lowest ``t`` on a tie), and
  ``p = wrap12(p(t) + floor((r + 3) / 6))``.
* In repetitions 0 and 1, ``tau' = wrap10((p + 2) >> 2)``.
* In repetitions 8, 16, 32 and 64, ``tau' = wrap10((p + 2) >> 2)`` only
  where ``|wrap12(p - 4 tau_l)| > 341``, ``tau_l`` being the loop's ``tau'``
  of this group (Loop update), and ``tau' = tau_l`` otherwise.
* In every other repetition, ``tau' = tau_l``.

``p`` is the phase that the time of arrival turns on one subcarrier step, in
1/4096 of a turn, so one unit is 65.1 ns and the range is +-133 us. ``tau``
keeps it in steps of 4 units (260 ns) over the whole turn.

Repetition 0 is summed with ``nu = 0``, so each difference also holds the
phase ``F`` that the frequency offset turns over one group spacing, ``+F`` on
a rising hop and ``-F`` on a falling one. Hops 0 to 1 and 2 to 3 always go
opposite ways, so ``D1`` holds no frequency term and ``U`` leads it by
``d01 F``, exactly so while both halves have the same magnitude and ``|F|``
is below a quarter turn. In repetition 0 the sums are single groups, so the
halves match on a clean preamble. ``r`` is the term that ``D6`` holds. Its
sixth is added after the six-fold choice, so that its noise cannot change
that choice. The second estimate, from two repetitions, halves the noise of
the first at low SNR. At low and moderate SNR the acquisition sometimes
takes a wrong six-fold branch, from which a loop of single steps cannot
return. At four later repetition ends the estimate is therefore taken where
it lies more than half a step (341 of 683 units) from the loop's value, and
within that distance the loop's finer value is kept. The first check waits
for repetition 8 because, while the loop still pulls in the offset, the
sums hold groups of both branches and the estimate is often a branch off
itself (design review, cases 36 and 37). Each later check comes after the
repetition count has doubled, so its sums hold at least as many repetitions
again as at the check before. Other ends are not checked. Once ``tau`` is on
a wrong branch the sums no longer add coherently, and at -3 dB and below an
estimate that lies far from ``tau`` is mostly noise, whichever branch
``tau`` is on. Every jump of ``tau`` rotates the repetitions that follow
against the sums, so checking every end let noise move ``tau`` from branch
to branch and cost coherent gain (design review, case 41).

The state word written back is ``{phi', nu', tau'}``.

Angle
~~~~~

``angle(x, y)`` is a vectoring CORDIC with 14 iterations on exact integers:

* ``(0, 0)`` gives 0.
* If ``x < 0``, ``(x, y)`` becomes ``(-x, -y)`` and ``z = 32768``, else
  ``z = 0``.
* For ``i = 0`` to 13: if ``y >= 0``, ``(x, y, z)`` becomes
  ``(x + (y >> i), y - (x >> i), z + A(i))``, otherwise
  ``(x - (y >> i), y + (x >> i), z - A(i))``.
* The result is ``wrap12((z + 8) >> 4)``.

``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1`` are
``round(atan(2^-i) 65536 / (2 pi))``. Inputs reach 27 bits, so 28-bit
registers hold every step exactly.

Detector
--------

In the last group of a complete period the tracker hands the detector, for
each candidate in drain order, the top 16 bits of its eight final sums
(``S' >> 8``), ``wrap12(4 tau')`` and ``nu'``. The detector computes

* ``E = sum over the eight sums of (re^2 + im^2)`` and
  ``metric = min(E >> 2, 2^32 - 1)``,

and queues a detection report when ``metric`` is greater than the period's
threshold (unsigned). The report carries the beam, ``c``, ``wrap12(4 tau')`` as
the time of arrival, ``nu'`` as the frequency and ``metric``. After the last candidate the
detector queues the end record. A period that was closed early gets its end
record without a detector pass.

Report queue
------------

The queue has 16 entries in front of the east output register, which holds
one more report. A detection is
queued while fewer than 15 entries are in use and is otherwise dropped and
counted, so one entry is always free for an end record. An end record is
queued when an entry is free. If the queue is full, its newest entry is
always an end record still waiting, and the new end record is merged into it:
counts add (saturating), flags are ORed and the cycle figures take the larger.
Every period is thus accounted for in exactly one end record, which the
period count of the record makes visible.

Reports leave at one a cycle while ``rpt_ready`` is high. Their order is the
drain order, then the end record.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - address
     - word
   * - ``acc_ram0``, ``acc_ram1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``{stream[2:0], k mod 24 [4:0]}``, 192 words used
     - ``{I[23:0], Q[23:0]}``
   * - ``state_ram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``{beam[1:0], c[5:0]}``, 192 words used
     - ``{phi[9:0], nu[11:0], tau[9:0]}``
   * - ``coh_ram0`` to ``coh_ram5``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - bank ``3a + c / 16``, address ``{h[1:0], beam[1:0], (c mod 16)[3:0]}``
     - ``{I[23:0], Q[23:0]}``

Each memory sits behind a wrapper that registers its request, ties the BIST
inputs low, ``A_DLY`` high and ``A_BM`` to all ones, holds ``A_MEN`` low while
``scan_en`` is high, and captures the read data in an output register with no
logic between. A request presented in cycle 0 is registered at the end of
cycle 0, reaches the macro at the end of cycle 1, and its data is in the
output register from cycle 3. The wrapper's clock gate must be enabled in
cycles 0 to 2 of every request. SRAM contents are never reset.

Schedule
--------

Lanes
~~~~~

An integrated word starts both lanes at once. Each lane reads one accumulator
word every even cycle and writes one every odd cycle, so a word's 48 tone
updates take 48 cycles plus the pipeline. The lanes take the next word at the
latest 56 cycles after the previous one, and the longest tone update is at
most 56 cycles. The words of one sample time are nominally 72 cycles apart,
which leaves at least 16 idle cycles. Any spacing of 56 cycles or more is
served. A word to be integrated
that arrives while the lanes still work on the previous one, or while a drain
is running, is dropped and sets the overrun flag of the period's end record.

Drain
~~~~~

The drain starts once the lanes are idle after the group's last word. It
issues one candidate every four cycles. Each memory has fixed slots in the
four-cycle frame of candidate ``n``, so that reads and writes never meet on a
port:

.. list-table::
   :header-rows: 1

   * - memory
     - slot 0
     - slot 1
     - slot 2
     - slot 3
   * - accumulator of the candidate's lane
     - read antenna 0
     - read antenna 1
     -
     -
   * - ``state_ram``
     - read candidate ``n``
     -
     - write back a candidate issued earlier
     -
   * - banks ``j`` and ``3 + j`` (``j = n mod 3``)
     - read hop ``h``
     - read another hop (``h = 3`` only)
     - write back a candidate issued earlier (same bank)
     - read another hop (``h = 3`` only)

The extra reads of a repetition end fetch hop 0 in slot 1 and hop 1 in slot 3
of frame ``n``, and hop 2 in slot 1 of frame ``n + 1``, in which the banks of
candidate ``n`` are otherwise idle. In the final group the four sums of the
candidate are read once more, in slots 0 to 3 of frame ``n + 11``, for the
detector, so that they need not be carried through the pipeline. Every
candidate's coherent sums are written back 6 frames after its issue and its
state word 12 frames after, in slot 2. 192 candidates issue in 768 cycles, and the pipeline
must not exceed 128 cycles, so a drain takes at most 896 cycles. The next
group's cyclic prefix (at least 16 sample times, 9,216 cycles) leaves the
accumulators untouched until the drain has read them.

Detector and reports
~~~~~~~~~~~~~~~~~~~~

In the final group the detector takes one candidate every four cycles from
the tracker and computes the 16 squares of its eight sums with four squarers
in four cycles. Its pipeline is
at most 64 cycles. The report queue and east register add at most 8.

Latency budget
~~~~~~~~~~~~~~

From the final word of the final group to the transfer of the period's end
record, with ``rpt_ready`` high:

.. list-table::
   :header-rows: 1

   * - step
     - cycles (at most)
   * - lane flush
     - 60
   * - drain
     - 896
   * - detector pipeline
     - 64
   * - queue and east register
     - 8
   * - total (limit 1,800)
     - 1,028

The detections leave while the drain is still running, so the end record is
last. The bench measures the total as ``report_latency_cycles``. The end record
also carries the longest drain and the longest tone update of its period,
measured in hardware, from which the bench takes ``drain_cycles`` and
``tone_update_cycles``.

The same budget bounds the end record of a period closed early, counted from
the word that closes it, and a final group ended by ``smp_group`` counts from
the word that carries the flag.

Timing estimate and gap
-----------------------

Between two groups of a candidate the loop phase advances by
``nu dt``, where ``dt`` counts every sample time, also those in the gap. A
residual offset of 10 Hz turns 144 degrees over the 40 ms gap, which the
prediction removes once the loop has learnt ``nu``.

A time of arrival ``T`` turns a subcarrier step by ``2 pi 3750 T``, so 10 us is
13.5 degrees per step and up to 148 degrees across the 11 steps within a band.
Hopping moves a hop position by up to 11 steps between repetitions, so the sums
add coherently only once ``theta`` removes this phase. The 6-tone difference
resolves ``p`` six times more finely than the 1-tone one, and the 1-tone one
removes the six-fold ambiguity, which holds while the 1-tone error stays below
30 degrees (about 22 us).

Limits on a clean preamble
~~~~~~~~~~~~~~~~~~~~~~~~~~

A preamble without noise at R = 32 must come out within these limits on every
cell and every candidate. The loss is taken against an ideal coherent sum of
the same preamble, the time-of-arrival error is that of the reported time of
arrival, and the frequency error is that of the reported ``nu'`` against the
offset sent. The limits hold at times of arrival of 0 and 10 us and at the
listed offsets (of 0, 30, 60 and 75 Hz for release 1.0, and 0, 50, 100 and
150 Hz for stepping B). They are the largest figures of ``python3
model/study.py limits`` over all 504 cells and 48 candidates, rounded up.

.. list-table::
   :header-rows: 1

   * - design
     - loop shifts ``kp``/``ki``
     - format
     - offsets
     - loss at most
     - time-of-arrival error at most
     - frequency error at most
   * - release 1.0
     - 1/10
     - 0
     - 0 to 75 Hz
     - 0.5 dB
     - 14 units (0.9 us)
     - 7 Hz
   * - release 1.0
     - 1/10
     - 1
     - 0 to 60 Hz
     - 0.4 dB
     - 12 units (0.8 us)
     - 7 Hz
   * - release 1.0
     - 2/12
     - 0
     - 0 to 75 Hz
     - 0.5 dB
     - 7 units (0.5 us)
     - 2 Hz
   * - release 1.0
     - 2/12
     - 1
     - 0 to 75 Hz
     - 0.6 dB
     - 31 units (2.0 us)
     - 3 Hz
   * - release 1.0
     - 3/15
     - 0
     - 0 to 30 Hz
     - 0.7 dB
     - 55 units (3.6 us)
     - 3 Hz
   * - release 1.0
     - 3/15
     - 1
     - 0 to 30 Hz
     - 0.7 dB
     - 39 units (2.5 us)
     - 3 Hz
   * - stepping B
     - 1/10
     - 0 and 1
     - 0 to 150 Hz
     - 1.0 dB
     - 4 units (0.3 us)
     - not stated

The figures of release 1.0 are from the model of commit 291ec57 (1,562, 930
and 807 s for the default run, ``--loop 2 12`` and ``--loop 3 15``, all
``--stepping a`` with seven worker processes at low priority beside a layout
run), whose maxima equal those of the model of 9aeab19. The
largest losses, 0.402 dB (``kp = 1``, format 0, cell 120, candidate 28,
10 us, 75 Hz) and 0.501 dB (``kp = 2``, format 1, cell 148, candidate 8,
10 us, 75 Hz), lie just above a tenth of a decibel, so those rows read 0.5
and 0.6 dB (design review, case 39). The figures of stepping B are from the
model of commit 75313ee, whose stepping B is that of commit 449ea7d. Most of
the loss at 60 and 75 Hz is the offset's own turn within a group (0.22 to
0.40 dB on average over the cells), which tracking cannot remove. In format 1
with ``kp = 1`` four group spacings of 75 Hz are close to half a turn, and
the second estimate of the acquisition can take another six-fold step
(design review, case 33), so that setting is limited to 60 Hz. With
``kp = 3`` and ``ki = 15``, the setting of the operating range below, the
loop learns the offset over many repetitions, so at R = 32 every candidate
loses about 1.7 dB at 60 Hz and format 1 is not held at 75 Hz. Beyond the
range the first loop update of repetition 1 sees close to half a turn, and
the repetitions no longer add. Stepping B's half weight of its first two
repetitions accounts for 0.28 dB of its loss.

Operating range at R = 128
~~~~~~~~~~~~~~~~~~~~~~~~~~

At low SNR the acquisition often takes a wrong six-fold step, and the branch
rule returns only part of those periods (design review, cases 15 and 34), so
the coherent gain at R = 128 falls short of the ideal 21.1 dB. The table
gives the lowest group SNR per antenna from which the reference model reaches
a gain within 1 dB and within 3 dB of ideal, with the frozen tracker of
commit 0636bc3 on the same seeds for comparison. The preamble arrives at
22 us with a 20 Hz offset and a 10 Hz/s drift, with ``kp = 3``, ``ki = 15``,
noise of 4,000 per component and cell 77, and the period includes the gap.

.. list-table::
   :header-rows: 1

   * - format
     - SNR within 1 dB
     - SNR within 3 dB
     - frozen tracker, within 1 and 3 dB
   * - 0
     - +3.0 dB (+2.5 to +4.0)
     - -0.5 dB (-1.0 to -0.5)
     - +4.0 and +1.0 dB
   * - 1
     - +3.5 dB (+3.0 to +3.5)
     - -0.5 dB (-0.5 to 0.0)
     - +5.0 and +1.0 dB

A period fails when its reported time of arrival ends 300 units or more off
(one six-fold step is 683 units). At every point from 0 dB upward, the
periods that fail only with the specified tracker must not exceed those that
fail only with the frozen tracker by more than twice the square root of
their sum, with at least 400 trials a point. The counts, specified tracker
against frozen tracker, are:

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - 0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
     - +8 and up
   * - format 0
     - 72 / 90
     - 66 / 71
     - 48 / 51
     - 34 / 29
     - 27 / 21
     - 16 / 12
     - 9 / 5
     - 6 / 5
     - at most 2 / 3
   * - format 1
     - 108 / 99
     - 80 / 86
     - 50 / 63
     - 45 / 43
     - 26 / 26
     - 22 / 18
     - 13 / 10
     - 4 / 2
     - at most 1 / 1

The figures come from ``python3 model/study.py range --trials 400 --jobs 5``
on the model of commit 291ec57, which ran for 7,253 s beside a layout run.
The sweep covers -5 to +10 dB in 1 dB steps and adds a half step below each
threshold. A threshold is the lowest SNR of the sweep from which every
higher point is within the bound, and the gain is taken from the mean metric
over the 400 trials. Every SNR point uses the same noise and phases, so the
points are not independent. The ranges in parentheses are the 10th and 90th
percentiles of the threshold over 1,000 bootstrap resamples of the trials.

The loss is below the frozen tracker's at every point of the sweep, and the
sign test passes at every point from -5 to +10 dB but -0.5 dB in format 0
(81 periods failing with the specified tracker only against 51). The loss
is 2.12 and 2.62 dB at 0 dB in formats 0 and 1 (frozen tracker 3.04 and
3.48 dB), 0.2 dB at +10 dB, and 7.8 and 8.2 dB at -5 dB. Below -3 dB the
branch rule costs up to 1 dB against the same tracker without it (design
review, case 41).

Fixed-point summary
-------------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input sample
     - 16-bit I and Q
   * - twiddles (lane and de-rotation)
     - 12-bit, magnitude 2047
   * - group value, de-rotated value, coherent sum
     - 24-bit I and Q, saturating
   * - loop phase ``phi``
     - 12 bits, 1/4096 turn, wrapping; 10 bits in the state word
   * - loop frequency ``nu``
     - 12 bits signed, ``2^-20`` turn per sample, saturating
   * - timing ``tau``
     - 10 bits signed, 1/1024 turn per subcarrier step, wrapping
   * - time of arrival ``p``
     - 12 bits signed, 1/4096 turn per subcarrier step
   * - energy metric
     - 32 bits unsigned, saturating
   * - ``dt``
     - 16 bits unsigned, saturating

Clocks, reset and test
----------------------

There is one clock, ``clk``. Clock gates stop each lane outside its tone
updates, the tracker outside drains, the detector outside the final drain,
and each memory outside its requests. Each gate's test enable is ``scan_en``.

``rst_n`` may fall at any time. It is sampled by a two-flop synchronizer
without reset. The second stage resets the east port's registers, and a third
flop, one cycle later, resets the rest of the logic, so both assertion and
release reach every register on a clock edge. The east registers are thus
reset first, and the queue behind them is cleared one cycle later, so that
the MAC never sees a report that is partly cleared. A report that transfers
before the east reset is whole and is not sent again. Reports still queued are
lost.

``rst_n`` must be held low for at least 8 cycles. If it is first sampled high
at clock edge 0, the east registers leave reset after edge 1 and the rest after
edge 2, so the first word accepted is the one sampled at edge 3, the first
cycle after reset. While ``test_mode`` is high, the synchronizer is bypassed
and ``rst_n`` resets every register directly.

After reset the block is idle until a committed configuration meets a
``smp_period``. The memory contents are not reset. In a period whose groups
are complete, no word is read before it is written.

Full scan replaces every flop with a scan flop in eight balanced chains. The
scan ports stand in the RTL with ``scan_out`` tied low until the chains are
stitched.

Unit interfaces
---------------

The units below are connected in ``kranji_npd``. Signals are on ``clk``; a
pulse lasts one cycle.

Ingest to lanes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``lane_go``
     - 1
     - pulse: start the 48 tone updates of one word
   * - ``lane_stream``
     - 3
     - stream of the word
   * - ``lane_i``, ``lane_q``
     - 16 each
     - sample
   * - ``lane_m``
     - 9
     - sample index within the group, 0 to 319
   * - ``lane_busy``
     - 1 (from each lane)
     - high from ``lane_go`` until the lane's last write has been issued
   * - ``lane_last_write``
     - 1 (from each lane)
     - pulse with the last write request of the word

Ingest to tracker
~~~~~~~~~~~~~~~~~

A request is taken when ``req_valid`` and ``req_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``req_valid``, ``req_ready``
     - 1, 1
     - handshake; ``req_ready`` is high while the tracker is idle
   * - ``req_close``
     - 1
     - 1: close the period early (no drain, end record only); 0: drain a group
   * - ``req_final``
     - 1
     - the group is the last of a complete period (detector pass and end record)
   * - ``req_rep``, ``req_hop``
     - 7, 2
     - ``r`` and ``h``
   * - ``req_log2r``
     - 3
     - ``L``
   * - ``req_kp``, ``req_ki``
     - 4, 4
     - loop shifts
   * - ``req_threshold``
     - 32
     - energy threshold
   * - ``req_dt``
     - 16
     - ``dt`` of the group
   * - ``req_offset``
     - 4
     - ``F(r)``
   * - ``req_overrun``
     - 1
     - an integrated word of the period was dropped (with ``req_final`` or ``req_close``)
   * - ``req_tone_cycles``
     - 12
     - longest tone update of the period (with ``req_final`` or ``req_close``)

Lanes and tracker to the accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane drives its accumulator wrapper and passes the tracker's read
requests through while it is idle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``trk_acc_ce``
     - 2
     - read request to ``acc_ram0`` or ``acc_ram1``
   * - ``trk_acc_addr``
     - 8
     - address
   * - ``trk_acc_en``
     - 1
     - clock enable of both accumulator memories, high while a drain runs
   * - ``acc_rdata0``, ``acc_rdata1``
     - 48 each
     - the wrappers' output registers, read by lane and tracker

Tracker to the coherent and state memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``coh_ce[5:0]``, ``coh_we[5:0]``, ``coh_addr[47:0]`` (bank ``x`` in bits
``8x + 7 : 8x``), ``coh_wdata[287:0]`` and ``coh_rdata[287:0]`` (bank ``x`` in
bits ``48x + 47 : 48x``), ``coh_en`` (clock enable of the six banks),
``state_ce``, ``state_we``, ``state_addr[7:0]``, ``state_wdata[31:0]``,
``state_rdata[31:0]`` and ``state_en``.

Tracker to detector
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``det_active``
     - 1
     - high while a final drain or a close runs; enables the detector's clock
   * - ``det_valid``
     - 1
     - pulse: one candidate's final values
   * - ``det_beam``, ``det_tone``
     - 2, 6
     - ``b`` and ``c``
   * - ``det_toa``, ``det_freq``
     - 12, 12
     - ``p`` and ``nu'``
   * - ``det_sums``
     - 256
     - sum ``4a + h`` in bits ``32x + 31 : 32x`` as ``{re[15:0], im[15:0]}``
   * - ``det_threshold``
     - 32
     - threshold of the period, held while ``det_active`` is high
   * - ``det_end``
     - 1
     - pulse after the last candidate (or alone for a close)
   * - ``det_end_closed``, ``det_end_overrun``
     - 1, 1
     - flags of the end record
   * - ``det_end_drain_cycles``, ``det_end_tone_cycles``
     - 12, 12
     - longest drain and longest tone update of the period

Detector to report queue
~~~~~~~~~~~~~~~~~~~~~~~~

``rq_valid`` (pulse) with ``rq_beam[1:0]``, ``rq_tone[5:0]``, ``rq_toa[11:0]``,
``rq_freq[11:0]`` and ``rq_metric[31:0]`` for a detection, and ``rq_end``
(pulse, after the period's last ``rq_valid``) with ``rq_end_closed``,
``rq_end_overrun``, ``rq_end_drain_cycles[11:0]`` and
``rq_end_tone_cycles[11:0]``. The queue never pushes back; it drops and
counts.

Reset and clock gate
~~~~~~~~~~~~~~~~~~~~

``npd_reset_sync`` takes ``clk``, ``rst_n`` and ``test_mode`` and gives
``east_rst_n`` and ``core_rst_n``. ``npd_clock_gate`` takes ``clk``,
``enable`` and ``scan_en`` and gives ``gclk`` through ``sg13g2_slgcp_1``.

Outline and RTL freeze
----------------------

The RTL was frozen at commit 0636bc3. Its synthesis gave 62,935 logic cells
and 955,869 um2 of cells without buffers, which with the nine SRAMs
(616,288 um2) over 0.52 utilization and a 2:1 aspect fixed the outline below.
The outline, the pins, the macro rows and the power grid are frozen with it.
The flow reads them from the committed plan in ``flow/plan``, which
``flow/floorplan.py`` writes from the frozen core size, and no longer from a
synthesis.

Four changes of the tracker's timing estimate followed the freeze, each
with its own review: the frequency term taken out of the six-tone difference
(commits 719c041 and 75313ee, design review cases 23 to 28), the acquisition
at the ends of repetitions 0 and 1 with the timing loop that tracks ``tau``
after it (commits 008a248 and 48e7515, cases 29 to 35), the branch rule
from repetition 8 on (commits 3035340 and 9aeab19, cases 36 to 40), and the
same rule checked at the ends of repetitions 8, 16, 32 and 64 only (commit
291ec57, cases 41 to 43). The design was laid out again from the RTL of
291ec57 on the frozen plan.

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - die
     - 2,479.20 x 1,254.96 um (3,111,297 um2)
   * - core
     - 2,459.04 x 1,232.28 um, from (10.08, 11.34) to (2,469.12, 1,243.62)
   * - utilization at the floorplan
     - 52% (cells and macros over the core)
   * - macros
     - three rows as in the floorplan notes, 20 um halos

The planned size is about 63,000 logic cells. It was taken from the trial
synthesis of the frozen RTL (run r04) and replaces the estimate of about
32,000 cells that stood until a synthesis existed. The lane count cannot
bring it down, because two correlator lanes are the fewest that keep up: a
word's 48 tone updates must fit in the 72 cycles between words, and one lane
needs 96 cycles for them. The ceiling of 64,000 cells in the locked limits is
unchanged.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - flops
   * - ``u_tracker``
     - 38,439
     - 5,785
   * - ``u_report``
     - 6,332
     - 1,218
   * - ``u_detector``
     - 6,188
     - 672
   * - ``u_lane0``, ``u_lane1``
     - 4,550 and 4,597
     - 300 each
   * - ``u_ingest``
     - 2,684
     - 607
   * - nine memory wrappers
     - 976 (112 each, 80 for ``state_ram``)
     - 922
   * - reset synchronizer and top level
     - 16
     - 3
   * - total
     - 63,782 (67,937 with ABC's buffers)
     - 9,807

Logic cells exclude the buffers that ABC inserts, which the floorplan
removes. The counts are those of ``scripts/cell_report.py`` on the synthesis
of commit 291ec57 in run r18.

A later change of the RTL needs its own review against this specification
and the design review table, must fit the frozen outline and pins, and takes
the whole flow and sign-off again from synthesis. The 144 MHz revision changes
no RTL: it is a timing ECO on the routed database of this freeze.

Stepping B
----------

Stepping B (``kranji_npd_b``) is the derivative for deep coverage. Its timing
estimate converges at group SNRs where the estimate above does not (design
review, case 15), because it no longer reads the phase differences off the
coherent sums, which depend on the running estimate. It takes them from
products of consecutive group values of the same repetition, summed over the
repetitions in four sums per candidate. Four more SRAMs hold the previous group
value and the sums, and the block is closed at 144 MHz (``func`` at
6.9444 ns). A netlist closed at 6.9444 ns also serves the 138.24 MHz clock,
since hold does not depend on the period.

Ports, configuration words, reports, ingest, lanes, loop, detector and report
queue are those of the sections above. This section gives what differs.

The RTL of stepping B was frozen with its outline at commit 449ea7d. One unit
changed after that freeze, at commit cf03ac5: B's report queue
(``npd_report_b``) decodes the one-hot position of its newest entry from the
one-hot write pointer, where the released queue keeps it in 16 registers of
its own that always hold the same state. Sign-off's comparison with the RTL
could not match the flops that synthesis had merged. The queue's behaviour at
its ports is unchanged, and the outline, pins and macro places are those of
the freeze.

Kept group values
~~~~~~~~~~~~~~~~~

The products use the group values ``Y(2b + a, k)`` as read from the
accumulators, before de-rotation. Each is kept at 12 bits:

* In group 0 of a period the pair exponent of the candidate is
  ``e = max(0, bitlen(M) - 10)``, where ``M`` is the largest magnitude among
  the four components of ``Y(0)`` and ``Y(1)`` (both antennas). In every later
  group ``e`` is the exponent stored with the previous group's kept values.
* The kept value is ``X(a) = (sat12(Y.re >> e), sat12(Y.im >> e))``.

The exponent leaves the first group's values within 10 bits, so a later value
can grow twice as large before it is clamped. It is fixed for the period, so
every product of the period has the same weight. A product of values
normalized each on its own weights a group by the inverse of its noise power,
which cost about 0.9 dB of coherent gain at -5 dB in the model.

Hop-pair products
~~~~~~~~~~~~~~~~~

In every group with ``h >= 1`` the kept values of this group and of the
previous group of the same repetition, ``X(a, h)`` and ``X(a, h - 1)``, give

* ``T = sum over a of X(a, h) conj(X(a, h - 1))``
* ``T' = (T + 2^(s - 1)) >> s`` for each component, with ``s = L + 10``.

The step ``d = k(h) - k(h - 1)`` is taken from the subcarriers of the running
repetition (offset ``F(r)``). It is +-1 at ``h = 1`` and ``h = 3``, with
opposite signs within one repetition, and +-6 at ``h = 2``. ``T'`` is added to
one of four sums of the candidate:

.. list-table::
   :header-rows: 1

   * - sum
     - hops
   * - ``U1``
     - ``h = 1`` or 3 with ``d = +1``
   * - ``D1``
     - ``h = 1`` or 3 with ``d = -1``
   * - ``U6``
     - ``h = 2`` with ``d = +6``
   * - ``D6``
     - ``h = 2`` with ``d = -6``

The first write of a word in a period (``U1`` and ``D1`` at ``r = 0``,
``h = 1``; ``U6`` and ``D6`` at ``r = 0``, ``h = 2``) sets the half that ``d``
selects to ``T'`` and the other half to zero, so the sums are never cleared.
Later products are added without saturation, which the bound below allows.

Every component of ``X`` lies in -2048 to 2047, so each component of ``T`` has
a magnitude of at most ``4 x 2048^2 = 2^24`` and each component of ``T'`` at
most ``2^(14 - L)``. Each sum takes at most one product a repetition, so a sum
of ``R = 2^L`` products stays within ``+-2^14`` and fits its 16-bit word with
one bit to spare. At ``R = 128`` a typical product of the first group's level
is about 16 units, so the rounding adds no noise of note.

Because the products are taken within one repetition, the 40 ms gap after
every 64 repetitions falls between two products and needs no handling.

Frequency and timing estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a preamble at time of arrival ``T`` and frequency offset ``f``, a group
value on subcarrier ``k`` turns by ``-2 pi k 3750 T``, and consecutive groups
are ``Tg`` apart (1.4 ms in format 0, 1.6 ms in format 1). With
``beta = 2 pi 3750 T`` and ``omega = 2 pi f Tg``, ``U1`` has the phase
``omega - beta``, ``D1`` the phase ``omega + beta``, ``U6`` the phase
``omega - 6 beta`` and ``D6`` the phase ``omega + 6 beta``. In every group with
``h = 3``, after this group's product has been added, the tracker computes:

* ``(u, d) = norm12(U1, D1)`` over the four components of the word.
* ``G = u d``, that is ``G.re = u.re d.re - u.im d.im`` and
  ``G.im = u.re d.im + u.im d.re``, whose angle is ``2 omega``.
* ``w = angle(G) >> 1``, so ``-1024 <= w <= 1023``, and
  ``C = round(2047 cos(2 pi a / 1024))``, ``S = round(2047 sin(2 pi a / 1024))``
  with ``a = ((w + 2) >> 2) mod 1024`` (the de-rotation table).
* ``V(u, d) = conj(u) F + d conj(F)`` with ``F = C + jS``, that is
  ``V.re = (u.re + d.re) C + (u.im + d.im) S`` and
  ``V.im = (u.re - d.re) S + (d.im - u.im) C``. Both terms turn by ``beta``
  (by ``6 beta`` for the 6-tone sums) and no longer by the frequency.
* ``p1 = angle(V(norm12(U1, D1)))`` is the coarse phase per subcarrier step.
* ``q = angle(V(norm12(U6, D6))) mod 4096``. For ``t = 0`` to 5,
  ``p(t) = floor((q + 4096 t) / 6)``. The candidate whose ``wrap12(p(t) - p1)``
  has the smallest magnitude is taken (the lowest ``t`` on a tie), and
  ``p = wrap12(p(t))``.
* ``tau' = clamp((p + 8) >> 4, -128, 127)``.

``w`` is the principal half of ``2 omega``, which is ``omega`` only while
``|omega| < pi / 2``, that is for offsets below ``1 / (4 Tg)``: 178.6 Hz in
format 0 and 156.3 Hz in format 1. Beyond that the estimate is off by half a
turn per subcarrier step. The loop's ``nu`` takes no part, because it is zero
through repetition 0 and is itself driven by the estimate. The coarse phase
covers the full range of ``p``, as in the estimate of the released design.

At ``R = 1`` the estimate of the single repetition is the reported one. A
6-tone sum then holds one product, so one of ``U6`` and ``D6`` is zero, and
``V`` takes its phase from the other.

Coherent sums
~~~~~~~~~~~~~

Repetitions added while the estimate is still poor add to the coherent sums
with the wrong phase on most subcarriers. Repetitions with ``r < R / 16``
therefore enter at half weight: with ``x = 1`` for those repetitions and 0
otherwise, ``V = (Z + 2^(L + x)) >> (L + 1 + x)``. For ``R <= 8`` no repetition
is weighted. The bound of the coherent sums is unchanged. The weight costs
about 0.07 dB where the estimate is right from the start, and at R = 128 it
gains where the estimate converges late (0.6 dB at -3 dB in format 0, see
Operating range of stepping B).

The prediction, de-rotation, phase error, loop update and detector hand-off
are those of the frozen release 1.0 tracker, without its timing loop: the
state word is ``{phi[11:0], nu[11:0], tau[7:0]}``, ``phi_pred = (phi + ((nu
dt + 128) >> 8)) mod 4096``, ``theta = -(k - k0(h)) tau 16``, ``phi' =
(phi_pred + (e >> kp)) mod 4096`` and ``nu' = sat12(nu + ((256 e) >> ki))``,
and ``tau`` changes only at repetition ends, from the estimate above. The
detector receives ``p`` as the time of arrival. The estimate from the coherent
sums of all four hop positions is not used.

Special cases
~~~~~~~~~~~~~

* After reset, and in a period that follows one closed early, group 0 writes
  the kept values and the exponent before any group reads them, and the first
  write of each sum word overwrites it, so no memory is read before it is
  written in a period whose groups are complete.
* A period closed early in the middle of a repetition leaves kept values and
  sums that the next period never reads.
* Reset during a drain leaves the memories as they are. The next period starts
  in group 0 as above.

Memories of stepping B
~~~~~~~~~~~~~~~~~~~~~~

The nine memories above are kept. Four are added, all 256-word macros,
because the kit's 512x64 macro reads in 6.31 to 6.73 ns at the slow corner and
does not fit 6.9444 ns with a register behind it.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - address
     - word
   * - ``prev_ram0``, ``prev_ram1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - ``{beam[1:0], c[5:0]}``
     - ``{X.re[11:0], X.im[11:0], e[3:0], 20 zero bits}`` of antenna 0, the same with ``e`` zero for antenna 1
   * - ``hop_ram0``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``{beam[1:0], c[5:0]}``
     - ``{U1.re, U1.im, D1.re, D1.im}``, 16 bits each
   * - ``hop_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``{beam[1:0], c[5:0]}``
     - ``{U6.re, U6.im, D6.re, D6.im}``, 16 bits each

The wrappers are those of the other memories, each with its own clock gate.

Drain slots of stepping B
~~~~~~~~~~~~~~~~~~~~~~~~~

Every access keeps the slot of the four-cycle frame that the table gives, in
the frame named beside it (candidate ``n`` issues in frame ``n``).

.. list-table::
   :header-rows: 1

   * - memory
     - slot 0
     - slot 1
     - slot 2
     - slot 3
   * - accumulator of the candidate's lane
     - read antenna 0 (frame ``n``)
     - read antenna 1 (frame ``n``)
     -
     -
   * - ``state_ram``
     - read (frame ``n``, not in group 0)
     -
     - write (frame ``n + 18``)
     -
   * - banks ``j`` and ``3 + j``
     - read hop ``h`` (frame ``n``, ``r >= 1``)
     -
     - write (frame ``n + 4``)
     -
   * - ``prev_ram0``, ``prev_ram1``
     - read (frame ``n``, not in group 0)
     -
     - write (frame ``n + 2``, ``h`` from 0 to 2)
     -
   * - hop sum memory of the group (``hop_ram0`` at ``h = 1`` and 3, ``hop_ram1`` at ``h = 2``)
     - read (frame ``n + 2``, not at the first write)
     -
     - write (frame ``n + 4``)
     -
   * - ``hop_ram0`` and ``hop_ram1`` at ``h = 3``
     -
     - read for the estimate (frame ``n + 9``)
     -
     -

In the final group the four coherent sums of candidate ``n`` are read once
more for the detector in slots 0 to 3 of frame ``n + 17``. Frame ``n + 9`` of
the hop memories and frame ``n + 17`` of the banks are otherwise idle: the
hop memories serve a candidate in slots 0 and 2 only, and each bank serves one
candidate in twelve cycles. The estimate reads ``U1`` and ``D1`` again after
their write in frame ``n + 4``, rather than carrying them for five frames.
Each memory sees at most one request a cycle, which assertions in the RTL
check on all thirteen memories.

Latency of stepping B
~~~~~~~~~~~~~~~~~~~~~

The tracker's pipeline, from the first request of a candidate to its state
write, is 74 cycles, within the 128 cycles that the drain budget allows. The
estimate takes ``G`` into the CORDIC 21 cycles after issue, and the coarse and
fine angles leave it in cycles 62 and 65. The detector takes a candidate
75 cycles after its issue.

.. list-table::
   :header-rows: 1

   * - step
     - cycles (at most)
   * - lane flush
     - 60
   * - drain (768 issue, 74 pipeline)
     - 842
   * - detector pipeline
     - 64
   * - queue and east register
     - 8
   * - total (limit 1,800)
     - 974

The bench measures 782 cycles of drain (first accumulator read to last
coherent write, as for the released design), 913 cycles from the final word to
the end record, and 56 cycles of tone update. As in release 1.0, the budget
also bounds the end record of a period closed early, counted from the word
that closes it, and a final group ended by ``smp_group`` counts from the word
that carries the flag.

Unit interfaces of stepping B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker (``npd_tracker_b``) has the ports of ``npd_tracker`` and two more
memory interfaces. Both prev memories take one request, both hop memories
share address, write enable and write data.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``prev_ce``, ``prev_we``, ``prev_addr``
     - 1, 1, 8
     - request to ``prev_ram0`` and ``prev_ram1``
   * - ``prev_wdata0``, ``prev_wdata1``
     - 48 each
     - ``{X.re, X.im, e, 20'b0}`` of antenna 0, ``{X.re, X.im, 4'b0, 20'b0}`` of antenna 1
   * - ``prev_rdata0``, ``prev_rdata1``
     - 48 each
     - the wrappers' output registers
   * - ``hop_ce``
     - 2
     - request to ``hop_ram0`` (bit 0) and ``hop_ram1`` (bit 1)
   * - ``hop_we``, ``hop_addr``, ``hop_wdata``
     - 1, 8, 64
     - write enable, address ``{beam, c}`` and word ``{U.re, U.im, D.re, D.im}``
   * - ``hop_rdata0``, ``hop_rdata1``
     - 64 each
     - the wrappers' output registers
   * - ``prev_en``, ``hop_en``
     - 1 each
     - clock enables of the four wrappers, high while a drain runs

The estimate's operands are formed in ``npd_estimate_b``, which normalizes a
hop sum word and forms the two dot products that the tracker's CORDIC takes.

Operating range of stepping B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The study of the released design (Operating range at R = 128) was run again
for stepping B down to -10 dB, with the same preamble (22 us, 20 Hz offset,
10 Hz/s drift), loop shifts (``kp = 3``, ``ki = 15``), noise, cell and gap.
Each point runs the same 50 trials three times: with the released tracker,
with stepping B, and with stepping B whose ``tau`` is held at its true value
(21), which is the ideal loop against which the shortfall is measured. The
ideal coherent gain at R = 128 is 21.1 dB, and the loss is taken against it.
The time-of-arrival error is that of the reported time of arrival of the
preamble's candidate, as the median and 90th percentile over the trials. The range in
parentheses is the 10th to 90th percentile of the shortfall over 1,000
bootstrap resamples of the trials.

Format 0:

.. list-table::
   :header-rows: 1

   * - SNR dB
     - gain dB
     - true timing dB
     - short of true timing dB (10-90%)
     - loss to ideal dB
     - released tracker dB
     - TOA error us, B (50 / 90%)
     - TOA error us, released (50 / 90%)

   * - -10
     - 6.6
     - 14.5
     - 7.9 (6.0 to 10.1)
     - 14.5
     - 4.6
     - 3.0 / 41.8
     - 48.8 / 134.5
   * - -9
     - 8.5
     - 16.7
     - 8.2 (6.7 to 10.1)
     - 12.6
     - 6.7
     - 1.6 / 5.8
     - 45.0 / 96.8
   * - -8
     - 9.9
     - 17.6
     - 7.7 (6.2 to 9.9)
     - 11.2
     - 6.8
     - 1.4 / 4.2
     - 41.5 / 95.3
   * - -7
     - 14.3
     - 18.4
     - 4.2 (3.5 to 5.0)
     - 6.8
     - 11.2
     - 1.1 / 2.9
     - 29.0 / 113.1
   * - -6
     - 16.0
     - 19.3
     - 3.3 (2.6 to 4.1)
     - 5.1
     - 11.8
     - 0.8 / 2.3
     - 37.4 / 101.9
   * - -5
     - 18.4
     - 19.9
     - 1.5 (1.2 to 1.9)
     - 2.7
     - 13.3
     - 0.8 / 1.9
     - 31.8 / 102.2
   * - -4
     - 19.1
     - 20.2
     - 1.1 (0.9 to 1.4)
     - 2.0
     - 13.8
     - 0.7 / 1.6
     - 44.8 / 96.9
   * - -3
     - 19.8
     - 20.3
     - 0.6 (0.4 to 0.7)
     - 1.3
     - 15.4
     - 0.5 / 1.3
     - 9.2 / 91.4
   * - -2
     - 20.1
     - 20.5
     - 0.4 (0.3 to 0.5)
     - 1.0
     - 16.7
     - 0.5 / 1.1
     - 5.2 / 86.1
   * - -1
     - 20.3
     - 20.5
     - 0.2 (0.2 to 0.3)
     - 0.8
     - 18.0
     - 0.5 / 1.0
     - 1.2 / 69.7
   * - +0
     - 20.5
     - 20.7
     - 0.2 (0.1 to 0.2)
     - 0.6
     - 19.1
     - 0.4 / 0.9
     - 0.9 / 38.9
   * - +2
     - 20.6
     - 20.7
     - 0.1 (0.0 to 0.2)
     - 0.4
     - 20.0
     - 0.3 / 0.7
     - 0.8 / 3.4
   * - +4
     - 20.8
     - 20.8
     - 0.1 (0.0 to 0.1)
     - 0.3
     - 20.2
     - 0.3 / 0.5
     - 0.7 / 25.6
   * - +6
     - 20.8
     - 20.8
     - 0.0 (-0.0 to 0.1)
     - 0.3
     - 20.6
     - 0.2 / 0.4
     - 0.7 / 0.9
   * - +8
     - 20.8
     - 20.9
     - 0.1 (0.0 to 0.1)
     - 0.3
     - 20.6
     - 0.1 / 0.3
     - 0.4 / 0.9
   * - +10
     - 20.8
     - 20.9
     - 0.0 (-0.0 to 0.1)
     - 0.2
     - 20.9
     - 0.1 / 0.3
     - 0.4 / 0.7

Format 1:

.. list-table::
   :header-rows: 1

   * - SNR dB
     - gain dB
     - true timing dB
     - short of true timing dB (10-90%)
     - loss to ideal dB
     - released tracker dB
     - TOA error us, B (50 / 90%)
     - TOA error us, released (50 / 90%)

   * - -10
     - 5.8
     - 15.3
     - 9.5 (7.6 to 12.7)
     - 15.3
     - 2.9
     - 3.7 / 43.2
     - 71.9 / 131.6
   * - -9
     - 9.1
     - 16.4
     - 7.3 (5.7 to 9.7)
     - 12.0
     - 4.3
     - 2.7 / 43.2
     - 49.6 / 110.9
   * - -8
     - 11.7
     - 17.6
     - 5.9 (4.8 to 7.2)
     - 9.3
     - 6.5
     - 1.7 / 5.5
     - 41.7 / 92.6
   * - -7
     - 14.5
     - 18.8
     - 4.3 (3.5 to 5.3)
     - 6.6
     - 7.4
     - 1.4 / 3.3
     - 29.8 / 105.6
   * - -6
     - 16.1
     - 19.4
     - 3.4 (2.7 to 4.1)
     - 5.0
     - 12.7
     - 1.2 / 2.9
     - 34.2 / 116.1
   * - -5
     - 18.3
     - 19.8
     - 1.4 (1.1 to 1.8)
     - 2.7
     - 13.3
     - 1.0 / 2.0
     - 33.7 / 110.1
   * - -4
     - 18.9
     - 20.1
     - 1.2 (0.9 to 1.5)
     - 2.2
     - 14.2
     - 0.8 / 1.5
     - 43.0 / 92.1
   * - -3
     - 19.6
     - 20.3
     - 0.8 (0.6 to 1.0)
     - 1.5
     - 16.0
     - 0.7 / 1.3
     - 17.3 / 85.7
   * - -2
     - 19.9
     - 20.5
     - 0.6 (0.3 to 0.8)
     - 1.2
     - 17.2
     - 0.6 / 1.0
     - 2.0 / 99.3
   * - -1
     - 20.3
     - 20.6
     - 0.3 (0.1 to 0.4)
     - 0.8
     - 18.1
     - 0.5 / 0.9
     - 1.2 / 79.7
   * - +0
     - 20.4
     - 20.6
     - 0.2 (0.1 to 0.4)
     - 0.7
     - 19.0
     - 0.4 / 0.8
     - 0.9 / 45.4
   * - +2
     - 20.7
     - 20.7
     - 0.0 (-0.0 to 0.1)
     - 0.4
     - 19.8
     - 0.3 / 0.6
     - 0.7 / 26.2
   * - +4
     - 20.8
     - 20.8
     - 0.0 (-0.0 to 0.1)
     - 0.3
     - 20.4
     - 0.2 / 0.4
     - 0.7 / 1.2
   * - +6
     - 20.8
     - 20.8
     - 0.0 (-0.0 to 0.1)
     - 0.3
     - 20.6
     - 0.1 / 0.4
     - 0.7 / 1.4
   * - +8
     - 20.8
     - 20.8
     - 0.0 (-0.0 to 0.1)
     - 0.3
     - 20.8
     - 0.1 / 0.3
     - 0.4 / 0.9
   * - +10
     - 20.8
     - 20.9
     - 0.0 (-0.0 to 0.1)
     - 0.2
     - 20.8
     - 0.1 / 0.2
     - 0.4 / 0.7

In both formats stepping B is within 3 dB of the gain with true timing at
-5 dB (1.5 dB short in format 0, 1.4 dB in format 1) and within 1 dB from
-3 dB upward. Against the ideal coherent gain it is within 3 dB from -5 dB and
within 1 dB from -2 dB (format 0) and -1 dB (format 1), well below the
released design's thresholds (Operating range at R = 128). From -5 to
+8 dB in format 0 and -5 to +6 dB in format 1 it is at or above the
released tracker, but less than 0.05 dB below it at +9 and +10 dB in format
0 and at +7, +8 and +10 dB in format 1, because the released tracker comes
within 0.2 dB of ideal there, where stepping B's weight of its first
repetitions costs about 0.07 dB.
Below -6 dB the final time-of-arrival error is still small in most trials,
while the gain falls well behind the ideal loop. That points to the
repetitions added before the estimate converged, which the weight of the
first sixteenth only partly removes.

The figures come from ``python3 model/study.py stepping-b --trials 50 --jobs 6``
on the model of commit 291ec57, whose stepping B is that of commit 449ea7d,
which ran for 1,950 s with six worker processes beside a layout run.

The weight of the first repetitions was chosen with the same study, run with
the weight changed in the model. With no weight, the shortfall at -3 dB was
1.2 dB in format 0 and 1.1 dB in format 1, so the 1 dB bound held only from
-2 dB, and format 1 was 2.7 dB short at -5 dB. Half weight for the first
eighth of the repetitions put format 0 at +10 dB 0.1 dB below the released
tracker, because such a weight costs about 0.13 dB where the estimate is
right from the start. Half weight for the first sixteenth meets all three
bounds in both formats.
