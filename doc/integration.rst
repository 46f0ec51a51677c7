Kranji-NPD integration
======================

Kranji-NPD is placed on the chip as one hard macro of 2,479.20 x 1,254.96 um
on IHP SG13G2. It has one clock, one reset and eight scan chains. Its signal
pins lie on Metal2 and Metal3 at the west, east and south edges, and its
supplies are TopMetal1 straps across the full height. Everything up to
TopMetal1 belongs to the block, and TopMetal2 is left to the chip.

The views of a revision are built from its routed database and GDS with
``make views-138`` (138.24 MHz) or ``make views-144`` (the 144 MHz ECO), and
``make views`` builds both. They land in ``build/views/<revision>/`` and are
never committed. ``make signoff`` builds them for both revisions. Unless
another run is named, every figure below comes from the views of run r18,
and where the two revisions differ both figures are given.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - view
     - how it is made
   * - ``kranji_npd.gds``
     - layout
     - copy of the revision's GDS
   * - ``kranji_npd.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``, then each pin cut out
       of the obstruction on its own layer with one routing pitch of
       clearance (``flow/views_lef.py``)
   * - ``kranji_npd.v``, ``kranji_npd_pg.v``
     - netlist, without and with supply pins
     - ``write_verilog``, fill cells left out, antenna diodes kept
   * - ``kranji_npd_<corner>.spef``
     - parasitics
     - OpenRCX with the platform's rules, scaled to the corner
   * - ``kranji_npd_<corner>.lib``
     - timing model
     - ``write_timing_model`` in the ``func`` mode with the tree built
   * - ``kranji_npd_func.sdc``, ``kranji_npd_scan_shift.sdc``
     - constraints by mode
     - ``write_sdc`` after ``flow/kranji_npd.sdc`` is read in that mode at
       the slow corner, with the revision's functional period

Each corner is extracted and modelled in OpenROAD sessions of its own, with
only that corner's cell and SRAM Liberty loaded. With several corners in one
session the fast model takes the slow corner's delays, which would hide hold
misses at the chip.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 x nominal
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 x nominal

The platform's extraction rules are nominal. We scale coupling and ground
capacitance by the corner's factor and keep resistance nominal, as sign-off
does for its maximum and minimum RC corners. The three extractions give
677.2, 604.6 and 532.1 pF in all, on 80,929 nets of the 138.24 MHz
revision and 80,934 of the 144 MHz one.

The models are written without the SDC's driving cells. ``write_timing_model``
would add the delay of the cell on ``clk`` to every arc, so each input is
taken with an ideal edge and the chip's own driver and wire come on top. The
models carry no derate and no clock uncertainty, since the chip applies its
own to the macro.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - position along the edge (um)
   * - ``smp_*``
     - 39
     - west
     - Metal3
     - 423.78 to 831.18
   * - ``rpt_*``, with ``rpt_ready``
     - 67
     - east
     - Metal3
     - 421.26 to 833.70 (``rpt_ready`` at 714.84)
   * - ``clk``
     - 1
     - south
     - Metal2
     - 1,321.92
   * - ``rst_n``
     - 1
     - south
     - Metal2
     - 1,302.24
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - 10
     - south
     - Metal2
     - 619.68 to 672.96
   * - ``scan_out[7:0]``
     - 8
     - south
     - Metal2
     - 2,008.80 to 2,438.40

The pins are 0.20 um wide and reach 0.72 um into the block. Their exact
places are in the abstract.

Every port delay counts from the mean clock arrival at the block's registers
(see Timing constraints, section Port budgets). The chip must keep its side of
each path within the budget.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay (max / min)
     - output delay (max / min)
   * - ``smp_*``
     - all
     - 3.1 / 0.0 ns
     -
   * - ``rpt_ready``
     - all
     - 3.5 / 0.0 ns
     -
   * - ``rpt_*`` outputs
     - all
     -
     - 3.5 / 0.0 ns
   * - ``scan_in*``, ``scan_en``, ``test_mode``
     - ``scan_shift``
     - 10 / 0.0 ns
     -
   * - ``scan_out*``
     - ``scan_shift``
     -
     - 10 / 0.0 ns
   * - tester ports
     - ``func``
     - 0.25 x period / 0.0
     - 0.25 x period / 0.0
   * - ``rst_n``
     - all
     - none, bounded by one period
     -

Sign-off times the inputs behind an ``sg13g2_buf_2``, ``clk`` behind an
``sg13g2_buf_8`` and every output into 20 fF. The models take the chip's load
from their tables, but their setup and hold assume an ideal input edge, so a
slow edge from the chip costs some time inside the block that they do not
show.

Clock
-----

``clk`` feeds a tree of 3,067 buffers and dummy loads and 17 clock gates
inside the block. The ECO changed no clock net, so both revisions have the
same tree. The table gives the clock arrival at the 9,807 registers, as the
mean with the range in parentheses, and the tree paths that the models carry
on ``clk``.

.. list-table::
   :header-rows: 1

   * - source
     - slow
     - typ
     - fast
   * - ``make clock-report`` on the final databases, flow extraction
     - 2.48 ns (2.13 to 2.89)
     -
     - 1.15 ns (0.99 to 1.34)
   * - models, ``min_clock_tree_path`` to ``max_clock_tree_path``
     - 1.58 to 2.89 ns
     - 1.03 to 1.84 ns
     - 0.71 to 1.29 ns

The port budgets hold only if the chip's registers at the west and east edges
are clocked together with the block's register mean. The chip's tree must
therefore reach ``clk`` earlier than those registers by the block's own
insertion, 2.48 ns at the slow corner and 1.15 ns at the fast corner from an
ideal edge. The delay of the chip's last buffer is its own. The minimum tree
path of the models is an SRAM clock pin, which is clocked ahead of the
registers on purpose, by 0.35 to 0.83 ns at the slow corner (see Timing
constraints, section SRAM clock advance). The register skew is 0.76 ns at the
slow corner and 0.35 ns at the fast corner. The input capacitance of ``clk``
is 0.149 pF at the slow corner, 0.138 pF at typical and 0.129 pF at the fast
corner.

Timing models
-------------

All arcs are on the rising edge of ``clk`` at the pin. Setup and hold are
single values, and clock-to-output is a table over the output load, quoted
here at 20 fF as the slower of rise and fall. The models of the two revisions
agree to 0.01 ns on the arcs below, because the ECO touched no path to or
from a port.

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - slow
     - typ
     - fast
   * - ``smp_*``
     - setup / hold
     - -2.01 to 0.04 / 0.80 to 2.12 ns
     - -1.29 to -0.10 / 0.59 to 1.36 ns
     - -0.93 to -0.17 / 0.48 to 0.96 ns
   * - ``rpt_ready``
     - setup / hold
     - 0.22 / 1.13 ns
     - 0.05 / 0.80 ns
     - -0.06 / 0.63 ns
   * - ``scan_in*``
     - setup / hold
     - -1.64 to -0.99 / 1.11 to 1.77 ns
     - -1.08 to -0.66 / 0.73 to 1.15 ns
     - -0.76 to -0.47 / 0.52 to 0.81 ns
   * - ``rst_n``
     - setup
     - -1.92 ns
     - -1.26 ns
     - -0.92 ns
   * - ``rpt_*`` outputs
     - clock to output
     - 3.53 to 3.96 ns
     - 2.25 to 2.50 ns
     - 1.57 to 1.70 ns
   * - ``scan_out*``
     - clock to output
     - 2.93 to 3.98 ns
     - 1.90 to 2.49 ns
     - 1.32 to 1.66 ns

The hold values near 2 ns at the slow corner are the block's insertion seen
from the pin. They are met once the chip's tree leads the block as described
above. ``rst_n`` has no hold arc, since the synchronizer takes any arrival,
and ``scan_en`` and ``test_mode`` have no arc at all, because the models are
written with both held low. Shift timing is therefore not in the models. The
chip times it from the netlist, the parasitics and the ``scan_shift``
constraints, or from the budgets above.

Reset
-----

``rst_n`` is asynchronous and active low, and must be held low for at least
8 cycles of ``clk`` (see Kranji-NPD interface, section Reset). A three-flop
synchronizer without reset takes both edges onto ``clk``. The east port's
registers leave reset one edge before the rest of the block, and the first
word is taken three edges after the one at which ``rst_n`` is first sampled
high. The chip needs no timing on ``rst_n`` beyond the one-period bound of the
constraints. With ``test_mode`` high the synchronizer is bypassed and
``rst_n`` acts on every register directly, so the tester must hold it steady
while the chains shift.

Scan
----

Full scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``. The tester
shifts them at 25 MHz with ``scan_en`` and ``test_mode`` both high, and holds
both low in functional use. There is one clock, so no chain needs a lockup
latch. The SRAMs are disabled while ``scan_en`` is high, and their contents
are not on any chain.

A trace of each revision's final netlist (``tests/scan/scan_chain.py``)
finds all 9,807 scan flops on the chains, 1,226 on chains 0 to 6 and 1,225
on chain 7, as the floorplan notes require (see Floorplan, section
Scan). ``make signoff`` simulated the shift through every chain of both
netlists in run r18 (``make scan-sim``).

Supplies
--------

``VDD`` and ``VSS`` are the only supplies. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are tied to ``VDD`` and ``VSS!`` to ``VSS`` inside the block.
Each net has 29 TopMetal1 straps, 3.2 um wide, that run from the south to the
north edge. The straps come in ``VSS``/``VDD`` pairs 4 um apart, one pair
every 84.48 um, with the first ``VSS`` strap at x = 48.08 um and the last
``VDD`` strap at x = 2,420.72 um. The abstract lists them as pins with
``USE POWER`` and ``USE GROUND``. The chip connects them from its own
TopMetal2 straps through TopVia2.

The specification's limit is 3% static drop on each rail. Sign-off measured
0.13% (1.54 mV) inside the block at 138.24 MHz and 0.13% (1.61 mV) at
144 MHz on the workload, at 44.0 and 45.8 mW (run r18), with the grid fed at
every TopMetal1 strap. That leaves 2.87% (about 34.4 mV at 1.2 V) of the supply for the chip's grid
and package up to the straps.
These figures rest on the kit's typical SRAM Liberty and are estimates.

Keep-out
--------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, except for
one routing pitch around each pin on its own layer. The chip routes nothing
over the block below TopMetal2 and places nothing inside the outline.
TopMetal2 carries no shape of the block and is free for the chip's grid and
its signals.

The abstract has no antenna figures, so the chip's antenna check cannot count
the gate area behind the block's inputs. A long chip net into the block
should get its own diode beside the pin.

Known limits
------------

* The timing estimate does not converge at low SNR (Design review, cases 15
  and 34). The coherent gain at R = 128 is within 3 dB of ideal only from a
  group SNR per antenna of -0.5 dB in both formats, and within 1 dB from
  +3.0 dB (format 0) and +3.5 dB (format 1) (see Kranji-NPD specification, section Operating
  range at R = 128). Preambles below that range are detected with less gain.
* The register skew of 0.76 ns at the slow corner is inside the block and
  costs no setup or hold at sign-off, but the chip sees it as the spread of
  the clock-to-output and setup arcs in the models.
* The 144 MHz revision is timed in sign-off with the same port budgets as the
  138.24 MHz one. The chip must meet them at the shorter period.

Checks
------

``make views-138`` fails when an input is missing, when an OpenROAD step ends
with an error or without its last line, and when ``flow/views_check.py``
finds a fault in the views. The check covers:

* the abstract: the outline, each signal pin on its edge as in the table
  above, the supply pins on TopMetal1 alone with the right use, no shape on
  TopMetal2, and no pin under an obstruction on its own layer
* the models: one cell ``kranji_npd`` at the corner's voltage, ``clk`` as a
  clock with its tree arcs, the supplies as power and ground pins, the arcs of
  each port group as in the table above, the same pins as the abstract, and
  each output faster at the fast corner than 0.8 times its slow value, with
  typical in between
* the parasitics (net count and capacitance ratio between the corners), both
  netlists, the period and case analysis of each mode's constraints, and the
  copy of the GDS with its top cell

The views are then read back in OpenROAD. The netlist links on the kit's
views and takes each corner's parasitics, with no driver left without them
except the 725 outputs of each revision that drive nothing
(clock-tree dummy loads and delay buffers at the end of SRAM clock chains).
The abstract and the three models load as a macro. Timed flat from the
netlist, the parasitics and the constraints alone, each revision reads as
sign-off read it in run r18:

.. list-table::
   :header-rows: 1

   * - revision, mode and corner
     - setup, views / sign-off
     - hold, views / sign-off
   * - 138.24 MHz, ``func``, slow
     - 0.102 / 0.102 ns
     - 0.142 / 0.142 ns
   * - 138.24 MHz, ``func``, fast
     - 2.351 / 2.341 ns
     - 0.029 / 0.030 ns
   * - 138.24 MHz, ``scan_shift``, fast
     - 29.065 / 29.055 ns
     - 0.029 / 0.030 ns
   * - 144 MHz, ``func``, slow
     - 0.010 / 0.010 ns
     - 0.143 / 0.143 ns
   * - 144 MHz, ``func``, fast
     - 2.058 / 2.051 ns
     - 0.031 / 0.031 ns
   * - 144 MHz, ``scan_shift``, fast
     - 29.059 / 29.052 ns
     - 0.031 / 0.031 ns

Slack at the slow corner and all hold slacks agree to the picosecond. Setup
at the fast corner differs by up to 10 ps, on paths far from any limit.

The typical corner and the slow corner in ``scan_shift`` were not timed flat.

``make views-selftest`` plants one fault at a time in a small set of views
(``tests/cases/views``) and requires each to be caught, and stops a build at a
file that is no database.

Not checked: the GDS against the abstract (pin shapes, outline), a route of
the chip to the abstract's pins, and the chip's timing through the models.

Stepping B
----------

``kranji_npd_b`` has the ports, pin sides, supplies and layers of the
released block, on a larger outline: a hard macro of 2,724.48 x 1,375.92 um
(core 2,704.32 x 1,353.24 um). ``make b-views`` builds its views from B's
final database and GDS (after the routed setup ECO) into
``build/flow_b/views/`` with the same steps and checks as the released
revisions, with ``kranji_npd_b`` in every file name. Stepping B is signed
off in release 1.2 (run r13), built from the RTL of commit cf03ac5, and the
figures below come from the views of that run.

.. list-table::
   :header-rows: 1

   * - item
     - ``kranji_npd_b`` (run r13)
   * - pins by edge
     - west 39, east 67, south 20, on Metal2 and Metal3 as in the released block
   * - supplies
     - 32 VDD and 32 VSS straps on TopMetal1, 3.2 um wide
   * - clock insertion, slow corner
     - 2.86 ns mean register arrival (2.55 to 3.14), model's clock tree 2.014 to 3.121 ns
   * - clock insertion, fast corner
     - 1.30 ns mean register arrival (1.14 to 1.47)
   * - register skew
     - 0.59 ns at slow, 0.34 ns at fast
   * - clock to output at 20 fF
     - 3.263 to 4.111 ns (slow), 1.424 to 1.778 ns (fast)
   * - setup of the inputs in the model
     - at most -0.293 ns (slow)
   * - flat timing of the views
     - func slow: setup +0.137 ns, hold +0.162 ns; func fast: setup +2.006 ns,
       hold +0.022 ns; scan_shift fast: hold +0.022 ns
   * - functional period
     - 6.9444 ns (144 MHz); the same netlist serves 138.24 MHz, since hold does
       not depend on the period

The operating range of the two designs at R = 128 (22 us, 20 Hz, 10 Hz/s), as
the gain falls short of the gain with the timing held at its true value. The
figures of both columns come from the same 50 trials of one run of
``python3 model/study.py stepping-b`` on the model of commit 291ec57, whose
stepping B is that of commit 449ea7d (Kranji-NPD specification, section
Operating range of stepping B).

.. list-table::
   :header-rows: 1

   * - group SNR per antenna
     - release 1.0, format 0 / 1
     - stepping B, format 0 / 1
   * - -8 dB
     - 10.8 / 11.1 dB short
     - 7.7 / 5.9 dB short
   * - -5 dB
     - 6.6 / 6.5 dB short
     - 1.5 / 1.4 dB short
   * - -3 dB
     - 4.9 / 4.3 dB short
     - 0.6 / 0.8 dB short
   * - 0 dB
     - 1.6 / 1.6 dB short
     - 0.2 / 0.2 dB short
   * - +5 dB
     - 0.4 / 0.3 dB short
     - 0.0 / 0.0 dB short
   * - +10 dB
     - 0.0 / 0.1 dB short
     - 0.0 / 0.0 dB short

A chip that uses stepping B sees the same reports, fields and back-pressure
behaviour as with the released block. The time of arrival, the metric and the
frequency change in value. The time of arrival comes from the hop-pair sums
and holds for frequency offsets below 178.6 Hz (format 0) and 156.3 Hz
(format 1). Stepping B drives ``theta`` from its own estimate, and for R of 16
or more the first R/16 repetitions enter the coherent sums at half weight. The
preamble of the operating-range study at R = 128 without noise (format 0,
cell 77, candidate 17) comes out 0.46 dB short of an ideal coherent sum, with
``rpt_freq`` 111. A threshold set for release 1.0 does not carry over to
stepping B for R of 16 or more.
