Placement of the RTL at 40 miss entries
=======================================

This run takes one copy of the RTL (31,806 cells after synthesis, 9,181 registers, MISS_ENTRIES = 40)
through the whole flow: floorplan, scan swap, first placement and stitching, timing-driven placement,
the CI checks, the clock trees and routing. It decides the floorplan and the placement settings as they
stand, and sets the figures that later runs are compared with.

.. image:: place_cells.png

.. image:: place_layout.png

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 246.24 x 164.16 um, 1.500:1
   * - starting utilization
     - 51.9% (4,932 um2 of cells and 16,031 um2 of macros)
   * - data channels
     - 18.31 um between the faces of each pair
   * - grid
     - 160 stacks from M6 to M8, M9 pins, both nets in one piece
   * - M7 bands
     - 21 bands over 33.5% of the width
   * - scan
     - 9,175 flops in 8 chains of 1,146 to 1,147, 2 lockup latches, scan_en tree of 253 buffers

The picture shows the cells drawn to the north half between the FIFO columns and the tag columns, where
the pipeline, the CAM and the Ethernet side lie. The host port registers sit by the west pins, with the
response registers low beside the serializer end of the array, and the MAC port registers by the east
pins. The channels between the data macros hold few cells below their top third: the word channels'
registers were placed at the channel mouths rather than along the macro pins.

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - note
   * - placement, ideal clocks, SS
     - +57.9 ps
     - 0
     - +27.2 ps
     - func mode
   * - global route of the placement
     - -7.7 ps
     - -7.7 ps
     - +27.0 ps
     - func mode, routed-wire estimates
   * - clock trees and hold repair
     - +48.9 ps
     - 0
     - +5.4 ps
     - worst of func and shift at SS, TT and FF
   * - detailed route
     - +102.4 ps
     - 0
     - +7.5 ps
     - worst of all scenes, on global-route estimates

The global route of the placement used 19.3% of the routing resources; 18 gcell edges were over their
adjusted capacity by 19 tracks in all, each with free tracks left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              611074         75510           12.36%             2 /  0 /  9
   M3              829276        206620           24.92%             0 /  0 /  0
   M4              749078        178779           23.87%             1 /  0 /  2
   M5             1167284        156346           13.39%             0 /  0 /  0
   M6              753156        200751           26.65%             1 /  0 /  8
   M7              584610         89423           15.30%             0 /  0 /  0
   Total          4694478        907429           19.33%             4 /  0 / 19

At SS in mode func the clock trees reach the registers between 251 and 323 ps on clk_core, 195 and
243 ps on clk_host and 187 and 228 ps on clk_mac, derates included. Hold repair at the tree added 1.9%
of the standard-cell area, and 4.4% after routing (3,435 cells). The router left no violation, with
529,787 um of signal wire.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stage checks: unconstrained endpoints, constraints matching nothing, macros, supplies
     - pass
   * - equivalence of the synthesized netlist with the RTL
     - equivalent
   * - equivalence of the placed netlist with the RTL, scan_en at 0, scan_out removed
     - equivalent
   * - floorplan and scan targets (scripts/check_floorplan.tcl)
     - all 13 rules pass
   * - early sign-off on the placed DEF: lock, placement, sdc, constrained, exceptions
     - pass (5 of 5 groups)

Not checked
-----------

Timing after routing rests on global-route estimates; no parasitics were extracted. The GDS was not
written. Insertion delay and skew were read from the flow's own reports at SS only and were not held to
the specification's 350 ps and 80 ps by a check. Hold after the tree was repaired against the flow's
own scenes, not confirmed by sign-off. The early run of sign-off used a configuration of its own with the
same limits and modes, since the project's configuration has no design description yet.
