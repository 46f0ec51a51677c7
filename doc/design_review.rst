Design review
=============

The architecture plan was reviewed before any design work by readers who had
no part in it and worked concrete cases through it. A second reading of the
plan and the requirements added two cases (15 and 16), a reading of the
plan of stepping B added cases 17 to 22, two readings of the first change of
release 1.0's timing estimate added cases 23 to 28, and two readings of its
second change, the timing loop (specification, Tracker, Loop update and
Timing acquisition), added cases 29 to 35. Readings of its third change,
the branch rule of the timing acquisition, added cases 36 to 40, and a
reading of its fourth change, the branch rule checked at four repetition
ends only, added cases 42 and 43 to case 41, which led to that change. The
table keeps each fault, its severity, the fix taken into the specification,
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Candidate 3, format 0, time of arrival 10 us: hopping moves it to other
       subcarriers in every repetition, each with its own phase (13.5 degrees
       per step), so the loop takes the difference for oscillator error and
       128 repetitions add with about square-root gain.
     - blocking
     - A timing estimate in the loop-state word, refined at every repetition
       end from the direction-corrected 1- and 6-tone phase differences, adds
       the subcarrier-dependent phase to each de-rotation (specification,
       Tracker).
     - bench run ``workload`` (time offsets on every beam, two repetitions);
       model study ``r128``
   * - 2
     - The lanes' gated clock stops after a group's last sample, so an
       accumulator memory on that clock gives the drain stale data; the
       coherent banks would do the same under the tracker's gate.
     - serious
     - Each memory wrapper has its own clock gate, enabled by any of its users.
     - bench run ``workload`` with clock gating active, against the model
   * - 3
     - The twiddle index restarted at every symbol. With the half-subcarrier
       offset a tone turns by pi per symbol, so five symbols summed as
       1, -1, 1, -1, 1.
     - serious
     - ``m`` counts 0 to 319 from the end of the prefix, modulo 128.
     - bench run ``tones``
   * - 4
     - A residual offset of 10 Hz turns 149 degrees across the 40 ms gap
       against 5 predicted, so repetitions 64 to 127 partly cancel the first
       64.
     - serious
     - The ingest counts every sample time between groups (``dt``) and the
       tracker advances each phase by ``nu dt``. Gap samples are not
       integrated.
     - model study ``r128``; long RTL simulation (``make sim-long``)
   * - 5
     - Three lanes did not fit two single-port accumulator memories, and the
       lane map gave lane 2 subcarriers 48 to 71.
     - minor
     - The three-lane map (16 subcarriers a lane, a third accumulator memory)
       is stated; the lane count is chosen from the first synthesis.
     - first synthesis cell count
   * - 6
     - ``rpt_ready`` low for 120 ms with 20 detections fills the 16-entry
       queue, the end record of a period is lost and the MAC files its
       reports under the next period.
     - serious
     - One entry is kept for the end record, drops are counted in it, and an
       end record that finds the queue full merges into the one waiting.
     - bench run ``backpressure``
   * - 7
     - A group value of 70,000 summed coherently passes ``2^23`` at repetition
       120 of 128, and a 45 degree rotation of 6,000,000 overflows at R = 1.
     - serious
     - De-rotated values are shifted right by ``L + 1`` with rounding, and the
       sums saturate.
     - bench run ``fullscale``; model study ``fullscale``
   * - 8
     - ``rst_n`` falling 5 ns after an edge cleared ``rpt_valid`` and the
       payload between edges, inside the MAC's setup window.
     - serious
     - The east registers take the reset on a clock edge. A transfer that
       completes before that edge is whole and is not sent again.
     - bench reset runs (reset in each cycle of a report transfer)
   * - 9
     - ``smp_period`` at repetition 70 of 128 either lost the old period
       silently or drained the new one with the old hopping.
     - serious
     - It closes the running period early (the drain finishes, no detector
       pass, end record flagged), and each drain carries its own period's
       parameters.
     - bench run ``config``
   * - 10
     - ``A_DIN`` hold is about 1.02 to 1.06 ns at the slow corner and 0.38 to
       0.41 ns at the fast one, so delay cells sized at fast leave about 515
       inputs 0.26 ns short at slow.
     - serious
     - The memory clocks are advanced by about 0.8 ns at the slow corner, and
       hold is repaired at both corners.
     - routed hold at both corners with the memory clock arrivals
       (``make clock-report``, runs r05 and r06): the SRAM inputs keep 0.18 ns of
       hold at slow and 0.037 ns at fast in r06;
       the advance is 0.49 to 0.83 ns at slow, short on the two accumulator
       memories
   * - 11
     - 3,072 squares of 24-bit sums in 600 cycles needed six squarers of
       1,000 to 1,400 cells each.
     - serious
     - The tracker feeds the detector during the final drain, one candidate
       every four cycles, into four squarers on the top 16 bits of each sum.
     - ``report_latency_cycles`` in the ``workload`` run
   * - 12
     - The cell estimate left out the memories' output registers (416 flops),
       about 1,400 tie cells, the clock tree, hold buffers and the lanes'
       multipliers.
     - minor
     - The unit estimates were revised, and the first synthesis is counted by
       unit.
     - first synthesis report (run records)
   * - 13
     - The east strip of 191 x 1,080 um held the report queue and the whole
       detector at 107% of its area.
     - minor
     - The detector also takes the middle band east of ``state_ram``.
     - placement density of the first placement (run records)
   * - 14
     - ``cells = 64000`` lets synthesis pass at up to 96,000 logic cells, three
       times the requirement.
     - not adopted
     - The ceiling of 64,000 cells in the locked limits stays, because
       synthesis settings alone move the count by about half. The planned
       size was corrected from the trial synthesis of the frozen RTL to about
       63,000 logic cells (62,935 in run r04), because the lane count cannot
       go below two, the fewest that keep up. The specification gives the
       count by unit (Outline and RTL freeze).
     - trial synthesis of run r04; the size check of sign-off in run r05
   * - 15
     - R = 128 at a group-value SNR of -5 dB per antenna: the timing estimate
       after the first repetition comes from four noisy hop products and is
       nearly random. A candidate that moves six subcarriers multiplies its
       error by six, so later repetitions add at wrong phases and the estimate
       taken from the sums never improves.
     - serious
     - Open, confirmed by the model: at -5 dB, 22 us and 20 Hz the gain is
       8.5 dB of the ideal 21.1 in format 0 and 11.4 dB in format 1, and the
       estimate never converges, while ``tau`` held at its true value gives
       20.0 dB. The products of the running sums carry cross terms between
       repetitions as large as the wanted per-repetition products while the
       estimate is wrong. Hop-pair products summed over repetitions need the
       previous group's values of every candidate, and the free memory words
       (64 in ``state_ram``, 128 in the accumulators) do not hold them. The
       fix needs per-candidate storage beyond the nine memories of the
       specification and stays out of this revision. The specification states
       the operating range instead (Timing estimate and gap, Operating range
       at R = 128): at 22 us and 20 Hz with 10 Hz/s drift the gain is within
       3 dB of ideal from +1.0 dB (format 0) and +0.5 dB (format 1), and
       within 1 dB from +6.0 dB and +4.5 dB. These rest on 50 trials per SNR,
       and the bootstrap range of the 1 dB threshold spans +4.0 to +7.0 dB
       over both formats.
     - model studies ``lowsnr`` and ``range``
   * - 16
     - Report A is on the port, B is next in the queue, and ``rst_n`` falls just
       before the edge that transfers A. With an asynchronous clear the queue
       and east registers clear at different times, and the MAC can take a mix
       of B and cleared bits.
     - serious
     - ``rst_n`` is synchronized on assertion as well as release. The east
       registers are reset first, the queue and all other logic one cycle
       later. ``test_mode`` bypasses the synchronizer.
     - bench reset runs (reset in each cycle of a report transfer)
   * - 17
     - Stepping B, R = 128, 22 us, 20 Hz, 10 Hz/s, -5 dB per antenna: with
       hop-pair sums the estimate converges, but the coherent sums keep the
       repetitions added while it was still wrong, which caps the gain at
       about 2.4 dB (format 0) and 2.7 dB (format 1) below true timing. Even
       an ideal loop loses 0.8 dB at -5 dB.
     - blocking
     - The target is set from this case: within 3 dB of the gain with true
       timing at -5 dB, within 1 dB from -3 dB upward, and no point from -5
       to +10 dB below the released design. The products keep the period's
       exponent, so every repetition has the same weight, and the first
       sixteenth of the repetitions enters the coherent sums at half weight
       (specification, Stepping B). The model meets all three bounds in
       both formats: 1.5 and 1.4 dB short at -5 dB, within 1 dB from -3 dB,
       none below the released design (specification, Operating range of
       stepping B).
     - model study ``stepping-b``; the 128-repetition RTL run at -5 dB
       against the model (``make sim-long-b``)
   * - 18
     - Removing the frequency with ``nu dt`` fails at small R and beyond the
       pull-in range: ``nu`` is zero through repetition 0, so at R = 1, no
       noise, 10 us and 100 Hz the estimate reads -6.2 us, and at 200 Hz
       +121 us, because the 1-tone sum turns past half a turn above 178 Hz.
     - serious
     - Up and down hops get their own sums. ``U1 D1`` gives twice the
       frequency phase, whose half turns the sums so that the timing phase
       is free of the frequency. The limit ``1 / (4 Tg)`` (178.6 Hz in
       format 0, 156.3 Hz in format 1) is stated.
     - model check ``stepping_b_offsets`` (R = 1 and 32, 0, 100 and 150 Hz,
       both formats, and 200 Hz past the limit); bench runs ``hops`` (R = 1)
       and ``offsets32`` (R = 32)
   * - 19
     - The 512x64 macro reads in 6.31 to 6.73 ns at the slow corner, so with
       derate, setup and uncertainty its read path needs 7.14 ns of the
       6.944 ns period before any clock advance.
     - serious
     - The four sums sit in two 256x64 macros, ``hop_ram0`` (1-tone) and
       ``hop_ram1`` (6-tone).
     - placed setup at the slow corner on all thirteen SRAM read paths of
       stepping B (run b01: +0.815 to +0.973 ns with ideal clocks); routed
       read paths at +1.144 ns and more in the flow's extraction with the
       clock advance (run b02)
   * - 20
     - The sums overflow their word. Products of up to ``2^23`` each, 512 of
       them at R = 128, reach ``2^32``; with 28-bit sums at 15 us and no
       noise both 6-tone components clamp and the estimate is 1.67 us off.
     - serious
     - The values of a pair are kept at 12 bits with the period's exponent,
       and each product is shifted right by ``L + 10`` with rounding, so a sum
       of R products stays within ``+-2^14`` of its 16-bit word (specification,
       Hop-pair products).
     - model checks ``hop_pair_bound`` and ``stepping_b_full_scale``; bench
       runs ``fullscale1`` and ``fullscale128`` (R = 1 and 128, with later
       groups clamped so that the sums reach 16,372 and 16,384)
   * - 21
     - At a repetition end the estimate needs both sums read while one is
       updated, three accesses to one memory, which the budget of one read
       and one write a frame did not show.
     - minor
     - The sums are split over ``hop_ram0`` and ``hop_ram1``, and the slot and
       frame of every access are stated (specification, Drain slots of
       stepping B).
     - port-conflict assertions on all thirteen memories in every bench run,
       each seen to fire once on a planted conflict
   * - 22
     - A core of about 2,730 x 1,370 um puts a memory east of ``state_ram``
       into the east strip, which would hold the detector at about 84%, as
       in case 13.
     - minor
     - The detector's and the report queue's area is taken from the density
       map of the first placement of stepping B.
     - run b01: the detector settled between the accumulator pair and
       ``state_ram`` at 56% local density and the report queue south of the
       hop pair at 56%, against 47% on average, so no region was given
       to them by hand
   * - 23
     - The operating-range study of release 1.0 (R = 128 with the gap, 22 us,
       20 Hz, 10 Hz/s, ``kp = 3``, ``ki = 15``, cell 77, 50 trials) loses more
       with the frequency term than without it at most SNRs, because ``r`` is
       read off the same sums as the six-tone difference and adds their noise
       to ``p``. With ``r`` in every repetition, format 0 was 0.84 dB short at
       +6 dB against 0.57 dB without the term.
     - blocking
     - ``r`` enters only the two estimates of the acquisition, at the ends of
       repetitions 0 and 1, and a timing loop driven by the phase error tracks
       ``tau`` after them (specification, Loop update and Timing acquisition).
       On the range study's seeds the loss is below that of the frozen
       tracker at every point (200 trials: 2.73, 1.16 and 0.42 dB at 0, +3
       and +6 dB in format 0, against 2.99, 1.37 and 0.57 dB).
     - model study ``range``, which runs the frozen tracker on the same
       seeds; model check of clean preambles over cells and offsets
   * - 24
     - Above the offset range the estimate slips a six-fold step more often
       than without the term: format 1, R = 4, 70 Hz, clean, 508 of 576 cell
       and candidate pairs lose more than 3 dB against 160. The first loop
       update of repetition 1 sees four group spacings of the offset, close to
       half a turn there.
     - serious
     - The specification states the offset range per format, from the
       ``limits`` study, and the limits that hold inside it. Beyond it both
       estimates fail, because the loop cannot take the first step.
     - model study ``limits``; model check of clean preambles over cells and
       offsets
   * - 25
     - The text said that the frequency term stays in the sums for the whole
       period, and then that it is gone by repetition 4. With ``kp = 3`` and
       ``ki = 15`` it is still -71 units at repetition 4 on cell 5, candidate
       46 at 30 Hz, and a clean preamble ends up to 23 units (1.5 us) off at
       R = 32, against 1 unit with ``r`` in every repetition.
     - minor
     - The term is no longer used after repetition 1. The timing loop moves
       ``tau`` from the phase errors, so the term left in the sums does not
       steer it (the same case ends 4 units off with ``kp = 3``, ``ki = 15``).
     - model study ``limits`` (time-of-arrival error)
   * - 26
     - The noise of ``r`` reaches ``p`` in the repetitions where it is
       applied: at R = 1, format 0, 22 us, 0 Hz and +6 dB, the median error
       of ``p`` rises from 31 to 48 units.
     - minor
     - No fix. At R = 1 the only estimate applies ``r``, and the bias it
       removes at the offsets of the range (up to 72 units at 75 Hz) is
       larger than this noise.
     - model study ``limits``
   * - 27
     - At ``c = -2048`` both hop directions give ``r = -2048``, a shift of
       -341 instead of +341, one six-fold step off.
     - minor
     - No fix. ``|c|`` reaches half a turn only at offsets beyond 178 Hz in
       format 0 and 156 Hz in format 1, where the one-tone sums flip as well
       and the loop has failed long before.
     - none
   * - 28
     - The change alters release 1.0's RTL after its netlist freeze, while
       its database had been rebuilt byte for byte from the frozen sources.
     - serious
     - The change is taken as a new RTL of release 1.0: the whole flow and
       sign-off run again from synthesis on the frozen outline, pins, macro
       places and grid, and the 144 MHz revision is made again by the ECO
       rounds on the new routed database. The claim of a byte-for-byte
       rebuild of the earlier database is withdrawn.
     - runs r14 and r15
   * - 29
     - Cell 28, candidate 17, format 0, R = 32, a clean preamble at 10 us and
       30 Hz with ``kp = 1``, ``ki = 10``: 1.35 dB short of a coherent sum,
       ``p = 247`` for 153.6 and ``nu = -38`` for 131. After repetition 0 the
       sums of a hop position hold groups from subcarriers on both sides of
       its repetition-0 subcarrier, so their differences repeat ``tau`` and
       cannot correct it, and the frequency term and the loop's kicks walk it
       away.
     - serious
     - The timing loop of the specification (Loop update) moves ``tau`` from
       the phase error of every group, weighted by the subcarrier's place in
       its band, and the estimate from the sums is used only at the ends of
       repetitions 0 and 1 (0.08 dB, 148 and 134 now).
     - bench case ``coherence`` (fails on the RTL of e8f3a2c); model check
       of clean preambles over cells and offsets at 0 and 10 us
   * - 30
     - Format 1, cell 378, R = 32, ``kp = 3``, ``ki = 15``, clean preambles at
       10 us and 45 Hz on candidates 36, 0, 12 and 24: with a timing step of
       up to 15 units a group, the phase errors of the pull-in (about a
       quarter turn for many repetitions) walk ``tau`` to 708 units by
       repetition 15, and the loops settle in a false lock 13.4 dB below the
       earlier trackers. 1,496 candidates lost more than 6 dB on a grid of
       ``kp`` 3 to 5, ``ki`` 12 to 15 and 30 to 60 Hz.
     - serious
     - ``tau`` moves by at most one step (4 units) a group. None of the grid
       loses more than 6 dB, and the case comes out 1.18 dB short, 6 units
       off, as the frozen tracker does.
     - model check of clean preambles (``kp = 3``, ``ki = 15`` rows)
   * - 31
     - Format 0, cell 15, ``kp = 2``, ``ki = 12``, 10 us, 45 Hz: at R = 4 the
       reported time of arrival is 98 units off, against 0 for the earlier
       tracker, because the loop's pull-in in the first repetitions moves
       ``tau`` and the period ends before it returns. Only R = 32 was
       checked.
     - serious
     - The single step and the second estimate at the end of repetition 1
       (at most 38 units at R = 2 to 8, 45 and 75 Hz, every ninth cell).
     - model check ``short_periods`` (fails on the models of 008a248 and
       e8f3a2c)
   * - 32
     - The specification still took the time-of-arrival error from ``p``,
       named a renamed section and explained the operating range by the
       noise of ``r`` in four repetitions, and it gave no loop setting
       beyond the two of the limits table for which the timing loop holds.
     - minor
     - The text was written again for the timing loop, and the limits table
       adds ``kp = 3``, ``ki = 15``.
     - none
   * - 33
     - Format 1, ``kp = 1``, ``ki = 10``, cell 60, candidates 1, 13, 25 and
       37, no noise, 75 Hz, time of arrival 0, R = 16: repetition 0 gives
       ``p = 0``, and the estimate at the end of repetition 1 takes another
       six-fold step (-692), from which the one-step loop cannot return
       (-776 and 9.6 dB at the end). Four group spacings of 75 Hz are close
       to half a turn in format 1, so repetition 1 nearly cancels repetition
       0 in the sums. The same happens at 70 Hz, and with ``kp = 0`` at
       45 Hz.
     - blocking
     - None. The limits keep format 1 with ``kp = 1`` to 60 Hz, as for the
       frozen tracker, and give no row for ``kp = 0``, with which the frozen
       tracker fails the same case. The branch rule (case 34) does not mend
       it, because the wrong step of repetition 1 has already thrown the
       phase loop off by repetition 8 (model of 9aeab19, R = 16, 75 Hz:
       10.4 dB and ``p = -1572``). Keeping the step of repetition 0 at
       repetition 1 mends the case but fails more periods of the range study
       than the branch rule alone (format 1, +5 dB, 400 trials: 23 against
       17), so the case is left open.
     - model check of clean preambles (format 1 with ``kp = 1`` to 60 Hz)
   * - 34
     - R = 128, 22 us, 20 Hz, 10 Hz/s, ``kp = 3``, ``ki = 15``, format 0 at
       +6 dB, trial 12 of the range study: repetition 0 gives 352 units (338
       true), repetition 1 another six-fold step (-304), and the period ends
       13.4 dB below the frozen tracker, whose later estimates return to 352.
       Over 40 trials a point such failures (error above 300 units) number
       6 against 4 at +4 dB in format 0, and 7 against 2 in format 1.
     - serious
     - From repetition 8 on, an estimate more than half a six-fold step
       (341 units) from the loop's ``tau`` replaces it (specification,
       Timing acquisition). Trial 12 now ends at 352 units with a metric of
       33,570 (model of 9aeab19), and the range study counts the periods
       that end 300 units or more off for both trackers, with a paired sign
       test at each point.
     - model study ``range`` (failure table); second period of the bench
       case ``offsets`` (fails on the RTL of b8afedc)
   * - 35
     - With ``kp = 1`` the one-step loop returns from an acquisition 40 units
       off but not from one 80 units off (format 0, cell 77, 10 us, 20 Hz:
       +390 units and 8.5 dB at the end). With ``kp = 2`` it returns from
       82 units.
     - minor
     - The specification states the pull-in range of the timing loop.
     - none
   * - 36
     - The branch rule taken from repetition 2 (commit 3035340), range study
       in format 1 at +8 dB over trials 0 to 1,999: 8 periods end 300 units
       or more off with the rule only and 1 with the frozen tracker only,
       more than twice the square root of their sum. With 400 trials a point
       the test passes, so the study's own run does not show it.
     - serious
     - The rule acts from repetition 8 on (commit 9aeab19). Over the same
       2,000 trials 3 periods then fail with the rule only and 4 with the
       frozen tracker only (4 and 5 in all, 0.25 against 0.38 dB).
     - model study ``range`` with ``--points 8 --format 1 --trials 2000``
   * - 37
     - The branch rule taken from repetition 2, format 1 at +9 dB, trial 181:
       repetition 1 sets ``tau`` 14 units off, but the estimate of
       repetition 2 is 709 units off while the loop still pulls in the
       20 Hz offset (``nu`` at -18 Hz), so ``tau`` leaves the true branch and
       jumps some 40 more times. The period ends at 1,036 units with a metric
       of 1,993 and ``nu`` at -85.6 Hz, where the frozen tracker ends at 332
       and 144,798. At 0 dB about half of the periods jumped five times or
       more.
     - moderate
     - As case 36. With the rule from repetition 8 the trial ends at 344
       units with a metric of 137,090, and trial 12 of case 34 at 352 with
       33,570 (4,722 with the rule from repetition 2).
     - model study ``range``
   * - 38
     - The first ``branch`` bench case claimed the noise of a trial of the
       range study, but at R = 8 its noise draw differs from that of the
       trial's R = 128 period. Only the seed and the phases were shared.
     - minor
     - The period now states the seed and the phases that it takes, and
       draws its noise as a case of that period alone would. It runs
       R = 32 in short groups, since a period of R = 8 ends before the rule
       can act, as the second period of ``offsets``.
     - none
   * - 39
     - Limits table, release 1.0 with ``kp = 1``, ``ki = 10``, format 0:
       cell 120, candidate 28, 10 us, 75 Hz loses 0.402 dB against the
       stated 0.4 dB, in the model before and after the change. The whole
       sweep also finds 0.501 dB against 0.5 dB with ``kp = 2``, ``ki = 12``
       in format 1 (cell 148, candidate 8).
     - minor
     - The table takes the figures of the limits study on the model of
       9aeab19, rounded up to the next 0.1 dB (0.5 and 0.6 dB).
     - model study ``limits``
   * - 40
     - Format 1 at +8 dB, trial 1,549 of the range study, with the rule from
       repetition 8 (model of 9aeab19): ``tau`` is 142 units off at
       repetition 8, and the
       estimate there, 617 units off, is taken. The period ends 686 units
       off with a metric of 2,802, where the tracker without the rule ends
       6 units off (99,351). Over the 2,000 trials this is the only period
       that the rule breaks, against 9 that it mends.
     - minor
     - None. The sign test against the frozen tracker passes at this point
       (case 36).
     - model study ``range``
   * - 41
     - The branch rule at every repetition end from repetition 8 (commit
       9aeab19), range study at -5 dB, trial 105 of format 0: both
       acquisitions are far off (1,380 and 432 units, 338 true), repetition
       8 takes -168, and 26 more estimates replace ``tau`` by repetition 115.
       The period ends at -188 units with a metric of 213 against 5,375
       without the rule. Paired against the tracker without the rule
       (commit b8afedc), the loss rises by 0.39 dB (0.07 to 0.72) in format
       0 and 0.63 dB in format 1 at -5 dB over 2,000 trials, and by 1.31 and
       1.86 dB at -8 dB.
     - serious
     - The rule checks only the ends of repetitions 8, 16, 32 and 64
       (specification, Timing acquisition). The paired check still fails
       from -8 to -6 dB in format 0 (+0.96, +0.99 and +0.63 dB). There the
       estimate of a period whose ``tau`` is right is often a branch off at
       repetition 8 (-8 dB, trial 43: ``tau`` 122 units off, estimates of
       1,001 to 1,134 at repetitions 4 to 8, a metric of 137 against 2,419
       without the rule). At repetition 8 the sums of such a period hold
       about 22 times the noise power of one group, those of a period at
       +3 dB whose ``tau`` is a branch off about 27 times, and those of
       noise alone 9 times, so the sums cannot tell the two periods apart,
       and the state word has no room for more. The case stays open.
     - model study ``branch`` (``make model-branch``), which fails on the
       rule of 9aeab19 (``make model-branch-selftest``)
   * - 42
     - Format 0 at +6 dB, trial 114 of the range study: acquisition leaves
       ``tau`` about 660 units off, no check finds the estimate far, and the
       period ends 706 units off with a metric of 3,554, where the rule at
       every end leaves it at repetitions 10, 11 and 70 and ends 18 units
       off. A wrong branch that the four checks miss is never left, and
       none follows repetition 64.
     - minor
     - None. The sign test against the frozen tracker passes at every
       point, with less margin at +6 and +7 dB in format 0 (8 against 4 and
       5 against 4 periods failing with one tracker only).
     - model study ``range``
   * - 43
     - Format 0 at +4 dB with a 50 Hz offset, trials 7 and 41 of 70: the
       check at repetition 8 moves a correct ``tau`` to a wrong branch while
       the loop still pulls in the offset, and no later check returns it.
     - minor
     - None. Over the 70 trials 15 periods fail against 22 with the frozen
       tracker.
     - none
