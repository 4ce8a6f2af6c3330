The 1.0 GHz grade: synthesis and layout at 1000 ps
===================================================

The grade is the released function (1.2's RTL, as 1.3's copy builds it) with clk_core at 1000 ps,
synthesized and laid out anew on 1.3's die and core (255.744 x 170.496 um) with 1.3's floorplan, pins,
M7 bands and grid. ``make grade-layout THREADS=8`` builds it in the grade's copy
(build/grade/1ghz/src, its layout in build/grade/1ghz/src/build/flow). The flow timed at 1000 ps from
its first run and met every scene from the tree stage on. Three runs were needed, for two faults that
the first run's sign-off and the second run's tree report showed. No RTL change was needed.

.. image:: grade_1ghz_layout.png

The routed layout of the third run, the grade's layout (reports/final_layout.png of the flow, reduced to
174 kB with ImageMagick, ``convert -resize 720x -colors 128``).

Synthesis
---------

Synthesis at SS with clk_core at 1000 ps, before any repair, with ideal clocks and wires estimated by
fan-out (results.txt and paths.txt of each run). The first ten failing ends lie on wide nets (the FIFO
read ends' reset and state fan-outs of 70 to 80 loads) that the layout's repairs buffer.

.. list-table::
   :header-rows: 1

   * - libraries
     - cells
     - worst slack
     - total negative slack
     - cells by flavour (RVT, LVT, SLVT)
   * - RVT and LVT, as 1.3
     - 35,463
     - -201.3 ps
     - -9,605 ps
     - 34,457, 983, 0
   * - RVT, LVT and SLVT (taken)
     - 35,357
     - -143.8 ps
     - -2,604 ps
     - 33,796, 782, 756

Both runs kept 9,975 registers. The floorplan took 1.3's outline as fixed values (``FLOW_OUTLINE``) and
the synthesized cells and macros filled 52.0% of the core (5,443 um2 of cells and 16,031 um2 of macros
over 251.424 x 164.160 um), inside the floorplan check's band of 51.5% to 52.5%.

Runs
----

Each run is the whole flow at THREADS=8 from the same synthesized netlist. Figures are the flow's own
(func SS unless named, 5% OCV, setup uncertainty 30 ps), from the stage logs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2, input buffers kept
     - run 3, SLVT clock cells (the grade)
   * - placement, setup WNS with ideal clocks
     - -17.5 ps
     - +14.1 ps
     - +14.1 ps (run 2's placement)
   * - clock trees, setup WNS; hold WNS at FF
     - +23.4 ps; +9.6 ps
     - +28.6 ps; +9.3 ps
     - +44.2 ps; +13.5 ps
   * - clk_core first and last sink at SS after the tree stage
     - 297.6, 320.6 ps
     - 326.5, 349.4 ps
     - 275.8, 294.6 ps
   * - global route, setup WNS before its repair
     - -1.8 ps
     - +0.2 ps
     - -2.5 ps
   * - routed and extracted, setup WNS
     - +123.7 ps
     - +115.0 ps
     - +63.5 ps
   * - routed, clk_core first and last sink at SS
     - 289.8, 314.6 ps
     - 314.0, 340.0 ps
     - 261.7, 287.8 ps
   * - final, hold WNS at SS, TT and FF (func); shift FF
     - +12.4, +12.6, +11.9 ps; +8.3 ps
     - (not read)
     - +18.4, +15.8, +13.1 ps; +13.3 ps
   * - hold cells, share of cell area
     - 3,952, 4.57%
     - 3,823, 4.35%
     - 4,061, 4.71%
   * - router violations; gcell edges over capacity at the last global route
     - 0; 20
     - 0; (not read)
     - 0; 12 (13 tracks)
   * - pins over a slew, capacitance or fanout limit after routing, repaired in the ECO stage
     - 0
     - 33
     - 31

Run 1 met every scene, but its sign-off (``signoff run signoff/marostica_fmc_1ghz.toml --only`` the
layout and timing checks, out build/signoff/grade_t1) failed ``electrical``: eight inputs
(mac_rx_tdata[16], [18], [22], [25], [28] and three more) met the D pins of their flops with no buffer,
and the view check's Liberty comparison differed by up to 9.5 ps at those inputs. Each of those inputs
had a buffer in the placed netlist (3_place.v) and none after the tree stage (4_cts.v), whose repairs
removed 596 buffers ("Removed 596 buffers" in 4_cts.log). Run 2 keeps every input's buffer
(``FLOW_PORT_BUFFERS=keep``; the command is in the layout tool's hook, tools/pnr_hooks.tcl).

Run 2's placement moved clk_core's tree 29 ps later: its latest sink came at 340.0 ps at SS after
routing, about 357 ps with the 5% late derate against the limit of 350 ps. The grade therefore takes
SLVT for every clock cell (``FLOW_CLOCK_VT=SL``): buffers, the clock gates and the clock muxes, with the
1.3 tree settings otherwise. Run 3 restarted from run 2's placement at the tree stage, and its latest
sink came at 294.6 ps after the tree and 287.8 ps after routing.

Run 3's worst setup path is u_miss_table.candidate_q[4] to candidate_q[0], the free-entry search over the
48 entries: a chain of 16 OA331, OA332 and AO332 cells, most of them SLVT, +63.5 ps. Run 1's worst was
u_miss_table.record_free_q[9] to head_q[28][0] at +123.7 ps, on another placement. The ends that the
plan expected to start near -35 to -45 ps at 1000 ps in RVT (u_miss_table.remaining_q, generation_q,
the data array's owed_q) were repaired by the change of threshold, sizing and buffering of the tree
and route stages: u_miss_table.remaining_q[31][5] had +165.7 ps in run 1, through a tag macro's output
and 14 SLVT cells.

A whole build from synthesis in one go at THREADS=8, in a scratch copy, gave run 3's final DEF to the
byte (sha256 6a95bfd8e221688dcab51f01b3e3b583791d6470c347aa0d0d651ed05ac6ffdc), so the layout of the
grade is the one that ``make grade-layout`` builds from the committed files.

Threshold mix
-------------

From the cell report (``make cell-report`` in the copy, which counts standard cells without taps and
fillers):

.. list-table::
   :header-rows: 1

   * - flavour
     - run 1 cells
     - run 3 cells
     - run 3 area
   * - RVT
     - 38,768 (87.0%)
     - 40,836 (91.7%)
     - 6,572.7 um2 (93.7%)
   * - LVT
     - 3,455 (7.7%)
     - 2,142 (4.8%)
     - 192.6 um2 (2.7%)
   * - SLVT
     - 2,361 (5.3%)
     - 1,546 (3.5%)
     - 251.1 um2 (3.6%)
   * - all
     - 44,584
     - 44,524
     - 7,016.4 um2

SLVT stays far under the limit of 28% of cells. The input and output buffers that the tree stage puts on
the ports are SLVT BUFx3 (656), and the clock trees' cells are SLVT in run 3.

Sign-off and own checks
-----------------------

``signoff run signoff/marostica_fmc_1ghz.toml --out build/signoff/marostica_fmc_1ghz -j 6`` on run 3's
layout, with the views of views/1ghz, 44 minutes from 12:42 (a scratch rebuild ran beside it for its
first ten minutes). Every check passed but ``record``, which had no row for the grade yet ("runs/signoff.csv
has no row for marostica_fmc_1ghz"); notes left out:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 304 s
    PASS  rtl          6 of 6 items passed, 766 s
    PASS  bench        18 of 18 items passed, 845 s
    PASS  electrical   13 of 13 items passed, 1048 s
    PASS  slack        42 of 42 items passed, 1052 s
    PASS  power        5 of 5 items passed, 1762 s
    PASS  gatesim      24 of 24 items passed, 1982 s
    PASS  ir           2 of 2 items passed, 1996 s
    PASS  clocks       13 of 13 items passed, 2334 s
    PASS  exceptions   3 of 3 items passed, 2334 s
    PASS  drc          3 of 3 items passed, 2498 s
    PASS  mutants      2 of 2 items passed, 2639 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL marostica_fmc_1ghz (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Its figures: setup +77.6 ps at func SS (u_miss_table.candidate_q[4] to candidate_q[0]), hold +11.9 ps,
134.6 mW at TT on test=workload (121.4 mW of it in the macros, with the locked macro power added by the
command), static drop 1.73% (12.1 mV, VSS), bench_hit_interval_ps 4004, bench_line_host_cycles 4, 2928
MB/s at 48 entries (0.953 round trips a us an entry), 35,334 synthesized cells, wire 553,290 um, 40,813
markers of stock rules on 94 windows, mutants 28 of 30 and 19 of 20 (survivors 21, 30 and 110, as on
1.3), coverage 100% of lines and branches.

The own checks, run in the copy on the same layout (``make grade-own-checks`` runs them all): hold report
PASS (worst func flop +13.1 ps at FF, macro pins +13.7 ps, lockup crossings +39.3 ps; 4,061 hold cells,
4.71% of cell area; all 4,771 scan inputs behind the clock gates checked in shift), clock report PASS
(clk_core 33.2 ps skew and 310.1 ps derated at SS, clk_host 15.7 and 194.9 ps, clk_mac 6.3 and 171.8 ps),
cell report PASS (SLVT 3.5%), scan shift PASS (8 chains, 1,240 to 1,247 flops), X check PASS, exception
report PASS (41,524 endpoints in both modes), reset domains PASS. The view checks (``make
grade-check-views``) passed: check_lef, check_liberty and check_views_sdc at SS, TT and FF, and the
abstract equal to 1.3's. ``make grade-edge-tests`` passed, with the core test's hit latency of 6 core
cycles, one lookup a cycle and the tag read and compare in cycles 1 and 2.

Checks and what was not run
---------------------------

The floorplan check (``make check-floorplan`` in the copy) first failed on run 2's placement with
"chain 4 does not reach scan_out[4]": placement repair had hung the scan input of
u_miss_table.head_q[29][2] seven buffers deep in the buffer tree of u_data_array.data_valid_q, and the
check followed buffers six deep. The chain itself was whole (it reached scan_out[4] after 1,247 flops
when traced through every buffer). The check now follows 16, and passes: 8 chains of 1,240 to 1,247
flops, all 9,969 scan flops, start 52.0%, placed 55.1%.

The exception report named 1.3's own shift endpoint (_61884_/Y) and plain flops at the ports' core-reset
inputs, and failed on the grade in both modes. In the grade the scan insertion takes
u_core_reset_host_sync.stage1 and u_core_reset_mac_sync.stage1 into the chains, and the shift-mode input
exceptions end at _62272_/C1, the OA332 before u_host_port.req_ready. The grade's patches name both, and
the report passes (41,524 endpoints in both modes).

Run 2's own figures after routing were read from the flow's log only; its hold at every corner and its
sign-off were not run.
