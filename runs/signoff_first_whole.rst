First whole sign-off and the power grid
=======================================

The whole sign-off ran on the routed layout of commit 69a60c5 (runs/routed_layout.rst), in both modes
at SS, TT and FF, with -j left at its default. It took 19 minutes and ended in SIGNOFF FAIL with 26
checks passed and three failed:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 155 s
         fail unlisted/func: 1060 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
         u_core_reset_host_sync.stage2 (clk_host), ...
   FAIL  ir           0 of 2 items passed, 1121 s
         fail drop/VDD: 5.9953 % (at most 3), 42 mV at u_req_fifo.u_ram_hi.u_macro (40.684, 125.856)
         fail drop/VSS: 9.713 % (at most 3), 68 mV at u_miss_table.u_state_ram.u_macro (109.213, 141.456)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for marostica_fmc: run once with --record, and commit it
   figures: setup_slack_ns=0.046129 hold_slack_ns=0.010155 power_mw=127.18 synth_cells=35278
   SIGNOFF FAIL marostica_fmc (not signed off): 26 passed; failed: crossings, ir, record

Lock, size, placement, structure, grid, design, coverage, bench, parasitics, electrical, slack,
corners, lvs, rtl, routing, equiv, macros, gatesim, drc, power, mutants, clocks, exceptions, sdc,
constrained and goals passed. The deck ran on 94 of the die's 468 windows, and 45,997 markers of 16
rules that stock blocks also break were not judged. LVS on this kit traces metal to the cells' pins and
extracts no device, and the macros have no layout, so their GDS is their LEF pins.

Crossings
---------

The configuration had no [[crossing]] entries yet. The entries that were added name the FIFO Gray
counts and flush states as synchronizers, the sideband rows of the tx, rx and response FIFOs as
qualified by them, and the three resets in mode func. The check alone then passed 7 of 7 on the same
layout. Mode shift is not searched by the command.

IR drop
-------

The power check gave 127.2 mW at TT on the bench workload, 115.3 mW of it in the macros: each macro
gets its Liberty figure (the clock pin's 1.345 pJ an edge, 2.4 mW at 900 MHz, plus leakage) and, on top,
the specification's figure from the locked limits. The macros thus draw 3.6 to 6.3 mW each, where the
specification takes 1.0 to 2.0 mW. This is listed as locked_macro_power in signoff/pending.

Both worst points were at macros, and standard cells near the west FIFOs also dropped 36 to 42 mV. The
drop was traced to the path from M6 to M8. M8 straps stood over every fourth M6 strap, and via stacks
sat only where an M8 strap crossed one of the ten M7 columns, 80 stacks a net. A fakeram7_64x28 is 6 um
tall and is crossed by a single M6 strap of each net, so its current ran along that strap and down M5
to a strap that had stacks.

Grid experiments replaced the grid of the routed layout (signal wiring kept, so they judge the drop
alone) and wrote a DEF. The second and third rows are signoff run --only power,ir on a copy of the
configuration that names that DEF. The last row, to save the nine minutes of the power simulation,
ran the command's own drop script from the first run's folder on the new DEF, with the M9 pins of the
new grid as its feed points; on the routed layout that script gave the whole run's 6.00% and 9.71%.

.. list-table::
   :header-rows: 1

   * - grid
     - stacks a net
     - VDD
     - VSS
   * - routed layout: M8 at 21.6 um, ten M7 columns
     - 80
     - 6.00%
     - 9.71%
   * - M8 and M9 at 10.8 um, twenty M7 columns
     - 310
     - 7.73%
     - 2.72%
   * - as above, M8 and M9 2.0 um wide, M5 over the macros at 2.7 um
     - 310
     - 7.39%
     - 2.18%
   * - M6 and M8 of each net at 5.4 um, the nets 2.7 um apart, forty M7 columns, M9 at 10.8 um
     - 1240
     - 1.50%
     - 1.49%

With M8 at 10.8 um only every other M6 pair had an M8 strap of a given net, and the VDD strap across
u_miss_table.u_waiter_ram had none. The last grid puts an M8 strap over every M6 strap and went into
the flow (flow/power.tcl). The layout was built again from the floorplan with it; see
runs/signoff_whole.rst.
