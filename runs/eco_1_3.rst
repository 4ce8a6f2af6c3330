Release 1.3: the edit at the points of change and its layout (not released)
===========================================================================

Release 1.3 is to have the function of 1.2 on the 1.1 database, edited only where the function changed.
The earlier search runs and the first trial of the change stage are in runs/eco_1_3_search.rst. This
record holds the runs of 2026-12-25: the search with patterns from SAT, the first edit proved equal to
1.2, the clock-domain fault that its layout showed, the edit that the layout now takes, its layout, and
the sign-off run of 1.3's configuration. 1.3 misses its goals on the frozen figures (cells added 311
against 146, nets routed again against 400), so it is not a release; release 1.2 (f9ae527) stays the
current one.

Patterns from SAT
-----------------

The earlier search judged its moves on random patterns only. The check of the trial's partial edit list
(``eco_points.py --check``) showed how far that falls short: 377 of 13,429 endpoints differ on 8,192
random patterns, while SAT on each endpoint's cone of the swept miter (``sat`` on the cone, then its
model written as a pattern) found a pattern for every one of the 1,610 endpoints that the sweep left
(run 01:51-02:11, 20 min, most of it 1,610 SAT calls). The search now:

- before the first round, proves the start (with the ten registers created) against 1.2 and takes a
  SAT pattern for up to ``--seed`` of the endpoints that differ, one of each register bus first; before
  any edit 2,497 endpoints differ under SAT (1,437 to 1,542 on random patterns alone);
- after each round in which no endpoint differs on the patterns, proves the edit, and takes a SAT pattern
  for up to ``--counterexamples`` endpoints that the proof leaves; each pattern is checked to tell its
  endpoint apart in the search's own values, else the search stops;
- can start from the patterns of earlier runs (``--cex``; ``--pack`` writes them compactly, in order).

Runs, each on one thread (search.log of each, excerpts; options as ``--patterns``/``--seed``/
``--counterexamples``):

.. list-table::
   :header-rows: 1

   * - run
     - options
     - course
     - end
   * - A
     - 32,768 / 512 / 128
     - proofs 1-3 left 182, 182, 177 endpoints; cells 365 to 499
     - stopped by hand, growing
   * - B
     - 8,192 / 512 / 128
     - proofs left 273, 189, 262, 1,635; cells to 555
     - stopped, growing
   * - C
     - 16,384 / 256 / 256
     - proofs left 217, 182, 148, 142; cells to 763
     - stopped, growing
   * - D
     - 32,768 / 1,024 / 256
     - proofs left 182, 173; cells to 445
     - stopped
   * - E
     - 8,192, the 1,416 patterns of A-D
     - proofs left 75, 52; cells to 424
     - stopped
   * - F
     - 16,384, the 1,416 patterns of A-D
     - proofs left 41, 35, 2, 1, then proof 5 passed
     - proved edit of 317 cells, 724 moved pins (03:52)
   * - L
     - as F, with the clock-domain rule below
     - proof 1 left 41, proof 2 passed
     - proved edit of 306 cells, 721 moved pins (04:32)

Runs A-D, which start from SAT patterns of the unedited start only, kept taking moves that later proofs
showed wrong, and mended them with new cells; starting from the union of their patterns (1,416,
committed as eco/1.3/counterexamples.gz) the search converged in two to five proofs.

A path between clock domains that the proof cannot see
------------------------------------------------------

Run F's edit passed the proof, and its change stage ended at func SS setup -1,110.6 ps: the worst paths
ran from u_req_fifo.wr_reset (clk_host) through OR terms of the search (``eco13_net_3 or
!u_req_fifo.wr_reset/QN`` and ``eco13_net_15 or u_req_fifo.wr_reset/QN``) into u_req_fifo.rd_beats and
rd_count_gray (clk_core), and from u_snp_fifo.wr_reset (clk_host) to u_mac_port.rx_ready (clk_mac). The
two terms mask each other in logic, so the combinational proof passed, but timing and the crossings see
the paths. The term moves had no clock-domain rule. Now every move (pin, split, term, version) is taken
only where all endpoints that the moved pin reaches within the cycle are in the clock domain of the
registers that the signal reads (clocks traced through buffers, clock gates and the scan clock muxes to
clk_core, clk_host or clk_mac; a macro's write pins take its write clock), and ``--check`` fails on any
endpoint that a new register reaches in another domain. On run F's list it failed as it should: "38
endpoints reached from a new register of another clock", exit 1. On run L's list it passes: 0.

The edit
--------

eco/1.3/points.tcl is run L's list with two kinds of change made after it, each found on the layout or its
checks and each fixed in the search as well (commits of the search say so):

- Register inputs. Five registers' inputs and the gates built from them read the reset synchronizers'
  own outputs; on the layout that slowed the core synchronizer's output from about 100 ps to 304 ps (next
  section). The search now takes a new register's input from the reset tree below the scan gating (any
  cell whose output is the reset or its inverse with scan off, the strongest driver of each value); the
  six nets that this gives replace the six that run L took, in 10 places.
- Scan chains. With scan off a scan input is no endpoint, so the search had moved
  u_req_fifo.u_rd_count_sync.stage1[5]/SI with the other loads of a net, and the inputs of two inverters
  (rebuffer170, rebuffer171) that drive scan inputs of the rx FIFO's synchronizer as well as logic; the
  own scan-shift check could not trace that chain. The SI and the two inverters' inputs are back on their
  nets, and two new inverters (eco13_chain_1, eco13_chain_2) give the two logic loads (_62150_/CI,
  rebuffer172/A) the function that the edit gave them. The search now leaves scan pins and the gates that
  drive them alone, and ``--check`` fails on a moved scan pin or driver input: on the list before this
  fix, 3 (exit 1); on the committed list, 0.

The committed list, proved by ``make eco-1.3-points`` (05:36-05:41): 308 cells added, 720 load pins of
start cells moved; all 13,429 register inputs, macro pins and outputs equal to 1.2's synthesized netlist
with scan off; 0 scan pins or their drivers changed; 0 endpoints reached from a new register of another
clock. A run of the committed search (``make eco-1.3-search``'s options, hash seed pinned, with the
register-input rule; 04:50-05:28) proved an edit of 308 cells and 723 moved pins that is not the committed
list: run L ran without a pinned hash seed, and the search walks some sets in their iteration order, so
the committed list is not reproduced byte for byte by the search target.

What the edit holds (eco/1.3/points_search.txt gives every cell and moved pin its reason; counts of run
L's list, to which the fixes above add two inverters):

- 10 registers, 5 gates or inverters for their inputs, 12 inverters and 11 gates for the signals of the
  change (a registered reset, or its AND with a reset);
- 121 moved reset reads, 22 split gates with 60 copies, 14 terms (AND or OR gates of a net with a
  registered reset, 14 cells);
- 179 version moves (a net computed with one reset replaced by a signal of the change), most of them in
  place, the others with 156 copies in all;
- 38 cells of 1.2's logic for 4 endpoints that no move mended.

Against the goals derived before the edit (146 cells added, runs/eco_1_3_search.rst): registers, their
inputs, the signals and the terms (10 + 5 + 23 + 14) are near the derivation's (10 + 5 + 10 + 35 + 3),
but the split copies (60 against 8) and the version copies (156, not foreseen) are not. The 1.1 netlist
shares gates between the FIFO ends' run, fire and clear terms and the miss table, data array and ports
that read them, so the new function of a term reaches its readers through gates that also serve readers
of the old function, and each such gate is copied. No edit of the goals' size was found.

Points timed on the 1.1 database before the edit (``make eco-1.3-points``, flow/eco_point_paths.tcl,
extracted parasitics; reports/points_paths.rpt): 875 points, worst setup through a point +82.1 ps at func
SS, worst hold +29.0 ps at func FF. 1.1's own worst paths in the same flow: +66.3 ps setup
(u_miss_table.remaining_q) and +12.3 ps hold.

Layout
------

Stages (make eco-1.3-layout, THREADS=8, 05:41-05:52; logs build/eco/1.3/flow/logs):

- 1_change (flow/eco_points.tcl): 308 cells added at the centre of the start cells that they meet, 720
  load pins moved, 5 start nets left without loads; 515 fill cells taken out under and beside the new
  cells; new cells legalized with every start cell locked, largest move from an anchor 19.74 um; 0 start
  cells moved or resized; 630 nets routed again; 0 router violations; func SS setup -15.2 ps. The ten
  registers hang on clock leaf nets of registers of their own end, each named in the log (u_req_fifo.
  rd_reset on clknet_leaf_64__12072_ with u_req_fifo.rd_started[5], u_rx_fifo.wr_reset on
  clknet_leaf_19__12074_ with u_rx_fifo.wr_start[4], and so on).
- 2_repair (flow/eco_points_repair.tcl): 301 fill cells taken out beside the change's cells, then every
  start cell and net held (dont-touch and locked) but the 308 cells, the 621 nets whose pins the edit
  changed, and the 263 start cells that drive such a net (which may be sized, not moved); limits
  repaired, setup to a margin of 66 ps at func SS (1.1's own worst), hold to 8 ps. It added 3 buffers on
  new nets (eco13_repair_load_slew8756-8758), sized 6 cells of the change and 2 start cells (_38921_
  OA21x2 and _61870_ NAND2x2, RVT to LVT of the same size), took out 4 more fill cells, routed 30 nets
  again, 0 router violations.
- final (flow/finish.tcl): 0 router violations, 0 antenna violations (the kit has no antenna rules), 0
  pins over a limit of slew, capacitance or fanout.

Timing in the flow (final stage, one corner a session; 1.1 from the same reports of its final stage,
build/eco/flow/logs/final_*.log):

.. list-table::
   :header-rows: 1

   * - scene
     - 1.3 setup / hold WNS
     - 1.1 setup / hold WNS
   * - func SS
     - +66.1 / +12.3 ps
     - +66.3 / +13.5 ps
   * - func TT
     - +331.8 / +12.4 ps
     - +334.8 / +12.4 ps
   * - func FF
     - +375.8 / +11.8 ps
     - +386.9 / +11.8 ps
   * - shift SS, TT, FF
     - +796.3 / +46.7, +861.7 / +29.0, +898.9 / +14.5 ps
     - +796.9 / +46.5, +862.1 / +28.8, +899.2 / +14.5 ps

The func SS setup is 0.2 ps below 1.1's, within the 5 ps that the plan allows. Hold cells 3,776 (4.27% of
standard-cell area), as in 1.1. Clock trees at SS (final_ss.log, skew): clk_core 32.7 ps (1.1: 32.7),
clk_host 6.9 ps (6.1), clk_mac 8.0 ps (8.1); the trees have 5, 3 and 2 more sinks, the new registers.

Congestion: the congestion reports of both incremental global routes (reports/1_change_congestion.rpt,
reports/2_repair_congestion.rpt) list 21 gcell edges over capacity, at the same 21 boxes as the 1.0
route's final report (build/flow/reports/5_route_congestion_final.rpt, compared box by box). So the change
adds none that the router reports; whether its incremental report counts the change's own demand in full
was not checked apart from that.

The layout with the change's cells marked (make eco-1.3-picture, reduced with ImageMagick ``convert
-resize 720x -colors 128``): runs/eco_1_3_marked.png. The new cells lie in small groups beside the FIFO
ends; the largest groups hold 48 and 35 cells near (212, 86) and (214, 93) um (build/eco/1.3/flow/logs/picture_eco.log).

How the layout got there (each run judged on its worst paths, then one fix; the edit of run L before the
scan fix, whose layout is otherwise the same):

- first layout: func SS -583.6 ps after the change stage. Worst path through eco13_cell_21, an AND of
  u_tx_fifo.wr_reset with the core reset, whose reset input the stage had taken from the nearest leaf of
  the core reset tree (rebuffer2393, 744 ps after the clock edge) where the pin that it replaced had read
  net2333 near the tree's top (+292.7 ps through it on 1.1). Fix: a new cell reads the copy in the
  reset's buffered tree that its moved pins read before, else the nearest copy. Then -146.6 ps, the worst
  path now 1.1's own remaining_q path with the synchronizer's output at 304 ps instead of about 100: five
  new registers read it directly. Fix: the register-input rule above. Change stage -15.5 ps.
- the repair, with only the change's cells free, ended at -21.0 ps: the resizer found no room beside cells
  that fill surrounded; with fill beside them taken out first, +46.9 ps, the worst path
  (u_miss_table.expired_q to u_req_fifo.rd_beats) running through start cells whose loads the edit had
  changed. Fix: the drivers of changed nets may be sized. Then +65.9 ps, and +66.1 ps on the final list.

Checks of the stages seen to fail
---------------------------------

- ``eco_points.py --check``: on the trial's partial list (377 endpoints differ, 1,610 not proved, exit 1),
  on run F's list (38 endpoints reached from a new register of another clock, exit 1) and on the list
  before the scan fix (3 scan pins or their drivers changed, exit 1).
- flow/eco_points_repair.tcl stopped with "start cell _48783_ moved or changed in the repair" on a run
  in which the start cells were locked only after the repair (the repair's own legalization had moved
  it); they are now locked before it. The check that no held cell was resized has not been seen to fail.
- eco/frozen_table.py stopped on the repair's three buffers, which the points report did not name
  ("added cells that the points report does not name"), before it gave them their reason.

Sign-off run
------------

``signoff run signoff/marostica_fmc_1_3.toml --out <own folder>`` (signoff 1.6d, not ``--release``),
05:55-06:25, on the final layout, its views in build/eco/1.3/handoff, and the 1.3 copy with its patches:

.. code-block:: text

   SIGNOFF FAIL marostica_fmc (not signed off): 28 passed; failed: rebuilt, goals, record; not applicable:
   antenna, levels, faults
   FAIL  rebuilt      1 of 7 items passed   (views/ holds release 1.2's views, which 1.3's differ from)
   FAIL  goals        18 of 20 items passed
           fail cells_added: 311 (at most 146)
           fail nets_rerouted: 687 (at most 400)
   FAIL  record       20 of 22 items passed
           fail setup_slack_ns: 0.077863, recorded as 0.027521 (within 0.0222)
           fail wire_length_um: 5.5586e+05, recorded as 6.1835e+05 (within 1.24e+04)
   PASS  frozen 7/7, equiv 6/6, rtl 6/6, slack 42/42, crossings 8/8, lvs 7/7, drc 3/3, ir 2/2,
         gatesim 24/24, bench 18/18, coverage 3/3, mutants 2/2, power 5/5, routing 6/6, and the rest

Figures of the run (report.json): setup slack +77.9 ps (1.1: +77.9 ps; 1.2: +27.5 ps; target at least
+70.0 ps), hold slack +11.7 ps (target at least +10.0 ps); cells added 311, removed 0, resized 2, moved 0
(goals 146, 20, 20, 0); nets routed again 687 (goal 400); 44,228 placed cells, 56.4%; wire 555,860 um;
127.27 mW; 41,488 excepted endpoints; DRC on 94 of 468 windows, 40,088 markers in 14 stock-broken rules
not judged (1.2: 47,822); mutants 28 of 30 (survivors 21 and 30, as in 1.2) and control 19 of 20 (110),
both above their bars. The equivalence and RTL checks compare the 1.3 layout's netlist with 1.2's
synthesized netlist and 1.2's RTL (the 1.3 copy), and pass.

The three failures:

- goals: the edit is over the goals derived before it (section "The edit"): 311 cells and 687 nets
  against 146 and 400. The goals stay as derived.
- rebuilt: views/ holds the views of release 1.2, the current release. 1.3 is not released, so its views
  (build/eco/1.3/handoff, ``make eco-1.3-views``) were not copied there and the comparison fails.
- record: runs/signoff.csv holds 1.2's figures (review case W8). 1.3's setup slack (+77.9 ps) and wire
  length (555,860 um) lie outside them by design, on the better side; the record was not renewed, since
  1.3 is not released.

An earlier sign-off run on the layout before the scan fix (05:20-05:35, stopped once the scan-shift
check showed the moved scan input) failed frozen 6 of 7: its ``except`` named 299 added cells that
change no kept item; the table now holds the ten registers in ``except`` and lists the other cells with
their reasons above it (frozen 7 of 7 in the run above).

Own checks
----------

The project's own checks, run in the 1.3 copy on the final layout (the commands of ``make
eco-1.3-own-checks``, one check at a time, 05:56-06:08, while the sign-off ran; logs in
build/eco/1.3/src/build/checks):

- exception report: PASS, 41,488 endpoints under exceptions in both modes. Before the 1.3 patches it
  failed in shift mode: the functional-input exceptions covered _61884_/Y, which their comment did not
  name (an AOI21 of the 1.1 layout whose loads the edit moved to new gates, so its output drives nothing
  and the timer ends those paths there). eco/1.3/constraints.patch and checks.patch name it in place of
  1.2's eco12_cell_588/C1 (review case W7).
- scan shift: PASS, all 8 chains match the stitched list, 0 mismatches. On the layout of the list before
  the scan fix it could not run ("scan path behind u_req_fifo.u_rd_count_sync.stage1[5]/SI through
  eco13_cell_254"), which is how the moved scan input was found.
- X check: PASS. Reset domains: PASS, 0 register bits or macro pins read on another clock reached within
  the cycle. Cell report: PASS, SLVT 0.0%.
- clock report: PASS at SS, TT and FF. At SS: clk_core skew 35.3 ps, 336.5 ps derated; clk_host 18.4 ps,
  225.1 ps; clk_mac 8.7 ps, 219.1 ps (release 1.2: 35.7 / 341.2, 18.0 / 225.1, 8.2 / 220.0). The ten new
  registers at SS, insertion and place in their tree (clock_ss.log, ``sink:`` lines): u_req_fifo.rd_reset
  306.6 ps, u_rsp_fifo.wr_reset 298.0, u_rx_fifo.rd_reset 297.2, u_snp_fifo.rd_reset 299.4,
  u_tx_fifo.wr_reset 303.5 (clk_core, earliest sink 285.1, latest 320.5); u_req_fifo.wr_reset 214.3,
  u_rsp_fifo.rd_reset 212.4, u_snp_fifo.wr_reset 214.0 (clk_host, 196.0 to 214.3; u_req_fifo.wr_reset is
  the latest host sink); u_rx_fifo.wr_reset 203.5, u_tx_fifo.rd_reset 202.9 (clk_mac, 200.0 to 208.7).
- hold report (after the sign-off's timing was written): PASS at SS, TT and FF in both modes; worst flop
  hold in func 12.3 ps at SS, 12.4 ps at TT, 11.8 ps at FF (u_host_port.req_beat from host_req_data, as
  in 1.1), macro pins 14.5 ps at FF.

What stays open
---------------

- The goals on the frozen figures: 311 cells added against 146 (the issue's ceiling is 150) and 687 nets
  routed again against 400. The split and version copies (216 gates) come from gates that the 1.1
  netlist shares between readers of the old and the new function; a smaller edit would need moves that
  change such gates in place for all their readers, proved together, which the search does not yet try.
  No ``--release`` run, no record renewal (W8), no 1.3 views in views/, and the README's targets table
  keeps release 1.2's figures.
- The committed edit list is not reproduced byte for byte by ``make eco-1.3-search``: run L ran without a
  pinned hash seed, and the list carries the two fixes (register inputs, scan chains) that the search now
  makes itself; a pinned run of the search proved a different edit of 308 cells and 723 moved pins, which
  was not laid out.
- Five start nets are left without loads (their cells stay, since the edit removes no cell); one of them,
  _61884_/Y, is the endpoint that the 1.3 patches name in the shift constraints.
- Whether the incremental global route's congestion report counts the change's own demand in full was
  not checked apart from comparing its 21 boxes with 1.1's.
- Carried from 1.2: mutant 30 and control mutant 110 (argued equivalent, proofs undecided), DRC windows
  that no draw reached, locked_macro_power (tool: row), the macros' missing layout.
