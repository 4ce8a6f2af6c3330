Release 1.2
===========

Release 1.2 of Marostica-FMC is the layout, views and sign-off that ``make signoff`` builds at commit
f9ae527: the 1.0 layout from the committed 1.0 sources, the ECO of eco/1.1 on it, the ECO of eco/1.2 on
the 1.1 database (eco_1_2.rst), the views of the 1.2 layout, ``signoff run
signoff/marostica_fmc_1_2.toml --release`` and the project's own checks on it. Later commits change
records and documents only.

The run
-------

A fresh clone of f9ae527 beside the project's folder (so that the sign-off's lock comparison found the
locked limits), with no build folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` in 1 hour 5 minutes 22 seconds on this machine (largest process 12.3 GB resident, exit status
0). It built the 1.0 layout, the 1.1 ECO, the 1.2 synthesis and ECO, the 1.2 views, then the sign-off
and the own checks. The sign-off's lines, as printed (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 83 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  design       14 of 14 items passed, 172 s
    PASS  bench        18 of 18 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  crossings    8 of 8 items passed, 353 s
    PASS  electrical   13 of 13 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 393 s
    PASS  slack        42 of 42 items passed, 406 s
    PASS  corners      11 of 11 items passed, 407 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  macros       23 of 23 items passed, 606 s
    PASS  frozen       7 of 7 items passed, 795 s
    PASS  lvs          7 of 7 items passed, 829 s
    PASS  routing      6 of 6 items passed, 1089 s
    PASS  rtl          6 of 6 items passed, 1091 s
    PASS  power        5 of 5 items passed, 1131 s
    PASS  gatesim      24 of 24 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 1419 s
    PASS  ir           2 of 2 items passed, 1420 s
    PASS  mutants      2 of 2 items passed, 1496 s
    PASS  clocks       13 of 13 items passed, 1505 s
    PASS  exceptions   3 of 3 items passed, 1506 s
    PASS  sdc          23 of 23 items passed, 1507 s
    PASS  constrained  19 of 19 items passed, 1508 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        20 of 20 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS marostica_fmc: 31 passed; not applicable: antenna, levels, faults

The own checks that ``make signoff`` runs after it (``make eco-1.2-own-checks``):

::

    hold_report: PASS            (SS, TT, FF in func and shift; 12,647 func and 12,374 shift endpoints,
                                  as many as the sign-off)
    clock_report: PASS           (SS, TT, FF)
    cell_report: PASS (SLVT 0.0% of cells, limit 28%)
    scan_shift: PASS             (all 8 chains match scan_chains.txt)
    xcheck: PASS                 (RTL and netlist)
    exception_report: PASS       (func 20,152 endpoints in 26 exceptions, shift 21,336 in 8;
                                  41,488 in both modes)
    reset_domains: PASS          (0 register bits and macro pins read on another clock reached within
                                  the cycle, in 0 lines)
    own checks passed

``make eco-1.2-check-views THREADS=8``, run afterwards in the same clone on the views that it built
(1 min 53 s): check_lef PASS, check_liberty PASS at SS, TT and FF, check_views_sdc PASS in func and shift
at SS, TT and FF; view checks passed.

Rebuilt databases
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - clone's sha256
     - compared with
   * - 1.1 final DEF (build/eco/flow/final.def)
     - 83cb6fc73671b68b6509f549258b53e8c3a2c051113ddeac60bf9102612e09f8
     - equal to release 1.1's (release_1_1.rst, rebuild_1_1.rst)
   * - 1.2 final DEF (build/eco/1.2/flow/final.def)
     - 644c8c8734a13bf842e5e34da38fd4f1624fe2c7fe7092e07fd316313e259bb0
     - equal to the project's second 1.2 layout (eco_1_2.rst)

So the 1.1 stage, run with the generalized and fixed ECO scripts of 1.2 from a clean checkout, still
gives the 1.1 database. The clone's 1.2 GDS differs from the project's in its bytes; KLayout's layout
comparison (klayout.db.LayoutDiff, in a scratch script that is not committed) found the two layouts
equal, and the same script found the 1.2 and 1.1 GDS different.

Figures against the README
--------------------------

The run's report.json has 110 figures. Compared with the whole sign-off of commit 5e3956d in the
project's folder (same layout and views, eco_1_2.rst), from which the README's 1.2 figures come, all 110
are equal except the RTL simulation's run time (16.3 s against 20.0 s). The record check held them to
runs/signoff.csv (22 of 22). The main ones:

.. list-table::
   :header-rows: 1

   * - figure
     - README (whole sign-off of 5e3956d)
     - release run
   * - setup_slack_ns, hold_slack_ns
     - 0.027521, 0.011956
     - 0.027521, 0.011956
   * - cells added, removed, resized, moved; nets rerouted
     - 7,083, 5,934, 28, 0; 20,154
     - 7,083, 5,934, 28, 0; 20,154
   * - synth_cells, registers, placed_cells
     - 35,475, 9,975, 45,066
     - 35,475, 9,975, 45,066
   * - cell_area_um2, utilisation_pct
     - 7,089.67, 56.6
     - 7,089.67, 56.6
   * - power_mw, macro_power_mw, ir_drop_pct
     - 127.441, 115.273, 1.61
     - 127.441, 115.273, 1.61
   * - wire_length_um, timed_endpoints, excepted_endpoints, exceptions
     - 618,353, 45,219, 41,488, 38
     - 618,353, 45,219, 41,488, 38
   * - clock_skew_ns, clock_latency_ns (sign-off clocks)
     - 0.0329, 0.3437
     - 0.0329, 0.3437
   * - drc_stock_markers, drc windows
     - 47,822, 94 of 468
     - 47,822, 94 of 468
   * - mutants, control mutants
     - 28 of 30 (93.3%), 19 of 20 (95%)
     - 28 of 30 (93.3%), 19 of 20 (95%); survivors 21, 30 and 110
   * - bench figures (hit interval, line cycles, miss MB/s, entries)
     - 4443, 4, 2919, 48
     - 4443, 4, 2919, 48

The flow's own report lines in the clone equal those of eco_1_2.rst: func SS setup +2.6 ps and hold
+13.7 ps, shift SS +756.6 / +46.2 ps, func TT +253.1 / +12.3, func FF +354.8 / +11.8, shift FF +880.0 /
+14.6; hold cells 3,844 (304.5 um2, 4.30%); clk_core at SS 283.4 ps least, 316.6 ps latest, 33.2 ps of
skew. The own hold report's worst endpoints: +11.8 ps (FF, func, flop), macro pins +19.9 ps (FF), chain
crossings +43.7 ps (FF). The own clock report at SS: clk_core 35.7 ps of skew and 341.2 ps at the latest
sink with the 5% late derate, clk_host 18.0 and 225.1 ps, clk_mac 8.2 and 220.0 ps.

The views that the clone built equal the committed ones (rebuilt 7 of 7); their checksums are in the
README (Release 1.2) and eco_1_2.rst.

Power check and the locked macro power
--------------------------------------

The power check of this run, with signoff 1.6d, again loaded each macro with its Liberty power plus the
locked per-macro figure: macro_power_mw 115.27 mW, against the specification's 31.5 mW for the 23
macros. The pending row locked_macro_power stays as it was.

The layout picture of this layout, with the cells that 1.2 added marked, is eco_1_2_marked.png (made
from the project's 1.2 final DEF, which the clone's equals).

CI (``.ci/run`` in a fresh clone of 52a731a, which differs from f9ae527 in records and documents only,
with an empty HOME) passed in 16 minutes 45 seconds.

Not run
-------

- A separate ``--release`` sign-off in the project's own folder: only one whole sign-off runs at a time,
  and the clone's run is that sign-off on the same layout.
- The project target of 29 of 30 for the mutants: the run gives 28 of 30 (the sign-off's bar passes).
  Mutant 30 is argued equivalent (README, Status); the sign-off's proof of it stops at its 20 s limit.
