Release 1.4
===========

Release 1.4 of Marostica-FMC is what ``make signoff`` builds at commit 24dfcaf: release 1.3's 900 MHz
layout, rebuilt from the committed sources with its views, sign-off, own checks and view checks, and the
1.0 GHz grade, synthesized and laid out at 1000 ps on 1.3's outline (grade_1ghz.rst), with its views,
sign-off, own checks and view checks. Later commits change records and documents only.

The run
-------

A fresh clone of 24dfcaf beside the project's folder (so that the sign-off's lock comparison found the
lock), with no build folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` under ``env -i``
with only PATH, an empty HOME, FLOW_HOME and PDK_ROOT set, from 13:45:56 to 15:24:51 on 2026-12-25
(1 hour 38 minutes 55 seconds, exit status 0). CI ran on a second clone of the same commit beside it for its first 19
minutes. The run built the 1.0 layout, the 1.1 ECO, the 1.2 synthesis, the 1.3 edit and its views, and
signed 1.3 off with its own checks and view checks; then it synthesized and laid out the grade, wrote its
views and signed it off with its own checks and view checks.

900 MHz (signoff/marostica_fmc_1_3.toml), notes left out:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 61 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  crossings    8 of 8 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 222 s
    PASS  bench        18 of 18 items passed, 223 s
    PASS  macros       23 of 23 items passed, 293 s
    PASS  parasitics   3 of 3 items passed, 324 s
    PASS  electrical   13 of 13 items passed, 324 s
    PASS  slack        42 of 42 items passed, 335 s
    PASS  corners      11 of 11 items passed, 335 s
    PASS  frozen       7 of 7 items passed, 435 s
    PASS  equiv        6 of 6 items passed, 587 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  rtl          6 of 6 items passed, 878 s
    PASS  routing      6 of 6 items passed, 964 s
    PASS  power        5 of 5 items passed, 1004 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  ir           2 of 2 items passed, 1266 s
    PASS  exceptions   3 of 3 items passed, 1274 s
    PASS  clocks       13 of 13 items passed, 1274 s
    PASS  sdc          23 of 23 items passed, 1278 s
    PASS  constrained  19 of 19 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  mutants      2 of 2 items passed, 1456 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        20 of 20 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS marostica_fmc: 31 passed; not applicable: antenna, levels, faults

Its own checks (``make eco-1.3-own-checks``) and view checks (``make eco-1.3-check-views``) passed:
hold, clock, cell (SLVT 0.0%), scan shift, X, exception report, reset domains; check_lef, check_liberty
at SS, TT and FF, check_views_sdc in both modes at each corner. The lock item now has three items, since
the lock holds the grade's limits as well.

1.0 GHz grade (signoff/marostica_fmc_1ghz.toml, out build/signoff/marostica_fmc_1ghz), notes left out:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  crossings    8 of 8 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  bench        18 of 18 items passed, 313 s
    PASS  parasitics   3 of 3 items passed, 373 s
    PASS  electrical   13 of 13 items passed, 374 s
    PASS  slack        42 of 42 items passed, 381 s
    PASS  corners      11 of 11 items passed, 381 s
    PASS  lvs          7 of 7 items passed, 506 s
    PASS  macros       23 of 23 items passed, 816 s
    PASS  rtl          6 of 6 items passed, 863 s
    PASS  gatesim      24 of 24 items passed, 1060 s
    PASS  routing      6 of 6 items passed, 1061 s
    PASS  power        5 of 5 items passed, 1180 s
    PASS  exceptions   3 of 3 items passed, 1227 s
    PASS  clocks       13 of 13 items passed, 1228 s
    PASS  sdc          23 of 23 items passed, 1230 s
    PASS  constrained  19 of 19 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  ir           2 of 2 items passed, 1404 s
    PASS  mutants      2 of 2 items passed, 1406 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS marostica_fmc_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of the grade's first whole sign-off and of its record run (grade_1ghz.rst):
setup 0.077586 ns, hold 0.011947 ns, 134.55 mW, wire 553,290 um, 45,242 timed and 41,524 excepted
endpoints, 35,334 synthesized cells, bench 4004 ps, 4 cycles, 2928 MB/s at 48 entries.

Its own checks (``make grade-own-checks``) and view checks (``make grade-check-views``), excerpts of their
lines, with the verdicts of check_liberty and check_views_sdc at each corner and mode put in one line
each:

::

    hold cells: 4061 named hold<N>, 330.8 um2 of 7016.4 um2 of standard cells (4.71%, limit under 10%)
    ff     func   flop            13.1      9972  u_host_port.req_beat[16]$_DFF_P_/D (host_req_data[16])
    ff     func   macro           13.7      2332  u_tag_pipe.u_tag_ram1.u_macro/wd_in[53] (...)
    clock gates: 67 SE pins cut from scan_en, 4771 scan inputs behind the gates, 4771 of them with a hold check
    hold_report: PASS
    ss     clk_core    8175     23     262.1     283.6     295.3     33.2      310.1  u_miss_table.g_entry[2].line_bits[22]$_DFF_P_/CLK
    ss     clk_host     942      6     169.8     182.9     185.6     15.7      194.9  u_host_port.snp_beat[107]$_DFF_P_/CLK
    ss     clk_mac      860      4     157.3     160.9     163.6      6.3      171.8  u_mac_port.tx_spare_count[0]$_DFF_P_/CLK
    clock_report: PASS
    cell_report: PASS (SLVT 3.5% of cells, limit 28%)
    scan_shift: PASS
    xcheck: PASS
    exception_report: 41524 endpoints under exceptions in both modes
    exception_report: PASS
    reset_domains: PASS
    own checks passed
    check_lef: PASS
    check_liberty: PASS at ss, tt and ff
    check_views_sdc: PASS at func and shift, ss, tt and ff
    compare_abstract: PASS
    view checks passed

The clock table's columns are the flops and macros of the tree, the least, mean and latest arrival, the
skew and the latest arrival with the 5% late derate, at SS. The view checks compared the grade's abstract
with views/marostica_fmc.lef: size, 707 pins with 752 shapes, and 823 obstruction rectangles equal.

Rebuilt databases
-----------------

The grade changed scripts that the 900 MHz stages share (flow/floorplan.tcl, flow/routed.tcl,
flow/cts.tcl, flow/flow.mk, tools/pnr_hooks.tcl), each behind a setting that is empty there. The clone
rebuilt the 900 MHz layouts to the byte:

.. list-table::
   :header-rows: 1

   * - file
     - clone's sha256
     - compared with
   * - 1.1 final DEF (build/eco/flow/final.def)
     - 83cb6fc73671b68b6509f549258b53e8c3a2c051113ddeac60bf9102612e09f8
     - equal to release 1.1's (release_1_1.rst) and 1.3's release run (release_1_3.rst)
   * - 1.3 final DEF (build/eco/1.3/flow/final.def)
     - bc886cb03a69d703e84f4ca356da8315a1d1f7a3fac7510c7c764121d686d5eb
     - equal to release 1.3's (release_1_3.rst) and the project's
   * - the grade's synthesized netlist (build/grade/1ghz/src/build/synth/marostica_fmc.v)
     - 1c5e7cb27a3849952cfeed7cf68574279ff82c3d538692058eca6aec34caf2df
     - equal to the project's
   * - the grade's final DEF (build/grade/1ghz/src/build/flow/final.def)
     - 6a95bfd8e221688dcab51f01b3e3b583791d6470c347aa0d0d651ed05ac6ffdc
     - equal to the project's and to a scratch rebuild (grade_1ghz.rst)

The 1.3 sign-off's figures equal those of 1.3's release run (setup 0.077815 ns, hold 0.011522 ns, 127.26
mW, wire 554,350 um, 41,488 excepted endpoints, bench 4443 ps, 4 cycles, 2919 MB/s).
