Release 1.3
===========

Release 1.3 of Marostica-FMC is the layout, views and sign-off that ``make signoff`` builds at commit
9ba0d40: the 1.0 layout from the committed 1.0 sources, the ECO of eco/1.1 on it, the 1.2 synthesis, the
1.3 edit of the 1.1 database (eco/1.3/points.tcl; eco_1_3.rst), the views of the 1.3 layout, ``signoff
run signoff/marostica_fmc_1_3.toml --release`` and the project's own checks on it. Later commits change
records and documents only.

The run
-------

A fresh clone of 9ba0d40 beside the project's folder (so that the sign-off's lock comparison found the
locked limits), with no build folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` under ``env
-i`` with only PATH, an empty HOME, FLOW_HOME and PDK_ROOT set, from 09:40 to 10:37 on 2026-12-25
(56 minutes 39 seconds, exit status 0). A first start at 09:39 with PATH and HOME alone stopped in synthesis
after 1 s ("cannot read /platforms/asap7/lib/..."): the platform's path comes from FLOW_HOME, which
.ci/run sets and the machine's environment holds. The run built the 1.0 layout, the 1.1 ECO, the 1.2
synthesis, the 1.3 edit's proof and layout, the 1.3 views, then the sign-off and the own checks. The
sign-off's lines, as printed (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 71 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  design       14 of 14 items passed, 185 s
    PASS  crossings    8 of 8 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  bench        18 of 18 items passed, 225 s
    PASS  macros       23 of 23 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  electrical   13 of 13 items passed, 334 s
    PASS  corners      11 of 11 items passed, 346 s
    PASS  slack        42 of 42 items passed, 348 s
    PASS  frozen       7 of 7 items passed, 409 s
    PASS  equiv        6 of 6 items passed, 618 s
    PASS  lvs          7 of 7 items passed, 689 s
    PASS  rtl          6 of 6 items passed, 900 s
    PASS  routing      6 of 6 items passed, 1013 s
    PASS  gatesim      24 of 24 items passed, 1079 s
    PASS  power        5 of 5 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 1519 s
    PASS  exceptions   3 of 3 items passed, 1524 s
    PASS  clocks       13 of 13 items passed, 1524 s
    PASS  sdc          23 of 23 items passed, 1527 s
    PASS  constrained  19 of 19 items passed, 1528 s
    PASS  mutants      2 of 2 items passed, 1580 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        20 of 20 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS marostica_fmc: 31 passed; not applicable: antenna, levels, faults

The own checks that ``make signoff`` runs after it (``make eco-1.3-own-checks``):

::

    hold_report: PASS            (SS, TT, FF in func and shift; 12,647 func and 12,370 shift endpoints,
                                  as many as the sign-off; worst func flop 11.8 ps at FF)
    clock_report: PASS           (SS, TT, FF; at SS clk_core 35.6 ps of skew, 336.6 ps derated)
    cell_report: PASS (SLVT 0.0% of cells, limit 28%)
    scan_shift: PASS             (all 8 chains match scan_chains.txt, 0 mismatches)
    xcheck: PASS                 (RTL and netlist)
    exception_report: PASS       (func 20,152 endpoints in 26 exceptions, shift 21,336 in 8;
                                  41,488 in both modes)
    reset_domains: PASS          (0 register bits and macro pins read on another clock reached within
                                  the cycle, in 0 lines)
    own checks passed

``make eco-1.3-check-views THREADS=8``, run afterwards in the same clone on the views that it built
(1 min 40 s): check_lef PASS, check_liberty PASS at SS, TT and FF, check_views_sdc PASS in func and shift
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
   * - 1.3 edit list (eco/1.3/points.tcl, committed)
     - 34c98e4dded32cfe405a7ac8...
     - the clone's proof (points_proof.txt) passed on it
   * - 1.3 final DEF (build/eco/1.3/flow/final.def)
     - bc886cb03a69d703e84f4ca3...
     - equal to the project's 1.3 layout (eco_1_3.rst)

No script that the 1.1 or 1.2 stages run changed for 1.3 (flow/eco_points.py and the 1.3 stage scripts
are 1.3's own), and the clone's 1.1 final DEF is release 1.1's.

Figures
-------

The run's report.json has 110 figures. The 60 that the record run of the same layout (eco_1_3.rst,
section "Record renewal") also measured are all equal; the 19 of the partial run of 09:40 (lock, design,
bench, frozen, goals, rebuilt, equiv, rtl) are equal but the RTL simulation's run time (15.9 s against
16.6 s). The record check held them to runs/signoff.csv (22 of 22). The main ones, from which the
README's figures come:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - setup_slack_ns, hold_slack_ns
     - 0.077815, 0.011522
     - 0.027521, 0.011956
   * - cells added, removed, resized, moved; nets rerouted (goals 146, 20, 20, 0; 400)
     - 134, 0, 0, 0; 382
     - 7,083, 5,934, 28, 0; 20,154 (its goals were derived from its edit)
   * - synth_cells, registers, placed_cells
     - 35,475, 9,975, 44,051
     - 35,475, 9,975, 45,066
   * - cell_area_um2, utilisation_pct
     - 6,996.33, 56.4
     - 7,089.67, 56.6
   * - power_mw, macro_power_mw, ir_drop_pct
     - 127.259, 115.263, 1.61 (11.3 mV, VSS)
     - 127.441, 115.273, 1.61
   * - wire_length_um, timed_endpoints, excepted_endpoints, exceptions
     - 554,354, 45,215, 41,488, 38
     - 618,353, 45,219, 41,488, 38
   * - clock_skew_ns, clock_latency_ns (sign-off clocks)
     - 0.0347, 0.3377
     - 0.0329, 0.3437
   * - drc_stock_markers, drc windows
     - 40,070, 94 of 468
     - 47,822, 94 of 468
   * - mutants, control mutants
     - 28 of 30 (93.3%), 19 of 20 (95%); survivors 21, 30 and 110
     - the same
   * - bench figures (hit interval, line cycles, miss MB/s, entries), coverage
     - 4443, 4, 2919, 48; lines 1,242 of 1,242, branches 512 of 512
     - the same

The power check again loaded each macro with its Liberty power plus the locked per-macro figure
(macro_power_mw 115.26 mW against the specification's 31.5 mW for the 23 macros; signoff 1.6d), so the
pending row locked_macro_power stays as it was.

The layout picture of this layout is release_1_3_layout.png (make eco-1.3-layout's final_layout.png,
reduced), and with the change's cells marked eco_1_3_marked.png.
