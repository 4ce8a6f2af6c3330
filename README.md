# Marostica-FMC

Marostica-FMC is the far-memory line cache slice of a disaggregation NIC. Host loads, write-through
stores and snoops arrive from the coherent link controller on the west edge and are looked up in a
four-way, 32 KB cache of 64-byte lines. Lines that miss are read from a memory server through the 100GbE
MAC on the east edge, with up to 48 misses in flight. The block is one flat level, `marostica_fmc`, on
ASAP7 at 900 MHz, with three asynchronous clocks plus scan and 23 SRAM macros.

The functional clocks are clk_core (1111 ps, north), clk_host (1000 ps, west) and clk_mac (1241 ps,
east), and scan_clk (10000 ps) clocks every flip-flop in mode shift. The macros hold the tags, the data,
the miss entries' state and waiter records, the fill buffer and the FIFO payloads.

![routed layout of release 1.3](runs/release_1_3_layout.png)

The routed layout of release 1.3, the current release: the picture of `make eco-1.3-layout`
(build/eco/1.3/flow/reports/final_layout.png), reduced to 174 kB with ImageMagick (`convert -resize 720x
-colors 128`).

## Targets and results

Figures are those of release 1.3: the sign-off and the own checks of its release run
(runs/release_1_3.rst) unless a row names another run. Layout runs are recorded in runs/.

| target | limit | measured | run |
|---|---|---|---|
| cells at synthesis | about 50,000 (estimate) | 35,475 (synth_cells), 9,975 registers, at MISS_ENTRIES = 48 | release run; runs/first_synthesis.rst has the sweep over 32 to 48 |
| hit rate (bench_hit_interval_ps) | at most 4500 ps | 4443 ps | release run, bench test=workload |
| a line at the host port (bench_line_host_cycles) | 4 consecutive host cycles | 4 | release run, bench test=workload |
| miss rate (round trips a us an entry) | at least 0.9 | 0.95 (2919 MB/s at 48 entries, server at 1.0 us) | release run, bench test=workload |
| hit latency, request FIFO to first response beat | within 6 core cycles | 6 | `make core-test` in the 1.2 copy (build/eco/1.2/src), whose RTL 1.3 keeps |
| one lookup a core cycle | 1 a cycle | 1.00 over bursts of misses to 4 new lines and of 32 misses to one line | `make core-test` in the 1.2 copy |
| tag read and four-way compare | cycles 1 and 2 | cycles 1 and 2 for all 67 lookups | `make core-test` in the 1.2 copy |
| setup at SS, 5% OCV, 30 ps uncertainty (35 ps clk_mac) | met | +77.8 ps (1.2: +27.5 ps) | release run, slack |
| hold at SS, TT and FF in func and shift | met | +11.5 ps | release run, slack |
| hold per corner, mode and endpoint class | met | worst +11.8 ps (FF, func, flop); macro pins +14.5 ps, chain crossings +42.2 ps (FF); every scan input behind a clock gate checked in shift (4,771 of 4,771) | release run, hold report |
| hold buffers | under 10% of cell area | 4.28% (3,776 cells, 299.2 um2) | release run, hold report |
| skew, insertion a functional domain | 80 ps; 350 ps at the latest sink at SS with the 5% late derate | clk_core 35.6 ps, 336.6 ps; clk_host 17.8 ps, 224.4 ps; clk_mac 8.8 ps, 219.3 ps | release run, clock report |
| SLVT | at most 28% of cells | 0% | release run, cell report |
| outline, utilization | 1.5:1, 52% at the start | 255.744 x 170.496 um die (1.5000:1, 43,603 um2), 52.0% at the start, 56.4% routed | release run, goals; `make check-floorplan` (1.0 placement) |
| ECO on the 1.1 database (goals of release 1.3, derived before the edit) | at most 150 cells added, 50 removed, 50 resized, 0 moved, 400 nets routed again | 134 cells added (133 of the edit, 1 repair buffer), 0 removed, 0 resized, 0 moved, 382 nets routed again; the configuration's goals, derived before the edit: 146, 20, 20, 0, 400 | release run, frozen and goals |
| static IR drop | 3% a rail | 1.61% (11.3 mV), at 127.3 mW with the macros at 115.3 mW | release run, ir |
| crossings, equivalence, netlist simulations | pass | crossings 8 of 8, equiv 6 of 6 and rtl 6 of 6 (against 1.2's netlist and RTL), frozen 7 of 7, goals 20 of 20, gatesim 24 of 24 | release run |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70%; this project's target: 29 of 30 and 19 of 20 | pass; 100% and 100%; 28 of 30 (93.3%, below the project's 29 of 30: mutant 30, Status), 19 of 20 | release run |
| reset-domain crossings, timing exceptions | none; every excepted endpoint named | none; 41,488 endpoints in 38 exceptions, all named | release run, reset domains and exception report |
| DRC, LVS, routing | clean | drc 3 of 3 (94 of 468 windows; 40,070 stock-rule markers; 1.2: 47,822), lvs 7 of 7, 0 router violations; the further draws of runs/drc_draws.rst were made on the 1.1 layout only | release run; runs/drc_draws.rst |
| scan shift through every chain, four-state reset | pass | 8 chains intact; no control output unknown after reset | release run, scan shift and X check |
| hand-off views read back | pass; handed-off constraints no more lenient than the project's | abstract, three timing views, two constraint files; no port group more lenient (limit 1 ps) | `make eco-1.3-check-views` in the release clone |

## Releases

| release | commit | change | state |
|---|---|---|---|
| 1.0 | 4867bc2 | layout, views and sign-off of the 1.0 sources | released, signed off (SIGNOFF PASS) |
| 1.1 | a8b389d | ECO on the 1.0 layout in which the host and MAC ports sample rst_core_n through two plain flops of their own clock (`fmc_reset_edge_sync`) | released, signed off (SIGNOFF PASS) |
| 1.2 | f9ae527 | ECO on the 1.1 layout that registers each FIFO end's reset in one flop of its own clock | released, signed off (SIGNOFF PASS); its layout is replaced by 1.3's |
| 1.3 | 9ba0d40 | the function of 1.2 as an edit of the 1.1 database at its points of change only: 134 cells added, 382 nets routed again | released, signed off (SIGNOFF PASS) |

The current release is 1.3. A clean clone of 9ba0d40 with `make signoff SIGNOFF_FLAGS=--release` gives
**SIGNOFF PASS** on it, and the project's own checks and the read-back of the views pass
(runs/release_1_3.rst). Release 1.3 has the function of release 1.2 and replaces its layout: the 1.1
database edited only where the function changed (runs/eco_1_3.rst). Release 1.2 is rebuilt by `make signoff`
at its commit, f9ae527. The figures at the macros rest on their typical-only views and are estimates, and
the items under Status are still open, among them the mutant score of 28 of 30 against this project's
target of 29 of 30. The 1.0 RTL is frozen at commit 44e051d; releases 1.1 to 1.3 change it only through
the patches in eco/1.1 and eco/1.2 (eco/1.3 patches constraint comments and a check's entries), which
`make eco-1.3-source` applies to a copy of the project, build/eco/1.3/src, whose rtl/ and constraints/
are the release's RTL and constraints. The notes of each release, with its release run, ECO figures and
views, are in the release notes.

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
again, goals derived before the edit, and a local layout (runs/eco_1_3.rst); the sign-off and the
project's own checks (`make signoff` runs both).

RTL freeze: the 1.0 RTL is frozen at commit 44e051d. A later change needs a reason from a report, a review
or a failing test, named in its commit, and comes as a patch in eco/ on a copy.

Open:

- The 1.3 edit: the search's committed list (eco/1.3/search.tcl) is not reproduced byte for byte by
  `make eco-1.3-search` (the run behind it had no pinned hash seed; a pinned run gives a list that reduces
  to 143 cells, not 133); `make eco-1.3-reduce` reproduces the committed edit list from it. The ready terms
  of u_host_port.snp_ready and u_mac_port.rx_ready take 27 cells of 1.2's logic where the goals' derivation
  foresaw a gate each, and the edit leaves five start nets without loads (runs/eco_1_3.rst).
- The fakeram and fakeregfile macros have no layout on this machine, so the GDS holds their LEF pins
  only, DRC and LVS see no more of them, and timing, power and drop at them are estimates.
- The locked macro power is added by the sign-off command to each macro's Liberty figure, so the power
  and IR checks load the grid with 115.3 mW of macros where the specification takes 31.5 mW
  (signoff/pending, locked_macro_power, a fault of the command, seen again with signoff 1.6d in the 1.2 and 1.3 release runs). The grid
  is judged at that higher load. A static drop is a resistive network's answer to its currents, and every
  node's drop grows with every current drawn, so a pass at 115.3 mW of macros bounds the drop at the
  specification's 31.5 mW.
- Mutant 30 of the 1.2 draw (fmc_async_fifo.sv, u_snp_fifo.rd_ending stuck at 1) survives, so the
  mutant score is 28 of 30, below this project's target of 29 of 30 for 1.2 and 1.3 (1.1: 29 of 30); the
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
  routes report the same 21 edges as 1.0 (runs/eco_1_3.rst).
- DRC windows: the draws of the sign-off's DRC on the 1.1 layout and the windows that none reached are in
  runs/drc_draws.rst; on 1.2 and 1.3 only the sign-off's own draw of 94 windows ran. Markers of rules that
  stock blocks also break are not judged (47,822 on 1.2, 40,070 on 1.3).
- Control mutant 110 (fmc_miss_table.sv, count_q cleared inverted) survives on 1.1, 1.2 and 1.3: the count is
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
| views/ | the hand-off views kept in the repository: abstract, timing views at SS, TT and FF, per-mode constraints, compressed netlist |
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
eco-1.3-edge-tests`), and the 1.0 layout through placement (`make ci-layout`): synthesis, floorplan,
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
| `make signoff` | rebuilds the 1.0 layout, the 1.1 ECO on it, the 1.2 synthesis, the 1.3 edit on the 1.1 database and 1.3's views, runs the whole sign-off of 1.3 (signoff/marostica_fmc_1_3.toml) and then the project's own checks on it; `SIGNOFF_FLAGS=--release` makes it a release run (release 1.2's layout is rebuilt at its commit, f9ae527) |
| `make eco-1.2-source`, `make eco-1.2`, `make eco-1.2-views`, `make eco-1.2-views-commit`, `make eco-1.2-own-checks`, `make eco-1.2-check-views`, `make eco-1.2-edge-tests`, `make eco-1.2-picture`, `make eco-1.2-frozen`, `make eco-1.2-goals` | the patched 1.2 copy in build/eco/1.2/src, the ECO's layout in build/eco/1.2/flow, its views and their copies in views/, own checks, view checks and unit tests (run in the copy), its picture with the new cells marked, and the generated `[frozen]` table and goals of its configuration |
| `make eco-1.3-source`, `make eco-1.3-search`, `make eco-1.3-reduce`, `make eco-1.3-points`, `make eco-1.3`, `make eco-1.3-views`, `make eco-1.3-views-commit`, `make eco-1.3-own-checks`, `make eco-1.3-check-views`, `make eco-1.3-edge-tests`, `make eco-1.3-picture`, `make eco-1.3-frozen` | the patched 1.3 copy in build/eco/1.3/src (1.2's patches and eco/1.3's), the search for the points of the 1.3 edit (about 30 to 45 minutes; writes eco/1.3/search.tcl once its proof passes), the reduction of the search's list to the edit list eco/1.3/points.tcl (about 10 minutes, proved again), the proof of the committed edit list with the timing of its points on the 1.1 database, the 1.3 layout in build/eco/1.3/flow (change and repair stages, finish), its views and their copies in views/, own checks, view checks and unit tests (run in the copy), picture and `[frozen]` table |
| `make eco-source`, `make eco`, `make eco-views`, `make eco-own-checks`, `make eco-check-views`, `make eco-picture` | the patched 1.1 copy in build/eco/src, the ECO's layout in build/eco/flow, its views, own checks and view checks (run in the copy), and its picture with the changed cells |
| `make reset-domains` | the reset-domain check of a synthesized netlist (RESET_NETLIST; default the 1.0 synthesis, which fails) |
| `make views`, `make views-commit`, `make check-views` | the hand-off views from the final database, their copies in views/, and their read-back checks |
| `make core-test`, `make core-test-fault` | the core's fixed timings (part of `make edge-tests`), and the same test failing on a copy with one more register |
| `make exception-report` | the endpoints of every timing exception by mode, held to its comment (passes on 1.1, 1.2 and 1.3 in their copies; the 1.0 constraints fail it) |
| `make congestion-map`, `make worst-paths`, `make drc-windows` | the congestion map before detailed routing, the five worst endpoints of each mode, the DRC windows checked by sign-off runs |

Every result is rebuilt from the committed files. build/ is not committed.
