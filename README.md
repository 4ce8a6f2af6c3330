# Marostica-FMC

Marostica-FMC is the far-memory line cache slice of a disaggregation NIC. Host loads, write-through
stores and snoops arrive from the coherent link controller on the west edge and are looked up in a
four-way, 32 KB cache of 64-byte lines. Lines that miss are read from a memory server through the 100GbE
MAC on the east edge, with up to 48 misses in flight. The block is one flat level, `marostica_fmc`, on
ASAP7, with three asynchronous clocks plus scan and 23 SRAM macros, in two speed grades of the same
function, outline, pins and abstract, each synthesized and laid out on its own: 900 MHz (`marostica_fmc`)
and 1.0 GHz (`marostica_fmc_1ghz`).

The functional clocks are clk_core (1111 ps at 900 MHz, 1000 ps on the 1.0 GHz grade; north), clk_host
(1000 ps, west) and clk_mac (1241 ps, east), and scan_clk (10000 ps) clocks every flip-flop in mode
shift. The macros hold the tags, the data, the miss entries' state and waiter records, the fill buffer
and the FIFO payloads.

![routed layout of the 900 MHz grade](runs/release_1_6_900mhz_layout.png)

The routed layout of the 900 MHz grade: the picture of `make grade-900mhz-layout`
(build/grade/900mhz/src/build/flow/reports/final_layout.png), reduced to 171 kB with ImageMagick
(`convert -resize 720x -colors 128`). The 1.0 GHz grade's is runs/release_1_6_1ghz_layout.png.

## Targets and results

Figures are those of release 1.6's sign-off and own checks of each grade (runs/release_1_6.rst), whose
release run gave the same figures as the whole runs before it, unless a row names another run. Layout runs are recorded in runs/.

| target | limit | 900 MHz | 1.0 GHz grade | run |
|---|---|---|---|---|
| cells at synthesis | about 50,000 (estimate) | 35,425 (synth_cells), 9,976 registers | 35,328 (synth_cells), 9,976 registers | sign-off, size; runs/first_synthesis.rst has the sweep over 32 to 48 entries |
| hit rate (bench_hit_interval_ps) | at most 4500 ps (900 MHz), 4100 ps (1.0 GHz) | 4443 ps | 4004 ps (clk_core at 1001 ps in the bench) | sign-off, bench test=workload |
| a line at the host port (bench_line_host_cycles) | 4 consecutive host cycles | 4 | 4 | sign-off, bench test=workload |
| miss rate (round trips a us an entry) | at least 0.9 | 0.95 (2919 MB/s at 48 entries, server at 1.0 us) | 0.95 (2928 MB/s) | sign-off, bench test=workload |
| hit latency, request FIFO to first response beat | within 6 core cycles | 6 | 6 | `make grade-900mhz-edge-tests`, `make grade-1ghz-edge-tests` (core test) |
| one lookup a core cycle | 1 a cycle | 1.00 over bursts of misses to 4 new lines and of 32 misses to one line | 1.00, the same bursts | as above |
| tag read and four-way compare | cycles 1 and 2 | cycles 1 and 2 for all 67 lookups | cycles 1 and 2 for all 67 lookups | as above |
| setup at SS, 5% OCV, 30 ps uncertainty (35 ps clk_mac) | met | +77.7 ps | +72.7 ps at 1000 ps | sign-off, slack |
| hold at SS, TT and FF in func and shift | met | +8.0 ps | +13.6 ps | sign-off, slack |
| hold per corner, mode and endpoint class | met | worst +8.5 ps (FF, shift, flop), +9.8 ps in func (SS, flop); macro pins +11.4 ps; every scan input behind a clock gate checked in shift (4,771) | worst +14.3 ps (FF, shift, flop), +18.7 ps in func (FF, flop); macro pins +14.8 ps; every scan input behind a clock gate checked in shift (4,771) | hold report |
| hold buffers | under 10% of cell area | 4.28% (3,644 cells, 301.5 um2) | 3.91% (3,479 cells, 272.3 um2) | hold report |
| skew, insertion a functional domain | 80 ps; 350 ps at the latest sink at SS with the 5% late derate | clk_core 31.4 ps, 334.4 ps; clk_host 16.8, 234.6; clk_mac 7.4, 213.5 | clk_core 31.6 ps, 281.3 ps; clk_host 15.0, 197.3; clk_mac 4.1, 171.5 (SLVT clock cells) | clock report |
| SLVT | at most 28% of cells | 0% (LVT 4.3%, RVT 95.7% of 44,709) | 2.2% (982 cells; LVT 2.5%, RVT 95.3% of 43,997) | cell report |
| outline, utilization | 1.5:1, 52% at the start | 255.744 x 170.496 um die (1.5000:1, 43,603 um2), 52.0% at the start, 56.5% routed | the same die and core (its goals on the die's width and height pass); 52.0% at the start, 56.3% routed | sign-off, goals; `make grade-1ghz-ci-layout` (floorplan check) |
| static IR drop | 3% a rail | 1.61% (11.3 mV), at 127.3 mW with the macros at 115.3 mW | 1.73% (12.1 mV), at 134.4 mW with the macros at 121.4 mW | sign-off, ir and power |
| crossings, equivalence, netlist simulations | pass | crossings 8 of 8, equiv 6 of 6, rtl 6 of 6, goals 15 of 15, gatesim 24 of 24 | crossings 8 of 8, equiv 6 of 6, rtl 6 of 6, goals 11 of 11, gatesim 24 of 24 | sign-off |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70%; this project's target: 29 of 30 and 19 of 20 | pass (12 runs); 100% and 100%; 29 of 30 and 19 of 20 (survivors 21 and control 110) | the same: pass, 100%, 100%, 29 of 30 and 19 of 20 (survivors 21 and control 110) | sign-off |
| reset-domain crossings, timing exceptions | none; every excepted endpoint named | none; 41,530 endpoints in 38 exceptions, all named | none; 41,526 endpoints in 38 exceptions, all named | reset domains and exception report |
| DRC, LVS, routing | clean | drc 3 of 3 (94 of 468 windows; 40,895 stock-rule markers), lvs 7 of 7, 0 router violations | drc 3 of 3 (94 windows; 44,042 stock-rule markers), lvs 7 of 7, 0 router violations | sign-off; runs/drc_draws.rst |
| scan shift through every chain, four-state reset | pass | 8 chains of 1,241 to 1,247 flops intact; no control output unknown after reset | 8 chains of 1,241 to 1,247 flops intact; no control output unknown after reset | scan shift and X check |
| hand-off views read back | pass; handed-off constraints no more lenient than the project's | abstract, three timing views, two constraint files; no port group more lenient (limit 1 ps); abstract equal to release 1.3's | the same, and the abstract equals the 900 MHz one | `make grade-900mhz-check-views`; `make grade-1ghz-check-views` |
| ports refuse transfers while the logic behind them is in reset | no transfer taken | not met: transfers taken at up to three edges of the port's clock after rst_core_n falls are dropped | not met, the same | interface specification, Resets; Status |

## Releases

| release | commit | change | state |
|---|---|---|---|
| 1.0 | 4867bc2 | layout, views and sign-off of the 1.0 sources | released, signed off (SIGNOFF PASS) |
| 1.1 | a8b389d | ECO on the 1.0 layout in which the host and MAC ports sample rst_core_n through two plain flops of their own clock (`fmc_reset_edge_sync`) | released, signed off (SIGNOFF PASS) |
| 1.2 | f9ae527 | ECO on the 1.1 layout that registers each FIFO end's reset in one flop of its own clock | released, signed off (SIGNOFF PASS); its layout is replaced by 1.3's |
| 1.3 | 9ba0d40 | the function of 1.2 as an edit of the 1.1 database at its points of change only: 134 cells added, 382 nets routed again | released, signed off (SIGNOFF PASS); replaced by 1.5 |
| 1.4 | 24dfcaf | adds the 1.0 GHz grade, `marostica_fmc_1ghz`: the same function with clk_core at 1000 ps, laid out anew on 1.3's outline and pins, beside the unchanged 900 MHz layout of 1.3 | released, signed off (SIGNOFF PASS for both grades); replaced by 1.5 |
| 1.5 | 2b49fb9 | mends six faults of the function that lose, mix or stale data (eco/1.5), and lays out both grades anew from synthesis on 1.3's outline and pins | released, signed off (SIGNOFF PASS for both grades); replaced by 1.6 |
| 1.6 | ef70f33 | ends the restart after a core reset only on a configuration frame with restart acknowledge (eco/1.6), and lays out both grades anew from synthesis on 1.3's outline and pins | released, signed off (SIGNOFF PASS for both grades) |

The current release is 1.6, commit ef70f33: both grades, each with its own sign-off configuration
(signoff/marostica_fmc_900mhz.toml, signoff/marostica_fmc_1ghz.toml). A clean clone of ef70f33 with `make
signoff SIGNOFF_FLAGS=--release` gives **SIGNOFF PASS** for the 900 MHz grade (30 passed) and for the 1.0
GHz grade (30 passed), and the project's own checks and the read-back of the views pass for both
(runs/release_1_6.rst); its final DEFs equal those of the project's own runs. The figures at the macros
rest on their typical-only views and are estimates, and the items under Status are still open, among them
the core reset window at the ports, which does not meet the requirement. The 1.0 RTL is frozen at commit
44e051d; the release changes it only through the patches in eco/1.1, eco/1.2, eco/1.5 and eco/1.6 (eco/1.3,
eco/1.5 and eco/1.6 also patch constraint comments, check entries, the bench and the unit tests, and
grade/1ghz and grade/900mhz each grade's own constraints, checks and bench), which `make
grade-900mhz-source` and `make grade-1ghz-source` apply to copies of the project, build/grade/900mhz/src
and build/grade/1ghz/src, whose rtl/ and constraints/ are each grade's RTL and constraints. Earlier
releases are rebuilt by `make signoff` at their commits (1.4 at 1454de6, with its ECO flows); commits
before 1.4 do not hold the grade's locked limits, so such a rebuild fails its lock item against today's
lock. The notes of each release, with its release run, figures and views, are in the release notes.

## Status

Closed: the specification, interface, integration notes and review table; the Murphi models; the
whole RTL at 48 miss entries, frozen at commit 44e051d; the testbench, coverage and mutants; the layout
from floorplan to GDS and the hand-off views; releases 1.0 to 1.5 (release notes), with CI on the 1.0 GHz
grade's flow through placement with its own constraints and the equivalence of its placed netlist with
its RTL; release 1.6 (review case Z9): the restart after a core reset ends only on a configuration frame
with restart acknowledge, with a test in the bench that fails on the 1.5 RTL, and both grades synthesized
and laid out anew with their views, sign-off and own checks.

RTL freeze: the 1.0 RTL is frozen at commit 44e051d. A later change needs a reason from a report, a review
or a failing test, named in its commit, and comes as a patch in eco/ on a copy.

Open:

- Not met: no port may accept a transfer while the logic behind it is in reset. After rst_core_n falls,
  the host and MAC ports still take requests, snoops and rx frames at up to three edges of their own clock
  (edges 1 and 2 after the fall, or 3 when the first flop samples the fall late), while the core behind
  them is already in reset, and the flush drops them. The ports close only through `fmc_reset_edge_sync`,
  two flops of their own clock, so that their readies change only at clock edges (review case Z7;
  signoff/pending, core_reset_window). The interface specification states the window as it is.
- CI runs the flow through placement, its equivalence proof and the early sign-off on the 1.0 GHz grade
  only. The 900 MHz grade's constraints and netlist, which differ from the grade's in clk_core's period and
  the tx and rx bounds, are checked only by `make signoff`.
- The 1.0 GHz grade's port unit tests round each clock to an even period, so the MAC-port run meant as
  1241:1001 runs at 1240 against 1000 ps; the FIFO runs at 1000:1001 and 1241:1001 take their clocks as
  given.
- The fakeram and fakeregfile macros have no layout on this machine, so the GDS holds their LEF pins
  only, DRC and LVS see no more of them, and timing, power and drop at them are estimates.
- The locked macro power is added by the sign-off command to each macro's Liberty figure, so the power
  and IR checks load the grid with 115.3 mW of macros where the specification takes 31.5 mW
  (signoff/pending, locked_macro_power, a fault of the command, seen again with signoff 1.6d on both grades
  of release 1.6). The grid is judged at that higher load. A static drop is a resistive network's answer
  to its currents, and every node's drop grows with every current drawn, so a pass at 115.3 mW of macros
  bounds the drop at the specification's 31.5 mW.
- Mutant 21 (fmc_eth_parser.sv, slot_free[27] inverted) survives on both grades: at most four
  fill-buffer slots are ever in use, so no test reaches slot 27. Control mutant 110 (fmc_miss_table.sv,
  count_q cleared inverted) survives as in releases 1.1 to 1.4: the count is read only for an entry in
  use, which allocation writes first. The scores, 29 of 30 and 19 of 20, meet this project's targets.
- Detailed routing starts with gcell edges one track over their adjusted capacity (8 on the 900 MHz
  grade, 12 on the 1.0 GHz grade at their last global routes) and ends with 0 violations
  (runs/release_1_6_900mhz_congestion.png, runs/release_1_6_1ghz_congestion.png).
- DRC windows: only the sign-off's own draw of 94 of 468 windows ran on the release 1.6 layouts. Markers
  of rules that stock blocks also break are not judged.
- The 900 MHz grade's exception report and shift constraints name two gate pins of its netlist by
  instance name (grade/900mhz), where the shift-mode input exceptions also end; a new synthesis renames
  them, and the report then fails until the entries follow.
- The core test measures one lookup a cycle over bursts of up to four new lines; a fifth new line in a
  row waits for a frame-queue slot.
- A core reset shorter than one port cycle, with no port edge inside it, is not seen by the ports while
  the core and FIFOs reset; the specification's minimum length excludes it, and the unit tests count
  such pulses without judging them.
- After every core reset, power-on included, the slice is active only once it has applied a
  configuration frame with restart acknowledge (byte 49 bit 1), which the server sends after a reply with
  the restarted flag, with a session never sent before; from then on the server sends no session from
  before that frame (integration notes, memory server). Bring-up therefore takes two frames, and a server
  written for releases 1.0 to 1.5 leaves the slice not active. The mend assumes that frames reach the slice
  in the order that the server sends them. The message model's server learns of a core reset at once, so
  the model does not reach frames sent before the server knew of a reset; the bench's test session_return
  does (review case Z9).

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

It writes the 900 MHz grade's copy (`make grade-900mhz-source`) and runs `signoff run
signoff/marostica_fmc_900mhz.toml --only lock,design,bench,coverage,mutants` on it and the crossing and
port unit tests in it (`make grade-900mhz-edge-tests`); it writes the 1.0 GHz grade's copy and runs
`signoff run signoff/marostica_fmc_1ghz.toml --only lock,design,bench` (`make ci-grade`) and the unit
tests there (`make grade-1ghz-edge-tests`); and it runs the 1.0 GHz grade's flow through placement in its
copy with the grade's constraints (`make grade-1ghz-ci-layout`): synthesis, floorplan, scan swap and
stitching, placement with its stage checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), the equivalence proof of the placed netlist against the grade's
RTL, the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
DEF with the grade's configuration. CI does not run the 900 MHz grade's flow: its constraints and its
netlist are checked only by `make signoff`. CI needs patch and rsync, which `.ci/run` installs if they are
missing.

Other targets (GRADE is `900mhz` or `1ghz`):

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator, outside sign-off (on the 1.0 RTL in the project's root; in a grade's copy, on the grade's) |
| `make model` | the Murphi models and their seeded faults (about 10 to 17 minutes, outside CI) |
| `make signoff` | for each grade: its synthesis and layout, its views, its whole sign-off (signoff/marostica_fmc_900mhz.toml out build/signoff/marostica_fmc, signoff/marostica_fmc_1ghz.toml out build/signoff/marostica_fmc_1ghz), its own checks and the read-back of its views. `SIGNOFF_GRADES=900mhz` or `SIGNOFF_GRADES=1ghz` selects one, and `SIGNOFF_FLAGS=--release` makes it a release run |
| `make grade-GRADE-source`, `-synth`, `-layout`, `-views`, `-views-commit`, `-own-checks`, `-check-views`, `-edge-tests`, `-ci-layout`, `-signoff` | the grade's copy in build/grade/GRADE/src (the patches of eco/1.1, eco/1.2, eco/1.3, eco/1.5, eco/1.6 and grade/GRADE), its synthesis and layout there (build/grade/GRADE/src/build/flow), its views and their copies in views/ (900 MHz) or views/1ghz, own checks, view checks (with the abstract compared with the committed 900 MHz one), unit tests, the flow through placement with its checks, and its sign-off alone |
| `make synth`, `floorplan`, `place`, `cts`, `route` | the layout stages, each saving a database and a DEF in build/flow (of the 1.0 sources in the root, or of a grade in its copy) |
| `make reset-domains` | the reset-domain check of a synthesized netlist (RESET_NETLIST; default the 1.0 synthesis, which fails) |
| `make views`, `make views-commit`, `make check-views` | the hand-off views from the final database, their copies in views/, and their read-back checks |
| `make core-test`, `make core-test-fault` | the core's fixed timings (part of `make edge-tests`), and the same test failing on a copy with one more register |
| `make exception-report` | the endpoints of every timing exception by mode, held to its comment (passes on both grades in their copies; the 1.0 constraints fail it) |
| `make congestion-map`, `make worst-paths`, `make drc-windows` | the congestion map before detailed routing, the five worst endpoints of each mode, the DRC windows checked by sign-off runs |

The ECO flows of releases 1.1 to 1.3 (eco/eco.mk, the eco_* scripts in flow/, eco/frozen_*.py and the
configurations signoff/marostica_fmc.toml, signoff/marostica_fmc_1_2.toml and signoff/marostica_fmc_1_3.toml)
are no longer part of the build or CI. They stay in the tree as they were, and run at commit 1454de6
(release 1.4), where `make signoff` rebuilt the 1.0 layout, the 1.1 ECO and the 1.3 edit.

Every result is rebuilt from the committed files. build/ is not committed.
