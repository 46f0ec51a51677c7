r04: split lane sum, stitched chains, SRAM clock advance
=======================================================

The worst placed paths of r03 were read again on a fresh build of the same
RTL (``build/flow_base``, identical figures). Two of them were logic depth
behind a high-fanout register, since ``repair_design`` builds such fanout
trees from ``sg13g2_buf_1`` at about 0.5 ns a level:

.. code-block:: text

   u_lane0/step[0] -> fanout9293 -> fanout9284 -> fanout9283     2.12 ns
                   -> 28-bit five-operand sum -> term[15]        7.48 ns, slack -0.976
   u_tracker/u_cordic/y_q[335] -> seven levels of buf_1          3.13 ns
                   -> 28-bit add/sub -> x_q[278]                 7.57 ns, slack -0.909

RTL of commit 0636bc3:

* ``npd_lane``: the product sum is split over two stages, the complement
  constant comes from its own flop instead of ``step[0]``, and the first-sample
  select moves behind the accumulate adder. The lane writes two cycles later
  (tone update 56 cycles, report latency 889).
* ``npd_ingest``: the final-group compare and the position-319 compare are
  registered, and so are the stream-0 and stream-7 decodes.

The flow now stitches eight scan chains after global placement
(``flow/scan_stitch.tcl``) and advances each SRAM clock after the tree
(``flow/sram_clock.tcl``). The run is ``make synth floorplan place cts grt``
and ``make place-repair slack`` in ``build/flow``, eight threads.

Results
-------

62,935 logic cells (67,001 with buffers), core 2,459.04 x 1,232.28 um, 59.4%
placed. Chains 1,211, 1,211 and six of 1,210 flops, all 9,682 flops on a
chain (``make check-floorplan``).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at 7.2338 ns
     - TNS at 7.2338 ns
     - WNS at 6.944 ns
     - TNS at 6.944 ns
   * - r03, placed and repaired
     - -1.051
     - -176
     - -1.341
     - -461
   * - r04, placed and repaired
     - -0.199
     - -2.25
     - -0.488
     - -88.5
   * - r04, after the tree and repair
     - -0.701
     - -134.6
     - not run
     - not run
   * - r04, global route and repair
     - -0.02
     - -0.04
     - not run
     - not run

Placed figures are ``func`` mode with an ideal clock (``make slack``). The
tree and global route figures are the flow's own, in the ``flow`` mode with
both corners loaded and propagated clocks. The remaining placed misses are
``u_tracker/pair_queue`` into ``step_re_dot`` (-0.199 ns) and
``u_report/read_pointer`` into ``rpt_toa`` (-0.123 ns). The placed target of
about -0.36 ns is met.

The SRAM clock advance measured during the tree step, at the slow corner
against a register mean of 2.823 ns:

.. code-block:: text

   sram_clock.tcl: u_state_ram/u_mem clock pin 2.923 -> 1.917 ns (advance 0.906 ns),
                   wrapper registers 2.219 -> 2.104 ns, 6 delay buffers

Hold repair after the tree inserted 1,553 buffers, against 1,972 for the RTL
of r03 without the advance (``build/flow_base``). Global route ended with no overflow (Metal2 and
Metal3 at 56% use) and no antenna violation after 6 diodes.

.. image:: placement_r04.png
