r03: registered selects and enables
===================================

The worst paths of r02 all started at a control register of high fan-out and
ran through a wide mux or enable. The RTL of commit 019da7c changes them without
a cycle of latency, and the bench figures stay at 790, 887 and 54 cycles:

* ``npd_tracker``: a one-hot slot register, rotating on its own value,
  selects the magnitude sources, the de-rotation operands and the phase-error
  operands in place of decodes of the slot counter.
* ``npd_detector``: each square stays in carry-save form until the energy
  sum, and the accumulation runs on its own copy so that its clear no longer
  sits in front of the adder tree.
* ``npd_report``: the queue's room, full flag and one-hot write pointer are
  registered from the next count.
* ``npd_ingest``: the period start is decoded at the port register.
* ``npd_lane``: the rounding constant and the add or subtract fold into one
  multi-operand sum before a single adder.

The design was synthesized, placed and repaired in ``build/flow_rtl2``
(``make place place-repair slack``, eight threads). It has 62,724 logic cells,
and the core grew to 2,452.32 x 1,228.50 um with the synthesis.

.. image:: placement_r03.png

.. list-table::
   :header-rows: 1

   * - run
     - WNS at 7.2338 ns
     - TNS at 7.2338 ns
     - WNS at 6.944 ns
     - TNS at 6.944 ns
   * - r02 after the trial repair
     - -1.063
     - -1,087
     - -1.353
     - -1,895
   * - r03 after the trial repair
     - -1.051
     - -176
     - -1.341
     - -461

The total fell to a sixth, but the worst slack did not move, because other
paths now set it:

.. code-block:: text

   rpt_ready            -> u_report/rpt_beam[0]      -1.051
   u_lane0/step[0]      -> u_lane0/term[15]          -0.976
   u_tracker/u_cordic/y_q -> u_tracker/u_cordic/x_q  -0.909
   u_ingest/group_open  -> u_ingest/group_index      -0.385

* ``rpt_ready`` arrives 3.5 ns into the cycle and enables the 72 east
  registers through one gate. A skid register on ``rpt_ready`` would take it
  straight into a flop, as the plan intends.
* The lane's five-operand sum with its 28-bit adder needs a pipeline split.
* The CORDIC path moved by more than 1 ns between two placements with the same
  CORDIC RTL, so part of the remaining miss is placement spread. The tracker
  still covers most of the die, and timing-driven placement is off.

The target of about -0.36 ns is not reached. Not run: clock tree, routing,
hold after the tree.
