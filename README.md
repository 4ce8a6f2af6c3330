# Marostica-FMC

Marostica-FMC is the far-memory line cache slice of a disaggregation NIC. Host loads, write-through
stores and snoops arrive from the coherent link controller on the west edge and are looked up in a
four-way, 32 KB cache of 64-byte lines. Lines that miss are read from a memory server through the 100GbE
MAC on the east edge, with up to 48 misses in flight. The block is one flat level, `marostica_fmc`, on
ASAP7 at 900 MHz, with three asynchronous clocks plus scan and 23 SRAM macros.

![routed layout](runs/signoff_whole_layout.png)

The whole sign-off gives **SIGNOFF PASS** on the routed layout of commit 30a92ea (runs/signoff_whole.rst),
and the project's own checks pass on it. The figures at the macros rest on their typical-only views and
are estimates, and the items under Status are still open. The RTL is frozen at commit 44e051d.

## Targets and results

Figures come from the whole sign-off and the own checks of runs/signoff_whole.rst unless a row names
another run. Layout runs are recorded in runs/.

| target | limit | measured | run |
|---|---|---|---|
| cells at synthesis | about 50,000 (estimate) | 35,278 (synth_cells), 9,965 registers, at MISS_ENTRIES = 48 | whole sign-off; runs/first_synthesis.rst has the sweep over 32 to 48 |
| hit rate (bench_hit_interval_ps) | at most 4500 ps | 4443 ps | whole sign-off, bench test=workload |
| a line at the host port (bench_line_host_cycles) | 4 consecutive host cycles | 4 | whole sign-off, bench test=workload |
| miss rate (round trips a us an entry) | at least 0.9 | 0.95 (2919 MB/s at 48 entries, server at 1.0 us) | whole sign-off, bench test=workload |
| hit latency to the response FIFO | within 6 core cycles | 6 | core unit smoke test, not in the committed bench |
| setup at SS, 5% OCV, 30 ps uncertainty (35 ps clk_mac) | met | +128.6 ps | whole sign-off, slack |
| hold at SS, TT and FF in func and shift | met | +10.9 ps | whole sign-off, slack |
| hold per corner, mode and endpoint class | met | worst +11.2 ps (FF, shift, flop); macro pins +13.2 ps, chain crossings +32.6 ps (FF) | `make hold-report` |
| hold buffers | under 10% of cell area | 4.53% (3,889 cells, 318.0 um2) | `make hold-report` |
| skew, insertion a functional domain | 80 ps, 350 ps | clk_core 21.0 ps, 337.3 ps; clk_host 14.2 ps, 198.5 ps; clk_mac 8.0 ps, 184.4 ps (SS, no derate) | `make clock-report` |
| SLVT | at most 28% of cells | 0% | `make cell-report` |
| outline, utilization | 1.5:1, 52% at the start | 253.152 x 170.640 um die (1.48:1), 51.9% at the start, 56.3% routed | whole sign-off, goals; `make check-floorplan` |
| static IR drop | 3% a rail | 1.50% (10.5 mV), at 127.2 mW with the macros at 115.3 mW | whole sign-off, ir |
| crossings, equivalence, netlist simulations | pass | crossings 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 | whole sign-off |
| bench, coverage, mutants | pass; 90% lines and branches; 85% and 70% | pass; 100% and 100%; 26 of 30, 17 of 20 | whole sign-off |
| DRC, LVS, routing | clean | drc 3 of 3 (94 of 468 windows), lvs 7 of 7, 0 router violations | whole sign-off |
| scan shift through every chain, four-state reset | pass | 8 chains intact; no control output unknown after reset | `make scan-shift`, `make xcheck` |

## Status

Closed: the specification, interface, integration notes and review table; the Murphi models; the
whole RTL at 48 miss entries, frozen at commit 44e051d; the testbench, coverage and mutants; the layout
from floorplan to GDS and the hand-off views (`make finish views`); the whole sign-off and the
project's own checks (`make signoff` runs both).

RTL freeze: the RTL is frozen at commit 44e051d. A later change to rtl/ or sim/macros/ needs a reason
from a report, a review or a failing test, named in its commit.

Open:

- The fakeram and fakeregfile macros have no layout on this machine, so the GDS holds their LEF pins
  only, DRC and LVS see no more of them, and timing, power and drop at the macros are estimates.
- The locked limits plan 100,000 cells, where the specification estimates about 50,000 and synthesis
  gives 35,278; and the locked macro power is added to each macro's Liberty figure, so the power and IR
  checks load the grid with 115.3 mW of macros where the specification takes 31.5 mW. Both stand in
  signoff/pending (locked_cells_limit, locked_macro_power).
- clk_core's insertion is 337.3 ps at SS without derates; the 5% late derate would put its latest sink
  over 350 ps.
- DRC ran on 94 of the die's 468 windows, and 128,725 markers of 16 rules that stock blocks also break
  were not judged.
- Seven mutants survive (19, 23, 29 and 30 over all modules; 99, 111 and 112 in control logic), and
  the bench does not measure the 6-cycle hit latency at the ports or one lookup per core cycle.
- The own checks' extraction leaves 126 drivers without parasitics; these were not looked into.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: micro-architecture, crossings, pipeline, sizes, floorplan, clocking, budgets |
| doc/interface.rst | ports, beat and frame formats, configuration, ordering outcomes, resets |
| doc/integration.rst | what the link controller, the MAC and the memory server must do |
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
| `make signoff` | rebuilds the layout, runs the whole sign-off and then the project's own checks |

Every result is rebuilt from the committed files. build/ is not committed.
