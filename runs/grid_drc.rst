Via stacks of the grid and the rule deck
=======================================

The grid joins M6 to M8 through 2,480 via stacks, two pairs in each gap between the top's M7 bands.
With the stacks drawn as pads of 0.544 um by 1.592 um holding 28 V6 cuts and 147 V7 cuts, the sign-off
DRC counted 128,725 markers of the rules that stock blocks also break, against 45,997 before the grid
had a stack on every M6 strap. This record gives the cause, the stack that replaces the pad, and what
was measured on the layout of the whole sign-off with the new stacks drawn in place.

Cause
-----

The flow's KLayout deck codes rules V6.M7.AUX.2 and V7.M8.AUX.2 as an enclosure check of 1 dbu, kept
only on its vertical edges. A V6 cut passes where one of its vertical sides lies on a vertical edge of
M7, and a V7 cut passes where one of its vertical sides lies on a vertical edge of M8. A cut inside a
pad or strap, or one that meets a metal edge only with its top or bottom side, is a marker. This was
seen on small test layouts: a V7 cut inside a strap, or flush with the strap's top edge, is flagged,
and one whose east or west side lies on the end of a strap or on the edge of a hole in it is not. In
the old pads no cut touched a vertical edge, so every one of the 175 cuts of each stack was a marker,
and the sampled windows held 73,923 of them on V7 and 13,993 on V6.

Stack
-----

Each stack is drawn again within its old M7 pad, where the grid builder placed it:

============  ==================================================================================
Layer         Drawing
============  ==================================================================================
M7            five fingers 32 nm wide and 1.592 um tall, on every second M7 track (pitch 128 nm)
V6            a column of four cuts in each finger, both sides on the finger's edges (20 cuts)
M8            three columns of nine slots, 96 nm by 110 nm, at a pitch of 170 nm, beside the
              fingers; at least 60 nm of M8 between slots and 160 nm beyond the outer ones
V7            a pair of cuts beside each slot in each finger, one side on the slot's edge (90 cuts)
V8            columns of an M8-M9 array within 20 nm of a slot are left out (the 25% of stacks
              that stand under an M9 strap of their net)
============  ==================================================================================

The slot sizes follow from the deck's M8 spacing, which grows with the length of the edges: edges
under 120 nm need 80 nm, longer ones 120 nm to 1 um. A strap that ends at a stack (the VSS straps
start at the pad of their first stack) is lengthened by up to 0.2 um so that no sliver of M8 is left
beside a slot.

Results
-------

The grid was built again on the final database of the whole sign-off with the VDD and VSS wiring and
pins removed. A control build with the previous grid script reproduced the supply wiring of that
layout except for one M5 strap piece of 3.1 um near the south edge and its six vias to M2, which the
grid builder leaves out where signal wiring now stands.

The deck was run on 10 um windows that take every shape overlapping them whole, on the signed-off
GDS and on the GDS of the new grid. A window edge that crosses a stack keeps only some of the
rectangles around its slots, and the deck then finds M8 spacing faults at the edge that the layout
does not have. So in the new GDS each M8 strap was merged into one polygon before the windows were
taken, and every strap row that crosses a window was checked whole, over the full width of the die.
The four windows hold stacks under M9 straps, the east ends and the west ends of straps, and the
south edge. Rules that are not listed had the same count before and after:

================  ======  =====
Rule              Before  After
================  ======  =====
V6.M7.AUX.2          784      0
V7.M8.AUX.2        4,046      0
V5.M6.AUX.2          177    177
V4.M5.AUX.2          498    498
M5.S.5                 4      4
all rules          5,978  1,148
================  ======  =====

The sign-off DRC and IR ran on a first drawing of the new stacks, which did not yet lengthen the
straps. Against the whole sign-off of the unchanged layout, on the same 94 windows:

==================  ==========  ====================
Figure              Before      After, first drawing
==================  ==========  ====================
V7.M8.AUX.2         73,923      0
V6.M7.AUX.2         13,993      0
V5.M6.AUX.2         12,201      12,201
V4.M5.AUX.2         11,455      11,455
M8.W.2 (stock)      0           100
M8.W.1 (judged)     0           50, the check failed
stock markers       128,725     40,909
IR drop VDD         1.5026%     1.5257% (10.7 mV)
IR drop VSS         1.4923%     1.5081% (10.6 mV)
==================  ==========  ====================

The other stock rules kept their counts. Every M8.W.1 and M8.W.2 marker lay at x = 9.24 um, in the
32 nm of M8 that the first drawing left west of the first slot of each VSS strap, and the corrected
drawing has no M8 marker in the window that holds those strap starts. The window reports of that run
also held 1,008 M8.S.6, S.7 and S.8 markers at window edges, and none of them reached
drc/violations.txt. The drop rose by 0.2 mV with 20 V6 and 90 V7 cuts a stack in place of 28 and
147, and it stays near half of the 3% limit.

Commands
--------

.. code-block:: text

   make -f flow/flow.mk flow-run SCRIPT=build/drc/scratch/regrid.tcl \
     INPUT=build/drc/base/final.odb FLOW_DIR=build/drc/exp_v2 THREADS=1
   klayout -zz -r flow/gds.py -rd layout_def=build/drc/exp_v2/final.def ... (as flow/flow.mk)
   klayout -b -r asap7.lydrc (one thread) -rd in_gds=WINDOW.gds -rd report_file=WINDOW.lyrdb
   signoff run signoff/marostica_fmc.toml --only ir -D layout=build/drc/base -j 2 --out build/drc/so_base_ir
   signoff run signoff/marostica_fmc.toml --only drc,ir -D layout=build/drc/exp -j 2 --out build/drc/so_exp

Not checked
-----------

The sign-off DRC, IR and routing checks have not run on the corrected drawing (build/drc/exp_v2), and
LVS has not run on any of the new stacks. The router's own checker has not judged the 32 nm M7
fingers or the slotted straps against the technology LEF. The flow was not run from the floorplan
with the new grid, so the router has not yet routed around the fingers, and timing, which the
changed M7 blockage could move, was not looked at.
