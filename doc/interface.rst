Kranji-NPD interface
====================

The block takes samples and configuration from the channelizer on its west
edge and sends reports to the payload MAC on its east edge. Clock, reset and
scan enter on the south edge. Every port is on the rising edge of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 138.24 MHz (144 MHz in the ECO revision), 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous; held low for at least 8 cycles
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizer; low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (``scan_out`` is low until the chains are stitched)
   * - ``smp_valid``
     - in
     - 1
     - a word is present
   * - ``smp_tag``
     - in
     - 4
     - 0 to 7: sample of that stream (beam ``tag[2:1]``, antenna ``tag[0]``); 8 to 15: configuration word ``tag[2:0]``
   * - ``smp_i``, ``smp_q``
     - in
     - 16, 16
     - sample I and Q (two's complement); for a configuration word the payload ``{smp_i, smp_q}``
   * - ``smp_group``
     - in
     - 1
     - with the stream-0 word that opens a symbol group
   * - ``smp_period``
     - in
     - 1
     - with the stream-0 word that opens an NPRACH period (its first group)
   * - ``rpt_valid``
     - out
     - 1
     - a report is present
   * - ``rpt_ready``
     - in
     - 1
     - the MAC takes the report in this cycle
   * - ``rpt_last``
     - out
     - 1
     - the report is the end record of a period
   * - ``rpt_beam``
     - out
     - 2
     - beam of the detection
   * - ``rpt_tone``
     - out
     - 6
     - starting subcarrier of the detected preamble (candidate ``c``)
   * - ``rpt_toa``
     - out
     - 12
     - time of arrival, signed, 65.1 ns a unit (1/4096 turn of a 3.75 kHz step); in release 1.0 a detection's bits 1:0 are zero
   * - ``rpt_freq``
     - out
     - 12
     - tracked frequency, signed, 0.2289 Hz a unit (``2^-20`` turn per sample)
   * - ``rpt_metric``
     - out
     - 32
     - combined energy, unsigned

``smp_group`` and ``smp_period`` are read only with a stream-0 word. A word is
taken in every cycle in which ``smp_valid`` is high, and a report is taken in
every cycle in which ``rpt_valid`` and ``rpt_ready`` are both high. While
``rpt_valid`` is high and ``rpt_ready`` low, the report holds.

Configuration words
-------------------

A configuration word writes its payload into a staging register. The commit
word (index 7) copies the staged fields into the pending configuration, which
the next ``smp_period`` applies to the period that it opens. Every field is 0
after reset.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - field
     - meaning
   * - 0
     - ``FORMAT``
     - bit 0
     - NPRACH format (0: 16-sample prefix, 1: 64-sample prefix)
   * -
     -
     - bits 6:4
     - ``L``, log2 of the repetition count (1 to 128 repetitions)
   * - 1
     - ``CELL``
     - bits 8:0
     - cell identity for the hopping sequence (``c_init``)
   * - 2
     - ``LOOP``
     - bits 3:0
     - ``kp``, proportional gain as a right shift; it also sets the timing loop's shift
   * -
     -
     - bits 11:8
     - ``ki``, integral gain as a right shift
   * - 3
     - ``THRESHOLD``
     - bits 31:0
     - energy threshold (a detection needs a larger metric)
   * - 4 to 6
     -
     -
     - reserved; taken and ignored
   * - 7
     - ``COMMIT``
     -
     - payload ignored; makes the staged fields the pending configuration

Bits not listed are ignored.

Reports
-------

A detection has ``rpt_last`` low and the fields of the port table. The end
record has ``rpt_last`` high, ``rpt_beam`` and ``rpt_tone`` zero, and:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``rpt_metric``
     - 7:0
     - detections queued (saturating at 255)
   * -
     - 15:8
     - detections dropped because the queue was full (saturating at 255)
   * -
     - 19:16
     - periods accounted for by this record (1, more after a merge; saturating at 15)
   * -
     - 20
     - a period was closed early
   * -
     - 21
     - an integrated word was dropped (overrun)
   * -
     - 31:22
     - zero
   * - ``rpt_toa``
     - 11:0
     - longest drain of the period in cycles, saturating at 4095 (0 if the period had none)
   * - ``rpt_freq``
     - 11:0
     - longest tone update of the period in cycles, saturating at 4095 (0 if the period had none)

The longest drain counts from the cycle in which the first accumulator read of
a drain is requested to the cycle in which its last coherent write is
requested. The longest tone update counts from the cycle in which a word is
taken at the port to the cycle in which the lanes request its last
accumulator write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration word (index 0 to 6) during a period
     - staged only; the running period is unchanged
   * - commit during a period
     - becomes pending; the next ``smp_period`` applies it
   * - commit and ``smp_period`` in one cycle
     - cannot occur: a word is either configuration or a stream-0 sample. A commit in the cycle before ``smp_period`` applies.
   * - second commit before the boundary
     - the later commit wins
   * - ``smp_period`` without a commit since the last period
     - the period starts with the last committed configuration; with none since reset it is ignored
   * - ``smp_period`` while a period runs (before its final group has ended)
     - closes it early: a drain that runs finishes and is counted in this period's record, the group being integrated is discarded, no detector pass, and an end record with the closed-early flag and zero detections is queued; the new period starts with this word
   * - ``smp_period`` after the final group has ended, during its drain
     - the old period completes normally (detections and end record); the new period starts with this word
   * - ``smp_group`` before the running group has ended
     - the group ends and is drained with the samples it holds
   * - group starts, or a group start and the ``smp_group`` that ends that group as the final one, less than 1,200 cycles apart
     - outside the interface: the drains that they request can queue behind each other, and a third request while two wait is lost (an assertion reports it in simulation). A final drain that queues can delay the end record beyond the latency budget.
   * - a word to be integrated while the lanes are busy or a drain runs
     - dropped; the period's end record shows an overrun
   * - detections with 15 queue entries in use
     - dropped and counted in the period's end record
   * - end record with the queue full
     - merged into the waiting end record at the tail of the queue
   * - ``rpt_ready`` low across period ends
     - reports wait; see the two rows above
   * - ``smp_valid`` while the core is in reset
     - ignored
   * - ``smp_valid`` in the first cycle after reset
     - taken (the word sampled at edge 3 of the reset table)
   * - ``rpt_ready`` while the east registers are in reset
     - ignored; ``rpt_valid`` is low

Reset
-----

The block has one reset domain. ``rst_n`` is synchronized before it acts, so
its assertion and release reach every register on a clock edge.

.. list-table::
   :header-rows: 1

   * - event
     - east registers
     - all other logic
   * - ``rst_n`` first sampled low at edge 0
     - reset after edge 1
     - reset after edge 2
   * - ``rst_n`` first sampled high at edge 0
     - running after edge 1
     - running after edge 2; the first word is taken at edge 3

A report that transfers at edge 1 or earlier is whole and counts as sent. The
queued reports and the running period are lost, and the MAC receives no end
record for that period. The minimum reset length is 8 cycles, which covers the
three flops of the synchronizer, the clock gates' enable latches and the
memories' request registers with margin. In ``test_mode`` the reset acts
directly and at once.
