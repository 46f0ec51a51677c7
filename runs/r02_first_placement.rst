r02: first placement
====================

``make place`` placed the synthesis of r01 on the designed floorplan: core of
2,443.68 x 1,224.72 um sized at 51.9%, the coherent banks in a north and a
south row, the accumulator pair and ``state_ram`` in the middle row, pins by
edge, and scan-ready flops. The run came before the flow scripts were
committed in e9e9d13, and ``flow/floorplan.py`` was edited after it. After
scan replacement and placement the utilization was 59.2%.

.. image:: placement_r02.png

The picture (``scripts/placement_picture.py``) colours each unit: tracker
green, lanes light and dark blue, ingest yellow, detector orange, report queue
pink, memory wrappers and buffers grey.

Timing
------

``make slack`` on the placed database gave a worst slack of -11.3 ns. The
worst path starts at the tracker's slot counter:

.. code-block:: text

   0.294    0.294 v u_tracker/cycle[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.940    1.234 v u_tracker/fanout8823/X (sg13g2_buf_1)
   1.633    2.866 ^ u_tracker/_14035_/Y (sg13g2_inv_1)
   ...
   0.518   17.969 v u_tracker/_24964_/X (sg13g2_or2_1)
  -11.316   slack (VIOLATED)

The slot count selects four 96-bit sources of the tracker's magnitude unit,
and ``repair_design`` built its fan-out tree from the smallest buffer over
the whole spread of the tracker. A trial ``repair_timing`` on the placed
database (``make place-repair``) brought the worst slack to -1.063 ns, so most
of the miss is buffering and about 1 ns is logic depth.

.. list-table::
   :header-rows: 1

   * - worst path into
     - slack before repair (ns)
     - from, to
   * - ``u_tracker``
     - -11.3
     - ``cycle[0]``, ``hop_bits_t12``
   * - ``u_report``
     - -5.4
     - ``u_detector/rq_end``, ``entries``
   * - ``u_ingest``
     - -5.4
     - ``lane_go``, ``req_tone_cycles``
   * - ``u_lane0``
     - -2.4
     - ``step[0]``, ``term``
   * - ``u_detector``
     - -1.5
     - ``hop_sums_q``, ``squares``

After the trial repair the worst endpoints are the tracker's phase-error dot
product and timing selection, the detector's squares, the ingest's Gold
sequence register and the lanes' accumulate, each behind a control register
of high fan-out. The asynchronous core reset misses recovery by 0.56 ns at
the tracker's and detector's far registers. The SRAM read paths have 0.5 to
1.1 ns before the planned clock advance, and the ports more than 2 ns.

Next
----

The RTL registers and replicates the high-fan-out selects and enables named
above. The placement also shows the ingest spread into the middle band rather
than along the west edge, and the tracker reaching past the third column.

Not run: clock tree, routing, hold at the fast corner after the tree.
