# Marostica-FMC

Marostica-FMC is the far-memory line cache slice of a disaggregation NIC. Host loads, write-through
stores and snoops arrive from the coherent link controller on the west edge and are looked up in a
four-way, 32 KB cache of 64-byte lines. Lines that miss are read from a memory server through the 100GbE
MAC on the east edge, with up to 48 misses in flight. The block is one flat level, `marostica_fmc`, on
ASAP7 at 900 MHz, with three asynchronous clocks plus scan and 23 SRAM macros.

![routed layout](runs/closure_layout.png)

The whole sign-off gives **SIGNOFF PASS** on the 1.5:1 layout of commit 4867bc2 (runs/closure.rst), and
the project's own checks pass on it. The figures at the macros rest on their typical-only views and are
estimates, and the items under Status are still open. The RTL is frozen at commit 44e051d.

## Release 1.0

Release 1.0 is the layout, views and sign-off of commit 4867bc2 (runs/release.rst); the later commits
change records, documents and the floorplan check script (163dbcf), none of which
is an input of `make signoff`. A fresh clone of 4867bc2 ran `make signoff
SIGNOFF_FLAGS=--release THREADS=8` in 45 minutes 44 seconds: SIGNOFF PASS under the release bars, the own
checks passed, and every figure of runs/signoff.csv came out equal.
The hand-off views are in views/ (abstract, timing views at SS, TT and FF, per-mode
constraints, compressed netlist, checksums in runs/release.rst); the GDS and the SPEF of each corner are
rebuilt with `make views` into build/handoff. To rebuild every result from a clean checkout, run
`make signoff`. Closed and open items are under Status; the block is signed off with those open items
listed.

## Targets and results

Figures come from the whole sign-off and the own checks of runs/closure.rst unless a row names another
run. Layout runs are recorded in runs/.

| target | limit | measured | run |
|---|---|---|---|
| cells at synthesis | about 50,000 (estimate) | 35,278 (synth_cells), 9,965 registers, at MISS_ENTRIES = 48 | whole sign-off; runs/first_synthesis.rst has the sweep over 32 to 48 |
| hit rate (bench_hit_interval_ps) | at most 4500 ps | 4443 ps | whole sign-off, bench test=workload |
| a line at the host port (bench_line_host_cycles) | 4 consecutive host cycles | 4 | whole sign-off, bench test=workload |
| miss rate (round trips a us an entry) | at least 0.9 | 0.95 (2919 MB/s at 48 entries, server at 1.0 us) | whole sign-off, bench test=workload |
| hit latency, request FIFO to first response beat | within 6 core cycles | 6 | `make core-test` |
| one lookup a core cycle | 1 a cycle | 1.00 over bursts of misses to 4 new lines and of 32 misses to one line | `make core-test` |
| tag read and four-way compare | cycles 1 and 2 | cycles 1 and 2 for all 67 lookups | `make core-test` |
| setup at SS, 5% OCV, 30 ps uncertainty (35 ps clk_mac) | met | +77.9 ps | whole sign-off, slack |
| hold at SS, TT and FF in func and shift | met | +12.2 ps | whole sign-off, slack |
| hold per corner, mode and endpoint class | met | worst +11.8 ps (FF, func, flop); macro pins +14.5 ps, chain crossings +41.8 ps (FF) | `make hold-report` |
| hold buffers | under 10% of cell area | 4.29% (3,776 cells, 299.2 um2) | `make hold-report` |
| skew, insertion a functional domain | 80 ps; 350 ps at the latest sink at SS with the 5% late derate | clk_core 35.3 ps, 336.4 ps; clk_host 17.4 ps, 224.0 ps; clk_mac 8.8 ps, 219.2 ps | `make clock-report` |
| SLVT | at most 28% of cells | 0% | `make cell-report` |
| outline, utilization | 1.5:1, 52% at the start | 255.744 x 170.496 um die (1.5000:1, 43,603 um2), 52.0% at the start, 56.3% routed | whole sign-off, goals; `make check-floorplan` |
| static IR drop | 3% a rail | 1.61% (11.3 mV), at 127.2 mW with the macros at 115.3 mW | whole sign-off, ir |
| crossings, equivalence, netlist simulations | pass | crossings 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 | whole sign-off |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% | pass; 100% and 100%; 29 of 30, 20 of 20 | whole sign-off |
| DRC, LVS, routing | clean | drc 3 of 3 (94 of 468 windows; 39,914 stock-rule markers), lvs 7 of 7, 0 router violations | whole sign-off |
| scan shift through every chain, four-state reset | pass | 8 chains intact; no control output unknown after reset | `make scan-shift`, `make xcheck` |
| hand-off views read back | pass | abstract, three timing views, two constraint files | `make check-views` |

## Status

Closed: the specification, interface, integration notes and review table; the Murphi models; the
whole RTL at 48 miss entries, frozen at commit 44e051d; the testbench, coverage and mutants; the layout
from floorplan to GDS and the hand-off views (`make finish views`); the whole sign-off and the
project's own checks (`make signoff` runs both).

RTL freeze: the RTL is frozen at commit 44e051d. A later change to rtl/ or sim/macros/ needs a reason
from a report, a review or a failing test, named in its commit.

Open:

- The fakeram and fakeregfile macros have no layout on this machine, so the GDS holds their LEF pins
  only, DRC and LVS see no more of them, and timing, power and drop at them are estimates.
- The locked macro power is added by the sign-off command to each macro's Liberty figure, so the power
  and IR checks load the grid with 115.3 mW of macros where the specification takes 31.5 mW
  (signoff/pending, locked_macro_power, a fault of the command). The grid is judged at that higher load.
  A static drop is a resistive network's answer to its currents, and every node's drop grows with every
  current drawn, so a pass at 115.3 mW of macros bounds the drop at the specification's 31.5 mW.
- Detailed routing starts with 21 gcell edges one track over their adjusted capacity (runs/closure.rst,
  congestion map), at the data macros' pin edges and in the centre logic.
- DRC ran on 94 of the die's 468 windows in the whole sign-off; further draws and the windows that none
  reached are in runs/closure.rst. 39,914 markers of 14 rules that stock blocks also break were not
  judged.
- `make exception-report` fails: the comments of func.sdc:57/58/67/68 and shift.sdc:61/62 name fewer
  endpoints than the exceptions reach (runs/exceptions.rst). It is not part of the own checks.
- The own hold report times shift mode with the kit's clock-gate library, which passes no edge through a
  gate whose SE is held at 1, so scan inputs behind gates may go unchecked there; the sign-off's slack
  check times them.
- Mutant 19 survives and is equivalent to the design (runs/closure.rst, doc/design_review.rst L8). The
  core test measures one lookup a cycle over bursts of up to four new lines; a fifth new line in a row
  waits for a frame-queue slot.
- The handed-off constraints count port budgets from the mean clock arrival, which times clocked inputs
  up to 15 ps (SS) more leniently than the project's own constraints (doc/integration.rst).

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: micro-architecture, crossings, pipeline, sizes, floorplan, clocking, budgets |
| doc/interface.rst | ports, beat and frame formats, configuration, ordering outcomes, resets |
| doc/integration.rst | what the link controller, the MAC and the memory server must do, and the physical hand-off |
| views/ | the hand-off views kept in the repository: abstract, timing views at SS, TT and FF, per-mode constraints, compressed netlist |
| doc/design_review.rst | the review table with the test or run that covers each finding |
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

It runs `signoff run signoff/marostica_fmc.toml --only lock,design,bench,coverage,mutants`, the crossing unit
tests (`make edge-tests`), and the layout through placement (`make ci-layout`): synthesis, floorplan,
scan swap and stitching, placement with its stage checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), the equivalence proof of the placed netlist against the
RTL, the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
DEF.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator, outside sign-off |
| `make model` | the Murphi models and their seeded faults (about 10 to 17 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route` | the layout stages, each saving a database and a DEF in build/flow |
| `make signoff` | rebuilds the layout and the views, runs the whole sign-off and then the project's own checks; `SIGNOFF_FLAGS=--release` makes it a release run |
| `make views`, `make views-commit`, `make check-views` | the hand-off views from the final database, their copies in views/, and their read-back checks |
| `make core-test`, `make core-test-fault` | the core's fixed timings (part of `make edge-tests`), and the same test failing on a copy with one more register |
| `make exception-report` | the endpoints of every timing exception by mode, held to its comment |
| `make congestion-map`, `make worst-paths`, `make drc-windows` | the congestion map before detailed routing, the five worst endpoints of each mode, the DRC windows checked by sign-off runs |

Every result is rebuilt from the committed files. build/ is not committed.
