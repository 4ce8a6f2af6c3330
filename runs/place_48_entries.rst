Placement at 48 miss entries
============================

MISS_ENTRIES was raised from 40 to 48 after the first synthesis, which gave 29,214, 31,523 and 33,597
cells at 32, 40 and 48 entries. This run takes the committed RTL at 48 entries through the CI part of the
flow (make ci-layout THREADS=8): synthesis, floorplan, scan swap and stitching, timing-driven placement,
equivalence of the placed netlist, the floorplan check and the early sign-off. The congestion run (make
congestion) then routed the placement globally for its overflow and timing.

.. image:: place_48_cells.png

.. list-table::
   :header-rows: 1

   * - item
     - 40 entries (placement.rst)
     - 48 entries
   * - cells after synthesis
     - 31,806
     - 34,358
   * - registers
     - 9,181
     - 9,717
   * - core
     - 246.24 x 164.16 um
     - 248.40 x 166.32 um
   * - starting utilization
     - 51.9%
     - 51.7%
   * - scan
     - 9,175 flops, 8 chains
     - 9,711 flops, 8 chains of 1,213 to 1,214, 2 lockup latches
   * - placement, SS, ideal clocks: setup WNS, TNS, hold WNS
     - +57.9 ps, 0, +27.2 ps
     - +66.7 ps, 0, +25.3 ps
   * - placed utilization
     - 54.8%
     - 55%
   * - global route of the placement: setup WNS, TNS
     - -7.7 ps, -7.7 ps
     - -73.2 ps, -83.7 ps
   * - global route: usage, overflow
     - 19.3%, 19 tracks on 18 edges
     - 19.7%, 20 tracks on 4 edges

Lines of the logs::

   place: func setup WNS 66.7 ps, TNS 0.0 ps, hold WNS 25.3 ps (ideal clocks)
   route: setup WNS -73.2 ps, TNS -83.7 ps, hold WNS 25.2 ps after global routing
   Verdict: EQUIVALENT (exit 0)
   check_floorplan: all rules pass
   SIGNOFF PARTIAL marostica_fmc (not signed off): 5 passed

Placed setup at SS is met in every functional domain with ideal clocks, and the placement meets the
trial netlist's target of 5% of the period. With routed-wire estimates the worst path misses by 73 ps, 6.6%
of the clk_core period, and only two endpoints fail. These estimates come before the clock trees and timing
repair, which the routed runs take up. The early sign-off notes two hold false paths inside one clock
(the scan inputs in func and the data inputs of scan flops in shift); their proof is given in the
constraints beside them. Not run here: clock trees, routing, extraction, the whole sign-off.

Second placement, after the RTL timing changes
----------------------------------------------

After the CAM compare moved to cycle 1 and the scan outputs were gated by scan_mode, the same targets
(make place check-floorplan lec-place) gave 35,301 cells at synthesis (estimate -54.0 ps, against -326.5
ps before), 9,955 scan flops in 8 chains of 1,240 to 1,245 with 2 lockup latches, and at placement::

   place: func setup WNS 113.1 ps, TNS 0.0 ps, hold WNS 27.3 ps (ideal clocks)
   place: Design area 22707 um^2 55% utilization.
   check_floorplan: all rules pass
   Verdict: EQUIVALENT (exit 0)
