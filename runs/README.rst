Runs
====

Each row is one run of the flow that decided something. Slack is setup slack
at the slow corner in the functional mode, with 5% derates and 0.2 ns of
uncertainty, against 7.2338 ns unless stated. Placement runs use an ideal
clock. Cells count the synthesized logic without ABC's buffers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - RTL
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - r01
     - synthesis
     - 038f650
     -
     -
     -
     -
     -
     - 62,206 cells, 936,163 um2
   * - r02
     - detailed placement
     - 038f650
     - -11.316
     - -22,361
     - not judged
     - not routed
     - not routed
     - core 2,443.68 x 1,224.72 um, 59.2%
   * - r02 trial repair
     - placement with ``repair_timing``
     - 038f650
     - -1.063 (-1.353 at 6.944)
     - -1,087 (-1,895 at 6.944)
     - not judged
     - not routed
     - not routed
     - 60%

   * - r03
     - placement with ``repair_timing``
     - 019da7c
     - -1.051 (-1.341 at 6.944)
     - -176 (-461 at 6.944)
     - not judged
     - not routed
     - not routed
     - 62,724 cells; core 2,452.32 x 1,228.50 um, 60%

Records:

* ``r01_first_synthesis.rst``: cell count by unit and the lane count.
* ``r02_first_placement.rst``: the first placement on the designed floorplan.
* ``r03_registered_selects.rst``: the RTL changes for the paths of r02.
