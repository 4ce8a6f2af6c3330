# Marostica-FMC

Marostica-FMC is the far-memory line cache slice of a disaggregation NIC. Host loads, write-through
stores and snoops arrive from the coherent link controller on the west edge and are looked up in a
four-way, 32 KB cache of 64-byte lines. Lines that miss are read from a memory server through the 100GbE
MAC on the east edge, with up to 48 misses in flight. The block is one flat level, `marostica_fmc`, on
ASAP7 at 900 MHz, with three asynchronous clocks plus scan and 23 SRAM macros.

![placed layout at 48 miss entries](runs/place_48_cells.png)

The design is **not signed off**. See Status below.

## Targets and results

Figures come from commit 3400d21 and the runs that it records, unless a row says otherwise. Layout runs are recorded in runs/.

| target | limit | measured | run |
|---|---|---|---|
| cells at synthesis | about 50,000 (estimate) | 35,301, 9,965 registers, at MISS_ENTRIES = 48 | synthesis in `make ci` (runs/first_synthesis.rst has the sweep over 32 to 48) |
| hit rate (bench_hit_interval_ps) | at most 4500 ps | 4443 ps | bench test=workload |
| a line at the host port (bench_line_host_cycles) | 4 consecutive host cycles | 4 | bench test=workload |
| miss rate (round trips a us an entry) | at least 0.9 | 0.95 (2919 MB/s at 48 entries, server at 1.0 us) | bench test=workload |
| hit latency to the response FIFO | within 6 core cycles | 6 | core unit smoke test, not in the committed bench |
| placed setup at SS, 5% OCV, 30 ps uncertainty | within about 5% of 1111 ps | +113.1 ps, TNS 0, hold +27.3 ps, ideal clocks | runs/place_48_entries.rst, second placement |
| starting utilization, outline | 52%, 1.5:1 | 51.9%, 248.83 x 166.32 um | `make check-floorplan` |
| scan | 8 chains, lockup latches | 8 chains of 1240 to 1245 flops, 2 lockup latches | `make check-floorplan` |
| equivalence, placed netlist with chains against the RTL | proved | EQUIVALENT | `make lec-place` |
| bench, coverage, mutants | pass; 90% lines and branches; 26 of 30, 14 of 20 | pass; 100% and 100%; 26 of 30, 17 of 20 | `signoff run --only lock,design,bench,coverage,mutants` |
| early sign-off on the placed DEF | pass | PARTIAL with every judged check passed | `make early` |
| routed layout: setup at SS, hold at SS, TT, FF, both modes | met | flow's extraction: func SS +34.5 ps, hold worst +10.7 ps (shift FF); sign-off's slack, electrical and clocks checks alone: setup +46.1 ps, hold +10.2 ps, electrical 13 of 13, clocks 13 of 13 | runs/routed_layout.rst |
| skew, insertion a functional domain | 80 ps, 350 ps | clk_core 22.5 ps, 308.5 to 331.0 ps midway (358.4 ps latest late arrival with derates); clk_host 8.3 ps, 193.8 ps; clk_mac 10.6 ps, 181.5 ps | runs/routed_layout.rst |
| hold buffers | under 10% of cell area | 4.53% (3,880 cells) | runs/routed_layout.rst |
| SLVT | at most 28% of cells | 0% | runs/routed_layout.rst |
| router violations, antenna | none | 0, 0 (the kit has no antenna rules) | runs/routed_layout.rst |
| IR drop | 3% a rail | not run | |
| whole sign-off | SIGNOFF PASS | not run | |


## Status

Closed: the specification, interface, integration notes and review table; the Murphi models; the
whole RTL at 48 miss entries; the testbench with every review finding and model counterexample as a test;
coverage and mutants; placement on the planned floorplan with setup met at SS; a routed layout with a
GDS and hand-off views built by `make finish views`.

Open:

- No whole `signoff run` has been made on the routed layout. Of its checks only lock, design, bench,
  coverage, mutants, the early checks, and slack, electrical and clocks on the final DEF have run. Crossings, structure, equivalence on the routed netlist, grid,
  IR drop, power, DRC and LVS have not run, and signoff/marostica_fmc.toml has no [[crossing]] entries
  yet.
- clk_core's insertion is within 350 ps by the midway figure but 358.4 ps at the latest late arrival
  with derates.
- The project's own checks (`make own-checks`: hold report, clock report, cell report, scan shift through
  every chain, four-state reset) ran on an earlier routed layout; the four-state check then found
  scan_out unknown after reset, which the scan_mode gate on each scan output now removes, but the checks
  have not been run again on the final layout.
- The fakeram and fakeregfile macros have no layout on this machine, so the GDS holds their LEF pins
  only, and figures that rest on their typical-only Liberty views are estimates.
- The locked limits plan 100,000 cells, where the requirements estimate about 50,000. The first
  synthesis gives 35,301 cells at the largest accepted size of 48 miss entries, so the specification's
  planned size is about 35,000 cells, with no padding.
- RTL freeze has not been declared.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: micro-architecture, crossings, pipeline, sizes, floorplan, clocking, budgets |
| doc/interface.rst | ports, beat and frame formats, configuration, ordering outcomes, resets |
| doc/integration.rst | what the link controller, the MAC and the memory server must do |
| doc/design_review.rst | the review table with the test or run that covers each finding |
| protocol/findings.rst | the protocol model checks: scope, results, findings, seeded faults |
| runs/ | the table of layout runs (runs.csv) and a record of each run that decided something |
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
| `make signoff` | rebuilds the layout and runs the whole sign-off |

Every result is rebuilt from the committed files. build/ is not committed.
