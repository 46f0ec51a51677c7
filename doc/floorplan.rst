Floorplan
=========

The floorplan follows the data flow. Samples enter on the west edge and
reports leave on the east edge. The six coherent banks lie in two rows along
the north and south core edges, one row for each antenna, and the
accumulator and state memories sit in a middle row between them. The logic
fills the two bands between the rows, with the ingest and lanes in the west,
the tracker in the middle and the detector and report queue in the east.

The outline is frozen. ``flow/floorplan.py`` computes the macro places,
channel keep-outs and pin channels from the frozen core size and writes them
to the committed plan, ``flow/plan/outline.mk`` (read by ORFS) and
``flow/plan/plan.tcl`` (read by the hooks in ``flow/``). A synthesis no longer
moves any of them, and ``make plan-check`` (in CI) requires the committed plan
to equal what the script writes. The hooks find the macros by query
(``<wrapper>/u_mem``).

Core size
---------

The core was sized once, at RTL freeze. It is twice as wide as it is tall,
and its area is the standard-cell area of the synthesis (without ABC's buffers, which the floorplan removes)
plus the macro area, over 0.52:

.. math::

   W = 2H, \qquad W H = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.52}

The macros take 616,288 um2: eight 256x48 SRAMs of 596.48 x 118.78 um and one
256x32 of 416.64 x 118.78 um. The plan needs at least 2,028 um of width
(three columns, the halo and 60 um for the south-east pins). Width and height
are rounded up to the site (0.48 um) and row (3.78 um) grid, which gave the
frozen core of 2,459.04 x 1,232.28 um. The die adds 10.08 um on the west
and east and 11.34 um on the south and north for pin access.

Scan flops, tie cells and repair buffers come on top of the area that sized
the core, so the placed utilization is several points above 52%. The
floorplan check accepts 48% to 61% on the placed database. The changes of the
tracker after the freeze add cells on the frozen outline, and the placed
design of 291ec57 is at 60.0% (1,200,875 um2 of cells in the CI run on a
clean clone of 291ec57, 1,202,314 um2 for 9aeab19 in run r16).

The first synthesis of the complete RTL had 936,163 um2 of cells without
buffers, which gave a core of 2,443.68 x 1,224.72 um (51.9%). After scan
replacement and placement the utilization was 59.2%. The core is wider than
the first estimate of 2,160 x 1,080 um, which was drawn for the early estimate
of 32,000 cells before any synthesis. The trial synthesis set the planned size
to about 63,000 logic cells (specification, Outline and RTL freeze), and the
extra width lies east of the third column.

Macros
------

The SRAM pins all lie on the macro's bottom edge in the kit's LEF (Metal2,
``y`` from 0 to 0.26 um of 118.78 um). R0 therefore faces them south and MX
faces them north, and every macro is placed with its pins toward the logic.

.. list-table::
   :header-rows: 1

   * - wrapper
     - row
     - x from the core's west edge
     - orientation
     - pins face
   * - ``u_coh_ram0``, ``u_coh_ram1``, ``u_coh_ram2``
     - north, flush with the core edge
     - 0, 675.84, 1351.68 um
     - R0
     - south
   * - ``u_coh_ram3``, ``u_coh_ram4``, ``u_coh_ram5``
     - south, flush with the core edge
     - 0, 675.84, 1351.68 um
     - MX
     - north
   * - ``u_acc_ram0``
     - middle, upper
     - 200.16 um
     - MX
     - north
   * - ``u_acc_ram1``
     - middle, lower
     - 200.16 um
     - R0
     - south
   * - ``u_state_ram``
     - middle
     - 1299.84 um
     - R0
     - south

The columns are multiples of 676 um rounded to the site grid (675.84 um),
which leaves 79.36 um channels between the macros of a row. The two
accumulator memories sit back to back, so each lane's accumulator faces its
own band. The tracker reaches both rows of coherent banks equally, so
``u_state_ram`` keeps the kit orientation R0 and faces south, toward the
clock entry and the south channels. Its interface then shares the south band
with the tracker's bank logic and that part of the clock tree. The middle row
is centred vertically on the row grid.

Every macro has a 20 um halo. The rows inside it are cut (``flow/tapcell.tcl``),
so the halo is a hard keep-out for cells. The kit needs no well taps. Soft
placement blockages cover each channel between macros of a row and reach
20 um past the halo at the channel's mouth. They keep the global placer from
packing the channels, while buffers can still be legalized there.

Pins
----

Every signal pin gets a fixed slot (``flow/pins.tcl``), so the pin placer
never moves it.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - slot
     - layer
   * - ``smp_*`` (39)
     - west
     - middle third, evenly spaced
     - Metal3
   * - ``rpt_*`` (67)
     - east
     - middle third, evenly spaced
     - Metal3
   * - ``clk``
     - south
     - middle of the channel between ``u_coh_ram4`` and ``u_coh_ram5``
     - Metal2
   * - ``rst_n``
     - south
     - 20 um west of ``clk``
     - Metal2
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - south
     - channel between ``u_coh_ram3`` and ``u_coh_ram4``
     - Metal2
   * - ``scan_out[7:0]``
     - south
     - south-east corner, east of ``u_coh_ram5``
     - Metal2

The clock channel is the south channel nearest the die centre (about 230 um
from it, against 440 um for the other).

Power grid
----------

The grid (``flow/pdn.tcl``) has four parts:

- Metal1 follow-pin rails, 0.44 um wide, on every row.
- Metal5 horizontal straps, 2.0 um wide, VDD and VSS 37.8 um apart, each net
  every 75.6 um. They lie midway between two rails, because a 2 um strap over
  a rail blocks that rail's via stack to TopMetal1 and leaves it floating.
- TopMetal1 vertical straps in VDD/VSS pairs, 3.2 um wide and 4 um apart, one
  pair every 84.48 um (an eighth of the 675.84 um column pitch). The pairs are
  placed so that one runs down the middle of every channel, because the
  40 um of rows between two halos would otherwise get no strap. These straps
  extend to the die edge and are the block's supply pins.
- Over each SRAM, Metal5 straps 2.0 um wide every 20 um that cross its Metal4
  supply pins and join the TopMetal1 pairs. ``VDD!`` covers the bottom third
  of the macro (the periphery) and ``VDDARRAY!`` the rest, so the 20 um pitch
  crosses both in either orientation. ``VDDARRAY!`` and ``VDD!`` are tied to
  ``VDD``, ``VSS!`` to ``VSS``.

Nothing is drawn on TopMetal2, which stays free for the chip. Signals are
routed on Metal2 to Metal5.

``flow/pdn_check.tcl`` stops the floorplan if a supply pin is on no net or
either grid is not in one piece. Cells that later steps add (port buffers,
repair buffers, ties) are joined by ``global_connect`` after each of those
steps (``flow/supplies.tcl``).

Routing
-------

The platform's tracks miss the cell pin grid. We redefine Metal1 to Metal5
with 0.48 um in x and 0.42 um in y (``flow/tracks.tcl``). Global routing
reserves 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
(``flow/fastroute.tcl``), because Metal2 carries the cell pin escapes and
crowding it slows detailed routing.

Clock plan
----------

``clk`` enters in the south channel between ``u_coh_ram4`` and
``u_coh_ram5``. The trunk runs up that channel to the middle band, from where
the tree spreads east and west. The kit's Liberty limits fanout to 8 on clock
nets too, so leaf clusters hold at most 8 sinks (``CTS_CLUSTER_SIZE = 8``,
60 um diameter), and root buffers are spaced 100 um apart
(``CTS_BUF_DISTANCE``). Each SRAM wrapper has its own clock gate, whose
branch carries the wrapper's registers and the macro.

The SRAM clocks are to arrive about 0.8 ns ahead of the register mean at the
slow corner (see Timing constraints, section SRAM clock advance). The tree
builder balances them with the registers, so after the tree each wrapper's
clock gate is moved to an earlier point of the tree and its registers are
delayed back by a buffer chain. After the tree, ``flow/cts.tcl`` reads the SDC
again, so that the port budgets count from the built tree, and then repairs
timing. ``make clock-report`` gives the insertion delay, the spread of the
register arrivals and each SRAM's advance at both corners.

Scan
----

``scan_replace`` swaps every flop for its scan twin in the floorplan step,
before the power grid, since it fails on a database that has one
(``flow/scan.tcl``). Until the chains are stitched, each scan flop's ``SCE``
is on ``scan_en`` and its ``SCD`` on its own ``D``, so no pin floats and no
endpoint is left untimed.

The chains are stitched after global placement (``flow/scan_stitch.tcl``).
The flops are sorted by x into eight strips of equal count, so that the chains
differ by at most one flop. Each chain starts at its ``scan_in`` pin, runs up
the west half of its strip and down the east half in rows of 20 um, and ends
at its ``scan_out`` pin near the south edge. A chain that would end on the
first stage of ``u_reset_sync`` swaps its last two flops. There is one clock,
so no chain changes clock and no lockup latch is needed. Hold on the shift
paths between gated branches is repaired in the ``flow`` mode, where
``scan_en`` is free. The order is written to ``scan_chains.txt`` beside the
results, and ``make scan-sim`` shifts a pattern through every chain of the
netlist.

Checks
------

``make check-floorplan`` holds the placed database and the flow settings to
this plan with ``scripts/check_floorplan.py``: utilization, aspect, halos and
keep-outs, channel blockages, pin edges and slots, macro rows, orientations
and pin sides, scan flops, the chains (each from its ``scan_in`` to its
``scan_out``, every scan flop on one, balanced within one flop, none ending on
the synchronizer's first stage), routing layers, and timing-driven global
placement, which the chain stitching after global placement relies on.
For release 1.0 it also holds the design to the frozen plan: the die, core
and macro places and orientations of ``plan.tcl`` exactly, and every pin shape
and every supply stripe and rail exactly as listed in ``flow/plan/pins.tsv``
and ``flow/plan/grid.tsv``, with the vias and fill patches of the grid by
count (``flow/plan/grid_counts.tsv``). ``make plan-frozen`` writes these lists
from the floorplan of the frozen plan with ``scripts/plan_frozen.py``, and is
run only when the plan itself changes. ``make check-floorplan-selftest``
first requires the unfaulted database to pass and then plants one fault at a
time in a copy (a wrong routing layer, a moved pin, a mirrored macro, a plain
flop, a broken chain, a cell in a keep-out, a die 1% smaller, a core 151.2 um
lower, ``u_acc_ram1`` 3.78 um lower, a pin moved by 2.1 um and a Metal5 supply
stripe moved by 3.78 um) and requires each to be caught. On the placed
database of run r16 all twelve cases passed, the lower core with
``utilization 68.4% is outside 48% to 61%``. ``make flow-ci`` runs the flow to global placement and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply, in all three modes; ``make flow-ci-selftest`` shows
each of these failing on a bad input from ``tests/cases/flow``.

Stepping B
----------

Stepping B keeps the arrangement and adds a fourth column. ``prev_ram0`` ends
the north row and ``prev_ram1`` the south row, on the antenna-0 and antenna-1
sides of the tracker, and ``hop_ram0`` sits back to back over ``hop_ram1``
east of ``state_ram`` in the middle row. ``flow/b/floorplan.py`` sizes the core
in the same way from B's synthesis, with 944,349 um2 of macros (ten 256x48,
two 256x64 of 784.48 x 118.78 um and one 256x32).

B's synthesis has 932,700 um2 of cells without buffers, which at 0.52 and 2:1
gives a core of 2,687 x 1,343 um. Three columns of 675.84 um pitch and a fourth of 596.48 um with the
halo and the south-east pins need 2,704 um, so the macro plan sets the width.
The core is 2,704.32 x 1,353.24 um (51.3% at the floorplan) and the die
2,724.48 x 1,375.92 um, frozen with the RTL of stepping B.

.. list-table::
   :header-rows: 1

   * - wrapper
     - x, y from the core's corner (um)
     - orientation
     - pins face
   * - ``coh_ram0``, ``coh_ram1``, ``coh_ram2``, ``prev_ram0``
     - 0, 675.84, 1,351.68, 2,027.52; north edge (1,234.46)
     - R0
     - south
   * - ``coh_ram3``, ``coh_ram4``, ``coh_ram5``, ``prev_ram1``
     - same x; south edge (0)
     - MX
     - north
   * - ``acc_ram0`` over ``acc_ram1``
     - 200.16; 678.22 and 559.44
     - MX and R0
     - north and south
   * - ``state_ram``
     - 1,277.76; 616.14
     - R0
     - south
   * - ``hop_ram0`` over ``hop_ram1``
     - 1,774.56; 678.22 and 559.44
     - MX and R0
     - north and south

The channel between ``state_ram`` and the hop pair is 80.16 um wide and
centred on a pair of TopMetal1 straps. Its first version reached the rows
between them with one strap only, and the grid stopped with ``PDN-0179``. The
256x64 macros get Metal5 straps over their supply pins as the others do
(``flow/b/pdn.tcl``, which adds them to the grid of ``flow/pdn.tcl``).

Pins are those of the released design, in the middle third of the west and
east edges and in the south channels, with ``scan_out`` east of
``prev_ram1``. The first placement (run b01) put the detector between the
accumulator pair and ``state_ram`` and the report queue south of the hop
pair, each at about 56% local density against 47% on average, so neither was
given a region by hand (design review, case 22).

Clock tree of stepping B
~~~~~~~~~~~~~~~~~~~~~~~~

B's first tree (run b02) spread the register arrivals by 0.89 ns at the slow
corner after the tree step and 0.83 ns routed, against 0.64 ns for release
1.0 at the time (0.55 ns in run r16). The spread is set inside the branches, not between the trunk and the
gates. The registers behind each of the tracker's five clock gates and the
detector's gate lie over most of the core (up to 2,500 x 1,000 um), and the
tree under one gate spread them by up to 0.72 ns. The ungated registers span
the whole width of the middle band and spread by 0.50 ns. The branch means
then differed by up to 0.47 ns, because the tree builder balances gated
branches against each other only coarsely. Three settings changed nothing
or little at the tree step: ``-balance_levels`` (0.89 ns, the same tree),
``-sink_clustering_levels 2`` (0.83 ns) and a buffer distance of 200 um
(0.82 ns, with 0.43 ns less insertion delay).

B's tree step therefore has two hooks of its own around the tree builder:

* ``flow/b/clock_gates.tcl`` (before the tree) copies each wide gate once for
  every region of its registers, found by k-means on their places (three
  regions for the tracker's gates, two for the detector's), and puts a
  ``sg13g2_buf_16`` root in each of three regions of the ungated registers.
  A copy shares the gate's enable, test enable and clock, so the function is
  unchanged, and each copy or root gets a compact tree of its own.
* ``flow/b/clock_balance.tcl`` (after the tree, ahead of 1.0's SRAM clock
  advance in ``flow/cts.tcl``) adds ``sg13g2_buf_4`` stages ahead of each gate
  or root whose registers arrive early on average, until every branch mean
  lies within half a stage (about 0.05 ns) of the latest.

Together they brought the spread at the tree builder's output from 0.83 to
0.37 ns in a trial on b02's placement, with 11 gate copies, 3 roots and 112
balance buffers. The SRAM clock advance that follows keeps each wrapper's
registers at their own, earlier latency, which the read paths into the lanes
and the tracker use.

Routed, the tree gives a register skew of 0.59 ns at slow and 0.34 ns at fast
on B's present database (run r13), against 0.83 and 0.42 ns with the first
tree (run b03) and 0.55 ns at slow for release 1.0 (run r16).
