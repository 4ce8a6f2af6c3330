Release 1.3: the edit at the points of change, its reduction and its layout
===========================================================================

Release 1.3 has the function of 1.2 on the 1.1 database, edited only where the function changed. The
earlier search runs and the first trial of the change stage are in runs/eco_1_3_search.rst. This record
holds the runs of 2026-12-25: the search with patterns from SAT, the clock-domain fault that its first
layout showed, the search's list, its reduction to the edit list that the layout takes, the layout, its
sign-off runs and the own checks. The release run of a clean clone is in runs/release_1_3.rst.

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

The search's list
-----------------

eco/1.3/search.tcl is run L's list with two kinds of change made after it, each found on the layout or its
checks and each fixed in the search as well (commits of the search say so):

- Register inputs. Five registers' inputs and the gates built from them read the reset synchronizers'
  own outputs; on the layout that slowed the core synchronizer's output from about 100 ps to 304 ps (section
  "How the first layout got there"). The search now takes a new register's input from the reset tree below
  the scan gating (any cell whose output is the reset or its inverse with scan off, the strongest driver of
  each value); the six nets that this gives replace the six that run L took, in 10 places.
- Scan chains. With scan off a scan input is no endpoint, so the search had moved
  u_req_fifo.u_rd_count_sync.stage1[5]/SI with the other loads of a net, and the inputs of two inverters
  (rebuffer170, rebuffer171) that drive scan inputs of the rx FIFO's synchronizer as well as logic; the
  own scan-shift check could not trace that chain. The SI and the two inverters' inputs are back on their
  nets, and two new inverters (eco13_chain_1, eco13_chain_2) give the two logic loads (_62150_/CI,
  rebuffer172/A) the function that the edit gave them. The search now leaves scan pins and the gates that
  drive them alone, and ``--check`` fails on a moved scan pin or driver input: on the list before this
  fix, 3 (exit 1); on the committed list, 0.

The search's list: 308 cells added, 720 load pins of start cells moved, proved equal to 1.2's synthesized
netlist (eco/1.3/search.txt gives every cell's and pin's reason). It holds 10 registers, 5 gates or
inverters for their inputs, 12 inverters and 11 gates for the signals of the change (a registered reset,
or its AND with a reset); 121 moved reset reads, 22 split gates with 60 copies, 14 terms (AND or OR gates
of a net with a registered reset); 179 version moves (a net computed with one reset replaced by a signal
of the change), most in place, the others with 156 copies; 38 cells of 1.2's logic for 4 endpoints that
no move mended. Laid out (the earlier session's runs, sections below), it added 311 cells and routed 687
nets again, over the goals (146 and 400) derived before the edit (runs/eco_1_3_search.rst).

The search's list is not reproduced byte for byte by ``make eco-1.3-search``: run L ran without a pinned
hash seed, and the search walks some sets in their iteration order; it also carries the two fixes above,
which the search now makes itself. A run of the search as ``make eco-1.3-search`` runs it (hash seed
pinned, run S1 below; 07:25-07:55 on 2026-12-25) proved a list of 298 cells and 720 moved pins.

The reduction
-------------

The search takes its moves round by round, each judged on the edit as it stands, and never takes one back.
A later move often leaves an earlier one redundant: a version move that changes a start gate in place
gives it the function that an earlier split copy of it computes, or brings a net that a pin was moved away
from back to the function that the pin reads now. On the search's list, evaluated by a scratch script (not
committed) on the 1,416 committed patterns and 4,096 random ones, 216 of the 308 new cells computed what
another net of the edited netlist computes, and 501 of the 720 moved pins read what their old nets compute
again.

``eco_points.py --reduce`` (make eco-1.3-reduce) takes those out, on the values over the patterns, until
none is left:

- a moved pin whose old net computes what the pin now reads goes back to its old net;
- the loads of a new gate whose output computes what another net computes move to that net, a start net
  before a new one, never into the gate's own fan-out, and only where the other net reads no register of
  a clock that the gate's output does not read (so that no path from another clock comes with it); new
  registers' inputs stay on the reset trees;
- a net that is constant with scan off takes no new loads (see below);
- a new gate left without loads is removed, and so is a new gate that only removed gates read;
- a copy of a start gate that is left without loads would move into that gate (none on this list).

The result is then proved equal to 1.2's netlist at every register input, macro pin and output; where the
sweep and SAT find endpoints that differ, their SAT patterns join the others and the steps are taken again
from the search's list. Run of 2026-12-25 on the search's list (build/eco/1.3/flow/reduce.log, 10 min on
one thread):

.. code-block:: text

   round 1: 34 gate merged, 178 gate removed, 501 pin back; 130 cells added, 219 load pins moved
   round 1: 8 endpoints not proved by the sweep, 0 equal by SAT, 8 patterns that tell the others apart
   round 2: 33 gate merged, 175 gate removed, 501 pin back; 133 cells added, 219 load pins moved
   proved: the reduced edit equals the new netlist at all 13429 register inputs, macro pins and outputs

In round 1 one merge fewer would have been right: eight endpoints differed where two nets agreed on the
patterns but not in function; with SAT's eight patterns the second round keeps those gates. A second run of
the reduction on the same inputs (09:08-09:18) wrote the same list (all lines but the first, which names
the input's path). The edit list eco/1.3/points.tcl is
the reduced list: 133 cells added, 219 load pins moved; ``make eco-1.3-points`` (``eco_points.py
--check``) applies it to the 1.1 layout's netlist again and proves it equal to 1.2's at all 13,429
endpoints, with 0 scan pins or their drivers changed and 0 endpoints reached from a new register of
another clock. eco/1.3/points_search.txt holds the search's report, the reduction's and each kept cell's
and moved pin's reason.

What the 133 cells are (points_search.txt, by reason): 10 registers, 4 gates for their inputs, 12
inverters and 11 gates for the signals of the change, 7 terms, 57 copies (split and version), and 32 cells
of 1.2's logic for the four endpoints that no move mended (u_host_port.snp_ready 12,
u_mac_port.rx_ready 15, u_rsp_fifo.wr_state[0] 3, u_rx_fifo.wr_state[0] 2). Against the goals'
derivation (146 cells: 10 registers, 5 inputs, 2 AND terms, 35 terms, 10 inverters, 3 ready gates, 8
split gates, 73 repair and hold cells) the copies (57 against 8) and the ready terms (27 cells of 1.2's
logic against 3 gates) are over it, the terms and the repair under it (7 against 35, 1 cell against 73);
the sum is within it.

Other orders of the search's moves
----------------------------------

The search tries its kinds of move in a fixed order (pin, split, term, version). Runs of 2026-12-25 with
other orders (``--order``) and with terms that may also take the AND of a new register with a reset, or a
reset alone (``--terms wide``), each on one thread from the committed patterns, all with the hash seed
pinned:

.. list-table::
   :header-rows: 1

   * - run
     - options
     - end
   * - S1
     - as ``make eco-1.3-search``
     - proved, 298 cells, 720 moved pins; reduced: 143 cells, 242 moved pins, laid out at 144 cells added
       (1 repair buffer), func SS +66.0 ps, 405 nets changed (new, pins changed or routed again) by a
       comparison of the two DEFs
   * - S2
     - pin, term, split, version
     - stopped at 493 cells, 2 endpoints left
   * - S3
     - pin, then term, split and version ranked together
     - stopped at 452 cells
   * - S4
     - as S2, wide terms
     - cone moves for 737 endpoints, 2,040 cells; stopped
   * - S5
     - as S3, wide terms
     - stopped at 525 cells
   * - S6
     - pin, term, version, split
     - cone moves for 741 endpoints, 2,044 cells; stopped
   * - S7
     - as S2, wide terms with resets
     - cone moves for 737 endpoints, 2,041 cells; stopped
   * - S8
     - as S1, wide terms with resets
     - proved, 398 cells, 751 moved pins; reduced: 267 cells, 286 moved pins

Taking terms before splits and versions leaves hundreds of endpoints that no later move mends; ranking
the kinds together or widening the terms gives larger lists. The committed list is the reduction of the
search's list (eco/1.3/search.tcl), the smallest found: 133 cells against S1's 143, and 219 moved pins
against 242. ``make eco-1.3-reduce`` reproduces it from the committed search list; ``make
eco-1.3-search`` gives S1's list, not the committed one.

Layout
------

Stages on the reduced list (make eco-1.3-layout, THREADS=8, 2026-12-25 09:11-09:15; logs
build/eco/1.3/flow/logs):

- 1_change (flow/eco_points.tcl): 133 cells added at the centre of the start cells that they meet, 219
  load pins moved, 5 start nets left without loads; 237 fill cells taken out where the new cells land;
  new cells legalized with every start cell locked, largest move from an anchor 35.33 um; 0 start cells
  moved or resized; 349 nets routed again; 0 router violations; func SS setup +57.1 ps. The ten registers
  hang on clock leaf nets of registers of their own end, each named in the log (u_req_fifo.rd_reset on
  clknet_leaf_64__12072_ with u_req_fifo.rd_started[5], u_rx_fifo.wr_reset on clknet_leaf_19__12074_
  with u_rx_fifo.wr_start[4], and so on).
- 2_repair (flow/eco_points_repair.tcl): 143 fill cells taken out beside the change's cells, then every
  start cell and net held (dont-touch and locked) but the 133 cells, the 340 nets whose pins the edit
  changed, and the 168 start cells that drive such a net (which may be sized, not moved); limits
  repaired, setup to a margin of 66 ps at func SS (1.1's own worst), hold to 8 ps. It added 1 buffer on a
  new net, sized 2 cells of the change (eco13_cell_1 OR2x2 and eco13_cell_256 INVx1, RVT to LVT) and no
  start cell, took out no more fill, routed 6 nets again, 0 router violations.
- final (flow/finish.tcl): 0 router violations, 0 antenna violations (the kit has no antenna rules), 0
  pins over a limit of slew, capacitance or fanout at SS, TT and FF.

Timing in the flow (final stage, one corner a session; 1.1 from the same reports of its final stage,
build/eco/flow/logs/final_*.log):

.. list-table::
   :header-rows: 1

   * - scene
     - 1.3 setup / hold WNS
     - 1.1 setup / hold WNS
   * - func SS
     - +66.0 / +12.3 ps
     - +66.3 / +13.5 ps
   * - func TT
     - +332.0 / +12.4 ps
     - +334.8 / +12.4 ps
   * - func FF
     - +375.7 / +11.8 ps
     - +386.9 / +11.8 ps
   * - shift SS, TT, FF
     - +796.5 / +46.8, +861.8 / +29.1, +899.0 / +14.5 ps
     - +796.9 / +46.5, +862.1 / +28.8, +899.2 / +14.5 ps

The func SS setup is 0.3 ps below 1.1's, within the 5 ps that the plan allows. Hold cells 3,776 (4.28% of
standard-cell area), as in 1.1. Clock trees at SS (final_ss.log, skew): clk_core 32.9 ps (1.1: 32.7),
clk_host 6.2 ps (6.1), clk_mac 8.1 ps (8.1); the trees have 5, 3 and 2 more sinks, the new registers.
A comparison of the 1.1 and 1.3 final DEFs' nets (own script, not the sign-off's count): 142 new nets,
208 nets whose pins changed, 34 routed again with the same pins.

Congestion: the congestion reports of both incremental global routes (reports/1_change_congestion.rpt,
reports/2_repair_congestion.rpt) list 21 gcell edges over capacity, at the same 21 boxes as the 1.0
route's final report (build/flow/reports/5_route_congestion_final.rpt, compared box by box with a sorted
list of the boxes). So the change adds none that the router reports; whether its incremental report counts
the change's own demand in full was not checked apart from that.

The layout with the change's cells marked (make eco-1.3-picture, reduced with ImageMagick ``convert
-resize 720x -colors 128``): runs/eco_1_3_marked.png. The new cells lie in small groups beside the FIFO
ends; the largest groups hold 28, 20 and 15 cells near (39.9, 112.2), (212.2, 92.7) and (212.2, 90.5) um
(build/eco/1.3/flow/logs/picture_eco.log).

A net that is constant with scan off
------------------------------------

The first layout of a reduced list (the same list before the rule, 131 cells) ended with 7 pins over the
slew limit at SS (final_ss.limits.rpt, worst _62163_/B2 at 342.5 ps against 320 ps), all on _12140_, the
inverse of scan_mode, which also feeds the select of the core clock mux (u_core_clock_mux.u_cell/A2). Two
new OR gates of the search computed 1 with scan off, as _12140_ does, and the reduction had moved their
loads (_61884_/B, _62163_/B2) to it. Such a merge holds only with scan off, and it loads a net of the
clock path. The reduction now gives a net that is constant with scan off no new loads; the two gates stay
(133 cells), and the final layout has 0 pins over a limit.

How the first layout got there
------------------------------

The stages were brought to timing on the search's list, before the reduction (2026-12-25, 04:40-05:52;
each run judged on its worst paths, then one fix; the edit of run L before the scan fix):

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
  changed. Fix: the drivers of changed nets may be sized. Then +65.9 ps, and +66.1 ps on the search's
  list.

The layout of the search's list (05:41-05:52) added 308 cells and 3 repair buffers, resized 2 start cells
(_38921_ and _61870_, RVT to LVT), took out 820 fill cells and routed 660 nets again, at func SS +66.1 ps.
Its sign-off run (``signoff run signoff/marostica_fmc_1_3.toml``, not ``--release``, 05:55-06:25) gave
SIGNOFF FAIL, 28 passed: goals (cells_added 311 against 146, nets_rerouted 687 against 400), rebuilt
(views/ then held 1.2's views) and record (runs/signoff.csv then held 1.2's figures) failed; equiv and rtl
against 1.2, frozen, slack (setup +77.9 ps, hold +11.7 ps), crossings, DRC, LVS, IR, gate simulation and
mutants passed, and so did the own checks in the 1.3 copy. That layout is replaced by the reduced list's.

Checks of the stages seen to fail
---------------------------------

- ``eco_points.py --reduce``: its proof found 8 endpoints that differ after the first round's merges
  (two nets equal on the patterns, not in function), as above, and the second round kept those gates.
  Its stops on a list not proved after ``--rounds`` rounds and on a kept cell without a reason in the
  search's report have not been seen to fail.
- ``eco_points.py --check``: on the trial's partial list (377 endpoints differ, 1,610 not proved, exit 1),
  on run F's list (38 endpoints reached from a new register of another clock, exit 1) and on the list
  before the scan fix (3 scan pins or their drivers changed, exit 1).
- flow/eco_points_repair.tcl stopped with "start cell _48783_ moved or changed in the repair" on a run
  in which the start cells were locked only after the repair (the repair's own legalization had moved
  it); they are now locked before it. The check that no held cell was resized has not been seen to fail.
- eco/frozen_table.py stopped on the repair's three buffers, which the points report did not name
  ("added cells that the points report does not name"), before it gave them their reason.

Record renewal
--------------

runs/signoff.csv held release 1.2's figures (review case W8), which the 1.3 layout falls outside of by
design (setup +77.8 ps against 1.2's +27.5 ps). Before the release run it was renewed on the reduced
list's layout: ``signoff run signoff/marostica_fmc_1_3.toml --only
size,placement,routing,power,slack,constrained,exceptions --record --out <own folder>`` (signoff 1.6d,
09:16-09:39): SIGNOFF PARTIAL, 7 passed (size, placement, slack 42 of 42, routing, power, exceptions,
constrained), record not applicable (13 figures written, not compared). The figures that moved:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - 1.3
   * - setup_slack_ns
     - 0.027521
     - 0.077815
   * - hold_slack_ns
     - 0.011956
     - 0.011522
   * - wire_length_um
     - 618,353
     - 554,354
   * - cell_area_um2
     - 7,089.67
     - 6,996.33
   * - power_mw
     - 127.441
     - 127.259
   * - timed_endpoints
     - 45,219
     - 45,215

The others (synthesis cells, die and core area, exceptions and their 41,488 endpoints, max delays, the
bench's figures) are as in 1.2.

Own checks
----------

The project's own checks in the 1.3 copy on the final layout (``make eco-1.3-own-checks`` with the
sign-off timing of the record run, THREADS=4, 09:23-09:33; log of the run kept outside the project):

- exception report: PASS, 41,488 endpoints under exceptions in both modes; the shift-mode input
  exceptions still end at _61884_/Y, whose loads the edit moved (the reduced list leaves it without
  loads as the search's list did), which eco/1.3/constraints.patch and checks.patch name (review W7).
- scan shift: PASS, all 8 chains match the stitched list, 0 mismatches (257 or 262 bits a chain).
- X check: PASS. Reset domains: PASS, 0 register bits or macro pins read on another clock reached within
  the cycle. Cell report: PASS, SLVT 0.0%.
- clock report: PASS at SS, TT and FF. At SS: clk_core skew 35.6 ps, 336.6 ps derated; clk_host 17.8 ps,
  224.4 ps; clk_mac 8.8 ps, 219.3 ps (release 1.2: 35.7 / 341.2, 18.0 / 225.1, 8.2 / 220.0). The ten new
  registers at SS (``sink:`` lines): u_req_fifo.rd_reset 306.5 ps, u_rsp_fifo.wr_reset 298.0,
  u_rx_fifo.rd_reset 296.5, u_snp_fifo.rd_reset 299.4, u_tx_fifo.wr_reset 303.5 (clk_core, 285.0 to
  320.6); u_req_fifo.wr_reset 213.3, u_rsp_fifo.rd_reset 212.6, u_snp_fifo.wr_reset 212.8 (clk_host,
  195.9 to 213.7); u_rx_fifo.wr_reset 204.2, u_tx_fifo.rd_reset 203.2 (clk_mac, 200.1 to 208.9). Each
  hangs on a leaf net of registers of its own end (section Layout), so its insertion is that leaf's.
- hold report: PASS at SS, TT and FF in both modes; worst flop hold in func 12.3 ps at SS, 12.4 ps at TT,
  11.8 ps at FF (u_host_port.req_beat from host_req_data, as in 1.1), macro pins 14.5 ps, chain crossings
  42.2 ps at FF.

``make eco-1.3-check-views`` (09:16-09:27): the abstract, the three timing views and the two constraint
files read back; view checks passed, no port group of the handed-off constraints more lenient than the
project's own (limit 1 ps).

What stays open
---------------

- The committed search list is not reproduced byte for byte by ``make eco-1.3-search`` (run L ran
  without a pinned hash seed and carries the two fixes above); ``make eco-1.3-reduce`` does reproduce the
  committed edit list from it. The search's own list as ``make eco-1.3-search`` writes it (S1) reduces to
  143 cells, which was laid out but is not the release's.
- The ready terms of u_host_port.snp_ready and u_mac_port.rx_ready take 27 cells of 1.2's logic where the
  derivation foresaw one gate each; no AND or OR of a start net with signals of the change was found for
  them (a resubstitution step was tried in the reduction, found none on S1's list and was not kept).
- Five start nets are left without loads (_12290_, _34254_, _36637_ of _61884_, net1269, net2564); their
  cells stay, since the edit removes no cell. _61884_/Y is the endpoint that the 1.3 patches name in the
  shift constraints.
- Whether the incremental global route's congestion report counts the change's own demand in full was
  not checked apart from comparing its 21 boxes with 1.1's.
- Carried from 1.2: mutant 30 and control mutant 110 (argued equivalent, proofs undecided), DRC windows
  that no draw reached, locked_macro_power (tool: row), the macros' missing layout.
