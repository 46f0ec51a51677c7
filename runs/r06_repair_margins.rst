r06: repair margins
===================

Most misses of r05 were nets that met their limits in the flow's view at
global route and broke them after detailed routing, where the wires are longer
and sign-off extracts the slow corner at maximum RC. Repair now keeps margins
(``flow/place.mk``, ``flow/cts.mk``):

* 30% on slew and capacitance (``SLEW_MARGIN``, ``CAP_MARGIN``) in every
  ``repair_design``, from placement on;
* 0.2 ns of setup and 0.1 ns of hold (``SETUP_SLACK_MARGIN``,
  ``HOLD_SLACK_MARGIN``) in the repairs after the tree and after global route.

The flow was rerun from placement on the same synthesis and floorplan in
``build/flow_r05`` (``make finish FLOW_WORK=build/flow_r05``, eight threads,
about an hour), and judged with ``signoff run -D flow_work=build/flow_r05 --only``
on the layout and timing groups. The decks, power, IR drop and the function
and logic groups were not rerun on this database.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - global route, flow's view
     - -0.02 ns
     - +0.11 ns
   * - setup, ``func``, slow (sign-off)
     - -0.901 ns, 72 endpoints, TNS -15.6 ns
     - -0.322 ns, 16 endpoints, TNS -2.17 ns
   * - hold, worst mode and corner
     - -0.070 ns, 24 endpoints
     - -0.067 ns, 20 endpoints
   * - slew over the limit, slow
     - 68 pins
     - 4 pins
   * - capacitance over 300 fF, slow
     - 69 pins
     - 2 pins
   * - clock slew at typical over 150 ps
     - 1 pin, 227 ps
     - 4 pins, 278 ps
   * - scan ports without a buffer
     - 9
     - 7
   * - hold buffers after the tree
     - 1,553
     - 2,291
   * - utilization after routing
     - 64.5%
     - 65.1%

.. code-block:: text

   slack | setup/func/slow_1p08V_125C | -0.32222 ns (at least 0), u_tracker/pair_queue[145]$_DFF_PN0_/Q
           to u_tracker/step_im_dot[12]$_DFF_PN0_/D; 16 of 19870 endpoints miss, by 2.173 ns in all
   slack | hold/func/fast_1p32V_m40C | -0.064241 ns (at least 0), u_coh_ram5/addr_q[1]$_DFF_P_/Q
           to u_ingest/hold[3]$_DFF_P_/SCD; 20 of 19868 endpoints miss, by 0.5289 ns in all

The hold misses did not move with the larger margin. They are shift paths out
of the ``u_coh_ram5`` wrapper registers, whose clock now runs behind the SRAM
advance buffers, and the flow's repair with both corners loaded saw them met
with 0.06 ns to spare. They need a hold round on the routed database against
sign-off's own parasitics, one corner at a time.

After this run the stitching script buffers every scan port. That was checked
through placement (``build/flow_scan``: chains intact, ``make check-floorplan``
and ``make scan-sim`` pass), not through routing and sign-off.

Routed layout and the routing congestion map of this run, from the flow's
final report (reduced to 1,000 pixels). Congestion is highest around
``acc_ram0`` and in the band between the macro rows, where the tracker sits;
global route had no overflow.

.. image:: routing_r06.png

.. image:: congestion_r06.png
