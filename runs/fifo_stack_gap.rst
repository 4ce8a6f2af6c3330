Spacing between stacked FIFO macros
===================================

The first detailed route of the RTL, after the clock trees and hold repair, ended with five M4 spacing
violations, all at y = 138.26 um (the log lines are in tools/logs/first_route.txt):

.. list-table::
   :header-rows: 1

   * - x, um
     - column
   * - 18.24 to 26.40
     - response FIFO
   * - 36.60 to 44.76
     - request FIFO
   * - 54.96 to 63.12
     - snoop FIFO
   * - 205.30 to 213.46
     - rx FIFO
   * - 223.66 to 231.82
     - tx FIFO

Cause
-----

Each box is 8.16 um wide, the width of a FIFO macro, and lies at the edge where the floorplan stacked
the two macros of a FIFO column flush against each other. The macros' M4 shapes at that edge stand
closer than the M4 spacing rule allows.

Fix
---

The two macros of a column now stand 0.48 um (ten M4 tracks) apart. No rows fit in the gap, so the
keep-outs do not change.

.. list-table::
   :header-rows: 1

   * - run
     - violations left
     - func SS setup WNS
     - func SS hold WNS
   * - macros abutting
     - 5
     - +94.1 ps
     - +5.7 ps
   * - 0.48 um apart
     - 0
     - +109.7 ps
     - +7.3 ps

The RTL changed between the two runs, so only the violation count compares. Slack after routing rests
on the global routes' estimates, not on extracted parasitics.
