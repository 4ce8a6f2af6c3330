Release 1.3: search for the points of change (in progress, not released)
========================================================================

Release 1.3 is to have the function of 1.2 and replace its layout by the 1.1 database edited only at the
nets whose function changed. This record holds what was run towards it: the search for the points, an
experiment with whole-reset versions, and one run of the layout's change stage on a partial edit list.
No 1.3 layout, sign-off run or release exists; release 1.2 (f9ae527) stays the current release.

Method
------

``flow/eco_points.py`` compares the 1.1 layout's netlist (build/eco/flow/final.v, the start) with 1.2's
synthesized netlist (build/eco/1.2/src/build/synth/marostica_fmc.v). Registers, macros and inputs are cut
points; the ten registered resets that 1.2 adds are created in the start first, named as in 1.2, each with
its input built from start nets of equal value (the inverse of the end's reset, or for the port-side write
ends a gate of the port's reset and the core reset as the port sees it), so that they are cut points
matched to their 1.2 counterparts. Values are bit vectors of 8,192 biased random patterns, scan_en and
scan_mode at 0. Every endpoint (13,429 register inputs, macro pins and outputs) is compared; 1,444 differ
before the edit.

The search then takes, round by round, the moves that bring the start nearest to 1.2 in differing pattern
bits without taking any endpoint further away:

- pin: a load pin that reads one of the five resets that the new registers read (or its inverse) reads a
  signal of the change instead: a new register's output, the reset that a new register takes, the AND of
  a new register with a reset, or the AND of two new registers of one domain, each in either polarity;
- split: a gate that reads a reset is copied with its reset pin changed, and only the loads that need the
  new function move to the copy, through up to three levels of gates (buffers and inverters not counted);
- term: a two-input AND or OR of a net with a new register's output, for the loads that need it, on the
  1,200 nets that reach the most differing endpoints;
- version: a net whose loads need it computed with one reset replaced everywhere in its input logic by
  one signal of the change; the gates of that logic whose loads all lie inside it change in place, the
  others are copied (copies of one net and signal are shared).

Where no move helps, the search gives the endpoints that still differ the 1.2 netlist's logic for their
input (cone), built from start nets of equal value where there are some. The edit is then checked on a
second, independent pattern set and proved by an equivalence sweep of the whole edited start against the
1.2 netlist; any endpoint not proved stops the search. ``--check`` applies a committed edit list to the
start netlist and runs the same proof, and ``flow/eco_points.tcl`` applies an edit list to the routed 1.1
database (new cells placed at the centre of the start cells that they meet and legalized with every start
cell locked, fill taken out only under and beside them, only the nets whose pins changed routed again).

Search runs
-----------

``make eco-1.3-search`` with the search as committed beside this record (version moves, a new cell's input
from the strongest driver of its value; 2026-12-24, one thread, about 16 minutes; its log, excerpt):

.. code-block:: text

   eco_points: 13429 endpoints compared, 1437 differ before the edit (258573 pattern bits)
   eco_points: round 1 (pin): 118 moves, 1219 endpoints differ (95679 pattern bits)
   eco_points: round 2 (pin): 1 moves, 1217 endpoints differ (93869 pattern bits)
   eco_points: round 3 (split): 11 moves, 483 endpoints differ (67108 pattern bits)
   eco_points: round 4 (split): 9 moves, 206 endpoints differ (7916 pattern bits)
   eco_points: round 5 (pin): 1 moves, 198 endpoints differ (7529 pattern bits)
   eco_points: round 6 (split): 2 moves, 193 endpoints differ (7074 pattern bits)
   eco_points: round 7 (term): 3 moves, 193 endpoints differ (5769 pattern bits)
   eco_points: round 8 (version): 83 moves, 27 endpoints differ (733 pattern bits)
   eco_points: round 9 (term): 10 moves, 15 endpoints differ (604 pattern bits)
   eco_points: round 10 (term): 1 moves, 11 endpoints differ (592 pattern bits)
   eco_points: round 11 (cone): 11 endpoints take new logic, 84 cells
   eco_points: fresh patterns: 45 endpoints differ
   eco_points: 337 endpoints not proved equal to the new netlist

The 11 endpoints left after round 10 were the request FIFO's read end (rd_count_gray, rd_beats,
rd_in_transfer, rd_started, rd_valid, both payload macros' read enable), snp_ready and the response
FIFO's write state. The run did not print the edit's total cell count (it does now, per round). On the
second pattern set 45 endpoints still differ, and the sweep left 337 endpoints not proved, equal or not:
the first pattern set agreed with 1.2 where the functions differ only on rare inputs. So the moves were
judged on too few of the inputs that tell the functions apart, and no edit list was written.

The same search with four times the patterns (``--patterns``, now 32,768 by default; ``make
eco-1.3-search`` at 2026-12-24 23:47, about 25 minutes):

.. code-block:: text

   eco_points: 13429 endpoints compared, 1542 differ before the edit (1039137 pattern bits)
   eco_points: round 1 (pin): 119 moves, 1359 endpoints differ (389546 pattern bits), 36 cells
   eco_points: round 3 (split): 11 moves, 479 endpoints differ (186153 pattern bits), 82 cells
   eco_points: round 4 (split): 7 moves, 290 endpoints differ (31687 pattern bits), 85 cells
   eco_points: round 8 (term): 2 moves, 272 endpoints differ (23282 pattern bits), 93 cells
   eco_points: round 9 (version): 135 moves, 36 endpoints differ (3332 pattern bits), 232 cells
   eco_points: round 11 (term): 13 moves, 21 endpoints differ (2686 pattern bits), 253 cells
   eco_points: round 12 (term): 2 moves, 21 endpoints differ (2670 pattern bits), 255 cells
   eco_points: round 13 (cone): 21 endpoints take new logic, 107 cells, 362 in all
   eco_points: fresh patterns: 48 endpoints differ

More patterns found 105 more endpoints that differ before the edit, but the edit still misses on a
second set of the same size (48 endpoints), and the version moves copied 139 gates, so the edit is
over the goals (146 cells with repair) before repair. The run stopped at the second pattern set.

Fresh patterns as counterexamples (``extend_or_done`` in the search, committed with this record): once
no endpoint differs, a new pattern set of the same size is drawn, the patterns on which some endpoint
differs join the search's own, and the rounds go on. ``make eco-1.3-search`` at 2026-12-25 00:13 with
32,768 patterns, stopped by hand after four such steps at 01:00 (about 47 minutes):

.. code-block:: text

   eco_points: round 12 (cone): 21 endpoints take new logic, 107 cells, 360 in all
   eco_points: fresh patterns 1: 32 patterns on which some endpoint differs
   eco_points: round 18 (version): 12 moves, 11 endpoints differ (16 pattern bits), 376 cells
   eco_points: round 19 (cone): 11 endpoints take new logic, 24 cells, 400 in all
   eco_points: fresh patterns 2: 23 patterns on which some endpoint differs
   eco_points: round 25 (cone): 7 endpoints take new logic, 19 cells, 426 in all
   eco_points: fresh patterns 3: 19 patterns on which some endpoint differs
   eco_points: round 31 (cone): 6 endpoints take new logic, 15 cells, 450 in all
   eco_points: fresh patterns 4: 18 patterns on which some endpoint differs
   eco_points: round 34 (term): 5 moves, 15 endpoints differ (22 pattern bits), 455 cells

Each fresh set still finds about 20 patterns on which the edit differs from 1.2, and each step adds 20 to
40 cells. A likely cause, not yet shown: the moves and the fallback's reuse of start nets are accepted on
pattern agreement alone, so each step can bring in new differences on rare inputs; 1.2's cone edit
proved every start net that it reused, and the point search does not yet.

An earlier run of the same search without version moves (first inputs of equal value rather than the
strongest):

.. code-block:: text

   eco_points: 13429 endpoints compared, 1444 differ before the edit (262961 pattern bits)
   eco_points: round 1 (pin): 119 moves, 1223 endpoints differ (98402 pattern bits)
   eco_points: round 3 (split): 10 moves, 527 endpoints differ (54570 pattern bits)
   eco_points: round 6 (term): 4 moves, 362 endpoints differ (7967 pattern bits)

After round 6 that edit held 84 cells and 142 points. The 362 endpoints that still differed were mostly
the rx FIFO's write side (the two payload macros' wdata_in, 128 pins; side_rows, 45; the write pointers),
data-array queue and beat registers (about 60), and pointer bits of the other ends. On the rx write data
the difference shows on 7 of 8,192 patterns only, where rx_oversize holds (a frame at the size limit). The
cone fallback then gave the 362 endpoints 1.2's logic: 736 cells, 103 endpoints differing on the second
pattern set, 1,359 not proved. With version moves whose gates were all copied (before the in-place rule),
the same start reached 3 differing endpoints with 331 cells, over the goals.

Earlier variants of the search (no moves that take an endpoint further away, pair signals, moves on pins
already moved, deeper splits; each added after the one before stalled) stalled between 266 and 709
differing endpoints with 51 to 110 cells; one split the same gate up to four times, so copies are now
shared where their inputs are the same.

Whole-reset versions applied to whole endpoints (experiment, ``--versions``): 812 differing endpoints
equal the 1.2 netlist with one reset replaced everywhere in their input logic; building those versions,
with a copy of every gate whose loads need two versions or the old reset, took 422 copies and left 632
endpoints differing. The core reset reaches the FIFO ends' run and fire terms through gates that the tag
pipe, data array and miss table share, so most copies fall there; the version moves above take a net at
a time instead.

Proof of an edit list on a bad input
------------------------------------

``eco_points.py --check`` (the step that ``make eco-1.3-points`` runs before placement) was run on the
partial edit list of the stage trial below, which is not equal to 1.2: it failed as it should, exit 1,
with "random patterns: 377 of 13429 endpoints differ" and "1610 of 13429 endpoints not proved equal to
the new netlist". It has not yet run on an edit that is equal, since none exists.

Change stage on the partial edit list
-------------------------------------

The stage ``flow/eco_points.tcl`` ran once, on the round-6 edit list (84 cells, 280 moved load pins of
start cells; not equivalent to 1.2), on the 1.1 final database, to see the layout side of such an edit:

.. code-block:: text

   eco: 84 cells added, 280 load pins moved, 2 start nets left without loads
   eco: 214 fill cells taken out where new cells land; largest move from an anchor 17.13 um
   eco: 0 start cells moved or resized; 210 nets routed again
   eco: 0 router violations after detailed routing
   eco: func_ss setup WNS -486.9 ps, TNS -47121.1 ps, hold WNS 12.3 ps, TNS 0.0 ps
   eco: func_ff setup WNS 362.0 ps, TNS 0.0 ps, hold WNS 11.4 ps, TNS 0.0 ps

The stage took about a minute and a half. runs/eco_1_3_trial_marked.png is the trial's layout with its
new cells and the registered resets marked (flow/eco_picture.tcl on the trial's DEF, reduced with
ImageMagick ``convert -resize 720x -colors 128``): they lie in small groups beside the FIFO ends, the
largest 16 cells near (213, 112) um. The worst setup path runs from the core reset synchronizer
through INVx1 _37571_ (242 ps), whose net the search took as the input of the five core-side registered
resets and of a pair gate, and through INVx1 _41264_ (347 ps) to u_miss_table.remaining_q: the search
takes the first start net of equal value as a new cell's input, and those are weak inverters on the
design's worst paths. The new registers' outputs drive up to a hundred pins across an end unbuffered.
The timing of the points before the edit (``flow/eco_point_paths.tcl`` on the 1.1 database with its
extracted parasitics, same partial list, 334 points) gave +96.8 ps as the worst setup slack at func SS
through any point and +30.8 ps as the worst hold at func FF; the paths through _37571_/Y had +184.1 ps at
func SS before the edit loaded it. The 1.1 database's own worst paths in the same session: func SS setup
+66.3 ps and hold +12.3 ps (miss-table remaining_q). The incremental global route stored no congestion
markers of its own, and the stage's congestion report
holds the 21 markers of 1.1's route, so the change's own overflow was not measured.

Targets before the edit
-----------------------

The goals of 1.3's draft configuration (signoff/marostica_fmc_1_3.goals.toml) are derived from the RTL
change of eco/1.2 and from what the 1.1 netlist holds, before any edit: ten registers; five gates or
inverters for their inputs; two AND gates for the port-side write ends' synchronizers and rd_beats_seen;
one gate for each of the 35 terms that read an end's reset (write end: run and state walk; read end: run,
state walk, fire, clear and in-transfer) where the term shares its gate or reads no reset; ten inverters
for the polarity of the registered resets; three gates for the core reset in the ready terms; eight
copies of split gates; and one repair or hold cell for each of the 73 new nets: 146 cells added at most,
20 removed, 20 resized, 0 moved and 400 nets routed again.

Against them, no search run has yet given an edit to count: the partial edit of the earlier run held 84
cells with 362 endpoints still differing, and missed setup at SS by 487 ps before any repair.

What stays open
---------------

The items below are as this record left them. The search with patterns from SAT that followed, the
first edit proved equal to 1.2, its layout and its sign-off run are in runs/eco_1_3.rst; of the items
below, the proof and the buffering are settled there, the goals are not.

- No edit list proved equal to 1.2 within the goals. With version moves the search comes to 11 to 21
  differing endpoints, but a second pattern set still finds 45 to 48 that differ (with 8,192 or 32,768
  patterns), and the sweep does not prove 337; with 32,768 patterns the version moves copy 139 gates,
  which puts the edit over its goals. Fresh-pattern counterexamples (above) do not converge: about 20 per
  set, and the edit grows to 455 cells. Random patterns at these counts do not reach the inputs that tell
  these functions apart. The next steps: prove each move and each reused start net before taking it, take
  counterexamples from the equivalence proof of each endpoint as patterns, prefer moves in place over
  copies, and hold the cell count against the goals in every round.
- The search now takes the strongest driver of a value as a new cell's input, but the stage adds no
  buffer: a registered reset that drives up to a hundred pins needs a small buffer tree of its own.
- The 1.3 sign-off configuration, goals, views, record renewal and release run wait for the edit.
