r07: hold ECO on the routed database
====================================

The hold misses of r06 were 20 ``SCD`` pins, all shift paths, which the
flow's repair saw met with both corners loaded and sign-off, one corner at a
time, saw 45 to 70 ps short. ``make eco-hold`` takes the failing endpoints
from a sign-off run (``scripts/eco_endpoints.py``), puts an
``sg13g2_dlygate4sd1_1`` in front of each pin, legalizes with every other cell
locked, and routes the touched nets again with incremental global route and
detailed route (``flow/eco_hold.tcl``). The run patched a copy of r06
(``build/flow_eco``), then wrote the GDS with ``do-finish`` and ``do-gds``.

.. code-block:: text

   eco_hold.tcl: 20 delay cells
       Completing 100% with 0 violations.
   ECO-DONE

Sign-off on the patched layout, timing and layout groups with equivalence and
structure (``signoff run -D flow_work=build/flow_eco --only ...``):

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - hold, worst mode and corner
     - -0.067 ns, 20 endpoints
     - met at every mode and corner
   * - setup, ``func``, slow
     - -0.322 ns, 16 endpoints
     - -0.321 ns, 16 endpoints
   * - slew, capacitance over the limit
     - 4 and 2 pins
     - 4 and 2 pins
   * - clock slew at typical
     - 4 pins, 278 ps
     - 4 pins, 278 ps
   * - equivalence to the synthesized netlist
     - not run
     - pass

``make signoff`` now runs this round between routing and the final sign-off
(``make eco``: finish, sign-off on slack alone, ``eco-hold``, finish again).
That sequence was run here step by step, not as one command. DRC, LVS, power
and IR drop were not rerun on the patched layout.

The remaining setup miss is 16 endpoints in ``u_tracker`` (``pair_queue``
into ``step_im_dot``), which a setup round of the same kind, with resizing
against sign-off's parasitics, should take next.
