# Marostica-FMC

Marostica-FMC is the far-memory line cache slice of a disaggregation NIC. Host loads, write-through
stores and snoops arrive from the coherent link controller on the west edge and are looked up in a
four-way, 32 KB cache of 64-byte lines. Lines that miss are read from a memory server through the 100GbE
MAC on the east edge, with up to 48 misses in flight. The block is one flat level, `marostica_fmc`, on
ASAP7, with three asynchronous clocks plus scan and 23 SRAM macros, in two speed grades of the same
function, outline, pins and abstract: 900 MHz (release 1.3's layout) and 1.0 GHz (`marostica_fmc_1ghz`,
laid out anew at 1000 ps).

The functional clocks are clk_core (1111 ps at 900 MHz, 1000 ps on the 1.0 GHz grade; north), clk_host
(1000 ps, west) and clk_mac (1241 ps, east), and scan_clk (10000 ps) clocks every flip-flop in mode
shift. The macros hold the tags, the data, the miss entries' state and waiter records, the fill buffer
and the FIFO payloads.

![routed layout of the 1.0 GHz grade](runs/grade_1ghz_layout.png)

The routed layout of the 1.0 GHz grade: the picture of `make grade-layout`
(build/grade/1ghz/src/build/flow/reports/final_layout.png), reduced to 174 kB with ImageMagick (`convert
-resize 720x -colors 128`). The 900 MHz layout of release 1.3 is runs/release_1_3_layout.png.

## Targets and results

Figures are those of release 1.4's release run (runs/release_1_4.rst), the sign-off and own checks of
each grade, unless a row names another run. Its 900 MHz figures equal those of 1.3's own release run
(runs/release_1_3.rst), and its 1.0 GHz figures those of the grade's first whole sign-off
(runs/grade_1ghz.rst). Layout runs are recorded in runs/.

| target | limit | 900 MHz (1.3) | 1.0 GHz grade | run |
|---|---|---|---|---|
| cells at synthesis | about 50,000 (estimate) | 35,475 (synth_cells), 9,975 registers | 35,334 (synth_cells), 9,975 registers | sign-off, size; runs/first_synthesis.rst has the sweep over 32 to 48 entries |
| hit rate (bench_hit_interval_ps) | at most 4500 ps (900 MHz), 4100 ps (1.0 GHz) | 4443 ps | 4004 ps (clk_core at 1001 ps in the bench) | sign-off, bench test=workload |
| a line at the host port (bench_line_host_cycles) | 4 consecutive host cycles | 4 | 4 | sign-off, bench test=workload |
| miss rate (round trips a us an entry) | at least 0.9 | 0.95 (2919 MB/s at 48 entries, server at 1.0 us) | 0.95 (2928 MB/s) | sign-off, bench test=workload |
| hit latency, request FIFO to first response beat | within 6 core cycles | 6 | 6 | `make core-test` in the 1.2 copy; `make grade-edge-tests` |
| one lookup a core cycle | 1 a cycle | 1.00 over bursts of misses to 4 new lines and of 32 misses to one line | 1.00, the same bursts | as above |
| tag read and four-way compare | cycles 1 and 2 | cycles 1 and 2 for all 67 lookups | cycles 1 and 2 for all 67 lookups | as above |
| setup at SS, 5% OCV, 30 ps uncertainty (35 ps clk_mac) | met | +77.8 ps | +77.6 ps at 1000 ps | sign-off, slack |
| hold at SS, TT and FF in func and shift | met | +11.5 ps | +11.9 ps | sign-off, slack |
| hold per corner, mode and endpoint class | met | worst +11.8 ps (FF, func, flop); macro pins +14.5 ps | worst +13.1 ps (FF, func, flop); macro pins +13.7 ps; every scan input behind a clock gate checked in shift (4,771) | hold report |
| hold buffers | under 10% of cell area | 4.28% (3,776 cells) | 4.71% (4,061 cells, 330.8 um2) | hold report |
| skew, insertion a functional domain | 80 ps; 350 ps at the latest sink at SS with the 5% late derate | clk_core 35.6 ps, 336.6 ps; clk_host 17.8, 224.4; clk_mac 8.8, 219.3 | clk_core 33.2 ps, 310.1 ps; clk_host 15.7, 194.9; clk_mac 6.3, 171.8 (SLVT clock cells) | clock report |
| SLVT | at most 28% of cells | 0% | 3.5% (1,546 cells; LVT 4.8%, RVT 91.7%) | cell report |
| outline, utilization | 1.5:1, 52% at the start | 255.744 x 170.496 um die (1.5000:1, 43,603 um2), 52.0% at the start, 56.4% routed | the same die and core, fixed (goals die width 255.7 to 255.8 um, height 170.45 to 170.55 um pass); 52.0% at the start, 56.4% routed | sign-off, goals; `make check-floorplan` (1.0 and grade placements) |
| ECO on the 1.1 database (release 1.3 only) | at most 150 cells added, 50 removed, 50 resized, 0 moved, 400 nets routed again | 134 cells added, 0 removed, 0 resized, 0 moved, 382 nets routed again (goals derived before the edit: 146, 20, 20, 0, 400) | not an ECO | 1.3 release run, frozen and goals |
| static IR drop | 3% a rail | 1.61% (11.3 mV), at 127.3 mW with the macros at 115.3 mW | 1.73% (12.1 mV), at 134.6 mW | sign-off, ir and power |
| crossings, equivalence, netlist simulations | pass | crossings 8 of 8, equiv 6 of 6, rtl 6 of 6, frozen 7 of 7, goals 20 of 20, gatesim 24 of 24 | crossings 8 of 8, equiv 6 of 6, rtl 6 of 6, goals 11 of 11, gatesim 24 of 24 | sign-off |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70%; this project's target: 29 of 30 and 19 of 20 | pass; 100% and 100%; 28 of 30 (93.3%, below the project's 29 of 30: mutant 30, Status), 19 of 20 | the same: pass, 100%, 100%, 28 of 30 and 19 of 20 (survivors 21, 30 and 110) | sign-off |
| reset-domain crossings, timing exceptions | none; every excepted endpoint named | none; 41,488 endpoints in 38 exceptions, all named | none; 41,524 endpoints in 38 exceptions, all named | reset domains and exception report |
| DRC, LVS, routing | clean | drc 3 of 3 (94 of 468 windows; 40,070 stock-rule markers), lvs 7 of 7, 0 router violations | drc 3 of 3 (94 windows; 40,813 stock-rule markers), lvs 7 of 7, 0 router violations | sign-off; runs/drc_draws.rst |
| scan shift through every chain, four-state reset | pass | 8 chains intact; no control output unknown after reset | 8 chains of 1,240 to 1,247 flops intact; no control output unknown after reset | scan shift and X check |
| hand-off views read back | pass; handed-off constraints no more lenient than the project's | abstract, three timing views, two constraint files; no port group more lenient (limit 1 ps) | the same, and the abstract equals 1.3's (size, 707 pins, 823 obstruction rectangles) | `make eco-1.3-check-views`; `make grade-check-views` |

## Releases

| release | commit | change | state |
|---|---|---|---|
| 1.0 | 4867bc2 | layout, views and sign-off of the 1.0 sources | released, signed off (SIGNOFF PASS) |
| 1.1 | a8b389d | ECO on the 1.0 layout in which the host and MAC ports sample rst_core_n through two plain flops of their own clock (`fmc_reset_edge_sync`) | released, signed off (SIGNOFF PASS) |
| 1.2 | f9ae527 | ECO on the 1.1 layout that registers each FIFO end's reset in one flop of its own clock | released, signed off (SIGNOFF PASS); its layout is replaced by 1.3's |
| 1.3 | 9ba0d40 | the function of 1.2 as an edit of the 1.1 database at its points of change only: 134 cells added, 382 nets routed again | released, signed off (SIGNOFF PASS); built and signed off again in 1.4 |
| 1.4 | 24dfcaf | adds the 1.0 GHz grade, `marostica_fmc_1ghz`: the same function with clk_core at 1000 ps, laid out anew on 1.3's outline and pins, beside the unchanged 900 MHz layout of 1.3 | released, signed off (SIGNOFF PASS for both grades) |

The current release is 1.4, commit 24dfcaf: both grades, 1.3's 900 MHz layout and the 1.0 GHz grade, each
with its own sign-off configuration. A clean clone of 24dfcaf with `make signoff SIGNOFF_FLAGS=--release`
gives **SIGNOFF PASS** for 1.3 (31 passed) and for the grade (30 passed), and the project's own checks
and the read-back of the views pass for both (runs/release_1_4.rst); it rebuilt the 1.1 and 1.3 final
DEFs to their released sha256. The figures at the macros rest on their
typical-only views and are estimates, and the items under Status are still open, among them the mutant
score of 28 of 30 against this project's target of 29 of 30. The 1.0 RTL is frozen at commit 44e051d;
releases 1.1 to 1.4 change it only through the patches in eco/1.1 and eco/1.2 (eco/1.3 patches
constraint comments and a check's entries, and grade/1ghz the grade's constraints, checks and bench),
which `make eco-1.3-source` and `make grade-source` apply to copies of the project, build/eco/1.3/src
and build/grade/1ghz/src, whose rtl/ and constraints/ are each grade's RTL and constraints. Release 1.2
is rebuilt by `make signoff` at its commit, f9ae527. Commits before 1.4 do not hold the grade's locked
limits, which the lock now holds, so such a rebuild fails its lock item against today's lock; its other
checks are unaffected. The notes of each release, with its release run, figures and views, are in the
release notes.

## Status

Closed: the specification, interface, integration notes and review table; the Murphi models; the
whole RTL at 48 miss entries, frozen at commit 44e051d; the testbench, coverage and mutants; the layout
from floorplan to GDS and the hand-off views; release 1.0; the release 1.1 ECO of the core reset at the
ports, with its RTL, specification and bench changes, the reset-domain check, the exception report (now
passing and among the own checks), the hold report's shift sessions, and handed-off constraints that are
no more lenient than the project's own; release 1.2, the ECO of the FIFO ends' registered reset, with
its RTL, specification and test changes, the reset-domain check's rule inside a domain, its own sign-off
configuration with goals on the frozen figures, and the generalized ECO stage; release 1.3, the same
function as an edit of the 1.1 database at its points of change (review cases W1 to W8): a point search
with SAT patterns, a clock-domain rule and scan chains left alone, a reduction of its list that is proved
again, goals derived before the edit, and a local layout (runs/eco_1_3.rst); the 1.0 GHz grade
(review cases X1 and Y1 to Y6): its patches of constraints, checks and bench, its synthesis and layout at
1000 ps on 1.3's outline with three threshold flavours, SLVT clock cells and every input's buffer kept,
its views with an abstract equal to 1.3's, its sign-off configuration on the grade's locked limits and its
record (runs/grade_1ghz.rst); the sign-off and the project's own checks of both grades (`make signoff`
runs them).

RTL freeze: the 1.0 RTL is frozen at commit 44e051d. A later change needs a reason from a report, a review
or a failing test, named in its commit, and comes as a patch in eco/ on a copy.

Open:

- The 1.3 edit: the search's committed list (eco/1.3/search.tcl) is not reproduced byte for byte by
  `make eco-1.3-search` (the run behind it had no pinned hash seed; a pinned run gives a list that reduces
  to 143 cells, not 133); `make eco-1.3-reduce` reproduces the committed edit list from it. The ready terms
  of u_host_port.snp_ready and u_mac_port.rx_ready take 27 cells of 1.2's logic where the goals' derivation
  foresaw a gate each, and the edit leaves five start nets without loads (runs/eco_1_3.rst).
- The 1.0 GHz grade's port unit tests round each clock to an even period, so the MAC-port run meant as
  1241:1001 runs at 1240 against 1000 ps; the FIFO runs at 1000:1001 and 1241:1001 take their clocks as
  given. The grade's bench also changes case P2 of test=timeouts, whose server delay was fixed at 80 ns
  against a timeout of 124.4 ns at 1111 ps and now follows the timeout (review Y4).
- The exception report and the shift constraints' comment name the grade's shift endpoint by its
  synthesized cell name (_62272_/C1), as 1.2 and 1.3 name theirs, so a new synthesis of the grade must
  check it again.
- Older commits (releases 1.0 to 1.3) do not hold the grade's locked limits, which the lock now holds, so
  a rebuild at one of them fails its lock item against today's lock; their other checks are unchanged.
- The fakeram and fakeregfile macros have no layout on this machine, so the GDS holds their LEF pins
  only, DRC and LVS see no more of them, and timing, power and drop at them are estimates.
- The locked macro power is added by the sign-off command to each macro's Liberty figure, so the power
  and IR checks load the grid with 115.3 mW of macros where the specification takes 31.5 mW
  (signoff/pending, locked_macro_power, a fault of the command, seen again with signoff 1.6d in the 1.2 and
  1.3 release runs, and on the 1.0 GHz grade, whose macros count 121.4 mW of its 134.6 mW). The grid
  is judged at that higher load. A static drop is a resistive network's answer to its currents, and every
  node's drop grows with every current drawn, so a pass at 115.3 mW of macros bounds the drop at the
  specification's 31.5 mW.
- Mutant 30 of the 1.2 draw (fmc_async_fifo.sv, u_snp_fifo.rd_ending stuck at 1) survives, so the
  mutant score is 28 of 30, below this project's target of 29 of 30 for 1.2, 1.3 and the 1.0 GHz grade (1.1: 29 of 30); the
  sign-off's bar of 85% passes. It is argued equivalent: every snoop is one beat, and rd_end is the tag
  pipe's "stage 1 holds a snoop", true in every cycle after a snoop read except where the core reset has
  just cleared stage 1; the FIFO's read end has then registered the same reset, which blocks rd_fire and
  clears rd_in_transfer, so rd_continuing is never set. No test can then tell it from the design, and
  none was added. The sign-off's proof of it ran out of its 20 s limit, which patience does not lengthen
  (runs/eco_1_2.rst), so it stays a survivor; an undecided proof is not counted as a pass.
- Detailed routing starts with 21 gcell edges one track over their adjusted capacity (runs/closure.rst,
  congestion map), at the data macros' pin edges and in the centre logic; the 1.1 ECO leaves them as
  they were. The 1.2 change's incremental global route left 742 edges over their adjusted capacity (by
  803 tracks, all within their free tracks) before its detailed routing, which ended with 0 violations
  (runs/eco_1_2.rst); no congestion map of the 1.2 route was drawn. The 1.3 edit's incremental global
  routes report the same 21 edges as 1.0 (runs/eco_1_3.rst). The 1.0 GHz grade's last global route has
  12 edges over capacity by 13 tracks, and detailed routing ended with 0 violations; no map was drawn.
- DRC windows: the draws of the sign-off's DRC on the 1.1 layout and the windows that none reached are in
  runs/drc_draws.rst; on 1.2, 1.3 and the 1.0 GHz grade only the sign-off's own draw of 94 windows ran.
  Markers of rules that stock blocks also break are not judged (47,822 on 1.2, 40,070 on 1.3, 40,813 on
  the grade).
- Control mutant 110 (fmc_miss_table.sv, count_q cleared inverted) survives on 1.1, 1.2, 1.3 and the 1.0 GHz
  grade: the count is
  read only for an entry in use, which allocation writes first, so no test can tell it from the design;
  the sign-off's equivalence proof of it passed on the 1.0 sources and ran out of its limit on 1.1 and
  1.2 (survived again on 1.3), so the control score is 19 of 20 against 20 of 20 in 1.0. The mutant of slot_free[27]
  (fmc_eth_parser.sv; number 20 in 1.0 and 1.1, 21 in 1.2) survives as in 1.0: at most four fill-buffer
  slots are ever in use.
- The core test measures one lookup a cycle over bursts of up to four new lines; a fifth new line in a
  row waits for a frame-queue slot.
- A core reset shorter than one port cycle, with no port edge inside it, is not seen by the ports while
  the core and FIFOs reset; the specification's minimum length excludes it, and the unit tests count
  such pulses without judging them.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: micro-architecture, crossings, pipeline, sizes, floorplan, clocking, budgets |
| doc/interface.rst | ports, beat and frame formats, configuration, ordering outcomes, resets |
| doc/integration.rst | what the link controller, the MAC and the memory server must do, and the physical hand-off |
| views/ | the hand-off views kept in the repository: abstract, timing views at SS, TT and FF, per-mode constraints, compressed netlist; those of the 1.0 GHz grade in views/1ghz |
| doc/design_review.rst | the review table with the test or run that covers each finding |
| doc/release_notes.rst | release notes: the change, release run, ECO figures and views of each release, newest first |
| protocol/findings.rst | the protocol model checks: scope, results, findings, seeded faults |
| runs/ | the table of layout runs (runs.csv) and a record of each run that decided something |
| runs/signoff.csv | the figures of the whole sign-off, written by `signoff run --record`; later runs are held within 2% of them |
| tools/README.rst | the tools of each step, their versions, and the tool-specific files |

## Building and testing

The project needs the installed sign-off command `signoff` (the project's sign-off), Verilator, OpenROAD,
KLayout, Debian's rumur for `make model`, the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and the
synthesis, layout, simulation and equivalence tools named in tools/README.rst.

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It writes the patched 1.3 copy (`make eco-1.3-source`) and runs `signoff run signoff/marostica_fmc_1_3.toml
--only lock,design,bench,coverage,mutants` on it, the crossing and port unit tests in the copy (`make
eco-1.3-edge-tests`), the 1.0 GHz grade's copy (`make grade-source`) with `signoff run
signoff/marostica_fmc_1ghz.toml --only lock,design,bench` (`make ci-grade`) and its unit tests (`make
grade-edge-tests`), and the 1.0 layout through placement (`make ci-layout`): synthesis, floorplan,
scan swap and stitching, placement with its stage checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), the equivalence proof of the placed netlist against the
RTL, the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
DEF with the 1.0 sources. CI needs patch and rsync, which `.ci/run` installs if they are missing.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator, outside sign-off |
| `make model` | the Murphi models and their seeded faults (about 10 to 17 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route` | the layout stages, each saving a database and a DEF in build/flow |
| `make signoff` | both grades, each with a verdict of its own: rebuilds the 1.0 layout, the 1.1 ECO on it, the 1.2 synthesis, the 1.3 edit on the 1.1 database and 1.3's views, runs the whole sign-off of 1.3 (signoff/marostica_fmc_1_3.toml), its own checks and view checks; then synthesizes and lays out the 1.0 GHz grade, writes its views and runs its sign-off (signoff/marostica_fmc_1ghz.toml, out build/signoff/marostica_fmc_1ghz), own checks and view checks. `SIGNOFF_GRADES=1.3` or `SIGNOFF_GRADES=1ghz` selects one, and `SIGNOFF_FLAGS=--release` makes it a release run (release 1.2's layout is rebuilt at its commit, f9ae527) |
| `make grade-source`, `make grade-synth`, `make grade-layout`, `make grade-views`, `make grade-views-commit`, `make grade-own-checks`, `make grade-check-views`, `make grade-edge-tests`, `make grade-signoff` | the 1.0 GHz grade's copy in build/grade/1ghz/src (1.3's patches and those of grade/1ghz), its synthesis and layout there (build/grade/1ghz/src/build/flow), its views and their copies in views/1ghz, own checks, view checks (with the abstract compared with 1.3's) and unit tests, run in the copy, and its sign-off alone |
| `make eco-1.2-source`, `make eco-1.2`, `make eco-1.2-views`, `make eco-1.2-views-commit`, `make eco-1.2-own-checks`, `make eco-1.2-check-views`, `make eco-1.2-edge-tests`, `make eco-1.2-picture`, `make eco-1.2-frozen`, `make eco-1.2-goals` | the patched 1.2 copy in build/eco/1.2/src, the ECO's layout in build/eco/1.2/flow, its views and their copies in views/, own checks, view checks and unit tests (run in the copy), its picture with the new cells marked, and the generated `[frozen]` table and goals of its configuration |
| `make eco-1.3-source`, `make eco-1.3-search`, `make eco-1.3-reduce`, `make eco-1.3-points`, `make eco-1.3`, `make eco-1.3-views`, `make eco-1.3-views-commit`, `make eco-1.3-own-checks`, `make eco-1.3-check-views`, `make eco-1.3-edge-tests`, `make eco-1.3-picture`, `make eco-1.3-frozen` | the patched 1.3 copy in build/eco/1.3/src (1.2's patches and eco/1.3's), the search for the points of the 1.3 edit (about 30 to 45 minutes; writes eco/1.3/search.tcl once its proof passes), the reduction of the search's list to the edit list eco/1.3/points.tcl (about 10 minutes, proved again), the proof of the committed edit list with the timing of its points on the 1.1 database, the 1.3 layout in build/eco/1.3/flow (change and repair stages, finish), its views and their copies in views/, own checks, view checks and unit tests (run in the copy), picture and `[frozen]` table |
| `make eco-source`, `make eco`, `make eco-views`, `make eco-own-checks`, `make eco-check-views`, `make eco-picture` | the patched 1.1 copy in build/eco/src, the ECO's layout in build/eco/flow, its views, own checks and view checks (run in the copy), and its picture with the changed cells |
| `make reset-domains` | the reset-domain check of a synthesized netlist (RESET_NETLIST; default the 1.0 synthesis, which fails) |
| `make views`, `make views-commit`, `make check-views` | the hand-off views from the final database, their copies in views/, and their read-back checks |
| `make core-test`, `make core-test-fault` | the core's fixed timings (part of `make edge-tests`), and the same test failing on a copy with one more register |
| `make exception-report` | the endpoints of every timing exception by mode, held to its comment (passes on 1.1, 1.2, 1.3 and the 1.0 GHz grade in their copies; the 1.0 constraints fail it) |
| `make congestion-map`, `make worst-paths`, `make drc-windows` | the congestion map before detailed routing, the five worst endpoints of each mode, the DRC windows checked by sign-off runs |

Every result is rebuilt from the committed files. build/ is not committed.
