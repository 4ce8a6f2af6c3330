Release notes
=============

This document keeps the notes of each release of Marostica-FMC as they were recorded at the release,
newest first.

Release 1.6
-----------

Release 1.6 mends the restart that follows rst_core_n (review case Z9) and lays out both grades anew from
synthesis on 1.3's die, core, pins and grid, as 1.5 did; both abstracts equal 1.3's byte for byte. In 1.5
the restart ended on the first frame that moved the slice to another session, so two configuration frames
that the server sent before it knew of a core reset, one to a new session and one back to the session in
use, ended it, and an answer to a request from before the reset could fill a new entry at the same index
and generation. In 1.6 the restart ends only on a configuration frame with restart acknowledge (byte 49
bit 1), which the server sends after a reply with the restarted flag, with a session never sent before,
and after which it sends no session from before that frame (integration notes, memory server). A server
written for earlier releases leaves the slice not active after a core reset. The bench's new test
session_return, in run reset_core, fails on the 1.5 RTL and passes on 1.6.

The 900 MHz grade's exception report names two more endpoints of its own netlist (grade/900mhz): in mode
shift the input exceptions also end at C1 of two OA332 gates whose C2 scan_mode holds at 1.

Release 1.6 is what ``make signoff`` builds at commit ef70f33. A fresh clone of it, with no build folder
and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 1 hour 48 minutes
(runs/release_1_6.rst): SIGNOFF PASS under the release bars for the 900 MHz grade (30 passed, record 22
of 22) and for the 1.0 GHz grade (30 passed, record 21 of 21), and the own checks and view checks of both
passed. Its final DEFs equal the project's (900 MHz sha256 c283eeb2..., 1.0 GHz 88d83d77...). Later
commits change records and documents only.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1.0 GHz grade
   * - hit interval, line at the host port
     - 4443 ps, 4 host cycles
     - 4004 ps (bench at 1001 ps), 4 host cycles
   * - miss round trips a us an entry
     - 0.95 (2919 MB/s)
     - 0.95 (2928 MB/s)
   * - setup, hold (sign-off)
     - +77.7 ps, +8.0 ps
     - +72.7 ps, +13.6 ps
   * - clk_core skew and derated insertion at SS
     - 31.4 ps, 334.4 ps
     - 31.6 ps, 281.3 ps
   * - cells by flavour
     - RVT 95.7%, LVT 4.3%, SLVT 0% of 44,709
     - RVT 95.3%, LVT 2.5%, SLVT 2.2% of 43,997
   * - hold cells
     - 3,644, 4.28%
     - 3,479, 3.91%
   * - power at TT on the workload, static drop
     - 127.3 mW, 1.61%
     - 134.4 mW, 1.73%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20


Release 1.5
-----------

Release 1.5 mends six faults of the released function, found by reading release 1.4 against the
interface specification (review cases Z1 to Z6), and lays out both grades anew from synthesis on 1.3's die, core, pins and grid, so that either drops into the
same place at the top; both abstracts equal 1.3's byte for byte. The 1.1 ECO on the 1.0 layout and the 1.3
edit on the 1.1 database leave the build; their flows stay in the tree and run at commit 1454de6.

The mends, in eco/1.5: a one-beat answer that starts in the cycle of a line needs room for five beats in
the response FIFO; after a core reset the framer holds its frames until the tx FIFO runs again instead of
dropping them; each snoop carries the count of request headers taken or offered before it, and the core
counts the requests that a snoop has overtaken, so any number of overtaking snoops, and a snoop taken
while a load waits at the port, make the load allocate closed; the parser holds a fill or write done while
an expiry is in the pipeline and one cycle after; and after rst_core_n the slice stays not active until a
configuration frame moves it to another session, so bring-up takes two frames (integration notes, memory
server). Each fault has a test in the bench, folded into the twelve runs, that fails on the 1.4 RTL.

The ports' acceptance of transfers at up to three edges of their clock after rst_core_n falls, while the
core is already in reset, does not meet the requirement and is listed as not met (review case Z7). CI now
runs the 1.0 GHz grade's flow through placement with its own constraints (review case Z8).

Release 1.5 is what ``make signoff`` builds at commit 2b49fb9. A fresh clone of it, with no build folder
and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 1 hour 23 minutes
(runs/release_1_5.rst): SIGNOFF PASS under the release bars for the 900 MHz grade (30 passed, record 22
of 22) and for the 1.0 GHz grade (30 passed, record 21 of 21), and the own checks and view checks of both
passed. Its final DEFs equal the project's (900 MHz sha256 68a483d0..., 1.0 GHz 531347552...). Later
commits change records and documents only.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1.0 GHz grade
   * - hit interval, line at the host port
     - 4443 ps, 4 host cycles
     - 4004 ps (bench at 1001 ps), 4 host cycles
   * - miss round trips a us an entry
     - 0.95 (2919 MB/s)
     - 0.95 (2928 MB/s)
   * - setup, hold (sign-off)
     - +96.7 ps, +11.2 ps
     - +104.9 ps, +12.1 ps
   * - clk_core skew and derated insertion at SS
     - 36.6 ps, 326.6 ps
     - 23.7 ps, 327.2 ps
   * - cells by flavour
     - RVT 89.8%, LVT 10.2%, SLVT 0% of 44,517
     - 2.5% (1,072 cells; LVT 3.9%, RVT 93.6% of 43,519)
   * - hold cells
     - 3,937, 4.48%
     - 3.74% (3,259 cells, 258.8 um2)
   * - power at TT on the workload, static drop
     - 127.1 mW, 1.61%
     - 134.3 mW, 1.73%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20


Release 1.4
-----------

Release 1.4 is what ``make signoff`` builds at commit 24dfcaf. It adds a second speed grade, ``marostica_fmc_1ghz``, to the 900 MHz block of release 1.3, which
stays as it was and is built and signed off beside it. The grade has the released function (1.2's RTL,
as 1.3's copy builds it; no RTL change) with clk_core at 1000 ps, synthesized and laid out anew on 1.3's
die, core, pins, M7 bands and grid, so the two are interchangeable at the chip top and share one
abstract. Its sources are 1.3's copy with the patches of grade/1ghz (``make grade-source``): the
constraints' core period and the tx and rx crossings' bounds, the exception report's bounds and its
entries for the grade's own layout, the four-state check's core clock, and the bench's core clock at
1001 ps with the model, the minimum core reset, case P2's server delay and new 1:1 unit-test runs
following it. Its configuration, signoff/marostica_fmc_1ghz.toml, includes the grade's locked limits
(clk_core at 1.0 ns, the hit interval at most 4100 ps, the die's width and height).

A fresh clone of 24dfcaf, with no build folder and an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in 1 hour 39 minutes (runs/release_1_4.rst): SIGNOFF PASS under the
release bars for 1.3 (31 passed, record 22 of 22) and for the grade (30 passed, record 21 of 21; frozen,
antenna, levels and faults not applicable), and the own checks and view checks of both passed. It rebuilt
the 1.1 final DEF (sha256 83cb6fc7...) and the 1.3 final DEF (bc886cb0...) to the released ones, and the
grade's final DEF to the project's (6a95bfd8...). Later commits change records and documents only.

Synthesis and every repair may choose RVT, LVT or SLVT cells; the clock trees keep 1.3's settings with
SLVT cells, and every input keeps its buffer (runs/grade_1ghz.rst). At 1000 ps the flow met every scene
from the tree stage on; the sign-off's setup is +77.6 ps, against +77.8 ps for 1.3 at 1111 ps, with 3.5%
of the cells SLVT.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (1.3)
     - 1.0 GHz grade
   * - hit interval, line at the host port
     - 4443 ps, 4 host cycles
     - 4004 ps (bench at 1001 ps), 4 host cycles
   * - miss round trips a us an entry
     - 0.95 (2919 MB/s)
     - 0.95 (2928 MB/s)
   * - setup, hold (sign-off)
     - +77.8 ps, +11.5 ps
     - +77.6 ps, +11.9 ps
   * - clk_core skew and derated insertion at SS
     - 35.6 ps, 336.6 ps
     - 33.2 ps, 310.1 ps
   * - cells by flavour
     - RVT and LVT, SLVT 0%
     - RVT 91.7%, LVT 4.8%, SLVT 3.5% of 44,524
   * - hold cells
     - 3,776, 4.28%
     - 4,061, 4.71%
   * - power at TT on the workload, static drop
     - 127.3 mW, 1.61%
     - 134.6 mW, 1.73%

Timeouts are configured in clk_core cycles and so fall by 10% on the grade at the same configuration
(261.1 us at the defaults, against 290.1 us); the integration notes give the tick in time and the
scaling for a server. rst_core_n's minimum length is two clk_core cycles, 2000 ps on the grade.

``make signoff`` now builds and signs off both grades, each with its own verdict, own checks and view
checks (``SIGNOFF_GRADES`` selects one), and CI adds the grade's lock, design and bench checks and its
unit tests. The grade's views are in views/1ghz; its abstract equals views/marostica_fmc.lef. sha256::

    dd3a80a4abba308b5a23b061e7f15bf522f2e5bb476ee16997a106d087525023  views/1ghz/marostica_fmc.lef
    c704dc1953718dc3c8f22c6720b55f71fb6b999325388a9b9bc0e9a1af94ab4b  views/1ghz/marostica_fmc_ff.lib
    03b2c64530bfe1ee9ca179e63a60942dba398df0b6dbefbdb0982f8cd91827fe  views/1ghz/marostica_fmc_ss.lib
    6a0f5a45537a4cbd3e990d8eec1e8dd43d0f8f0ec83170eb32ff5216bdc5d72e  views/1ghz/marostica_fmc_tt.lib
    79808c85384b203d8628eef91fe5f5f9b8d7717df93ad03e7f88ef48d514432a  views/1ghz/marostica_fmc.func.sdc
    bdf4684b4d25f282b4111279d6865250f92b452bffbb99f8a1788f6001f0ba9f  views/1ghz/marostica_fmc.shift.sdc
    e4633ee61ad72809dae5e08907687ff637a7d4d5f055b539a47f0c3be7d0abdc  views/1ghz/marostica_fmc.v.gz

The lock now holds the grade's limits, which older commits do not carry, so a rebuild of release 1.0 to
1.3 at its own commit fails its lock item against today's lock; their other checks are unaffected.

Release 1.3
-----------

Release 1.3 is the layout, views and sign-off that ``make signoff`` builds at commit 9ba0d40; later commits
change records and documents only. It has the function of release 1.2 (the patches of eco/1.1 and eco/1.2
on the same copy of the sources, and eco/1.3's patches of constraint comments and the exception report's
entries; no RTL or test change), and replaces 1.2's layout: where 1.2 rebuilt the input cones of 2,353
registers on the 1.1 database (7,083 cells added, 5,934 removed, 20,154 nets routed again, setup from
+77.9 ps to +27.5 ps; review W1), 1.3 edits the 1.1 database only at the nets whose function changed. A
point search (flow/eco_points.py, ``make eco-1.3-search``) moves load pins to signals of the change (the
ten registered resets and their ANDs with resets), splits and copies gates where old and new readers share
them, and adds terms, judged on random and SAT patterns, proved equal to 1.2's synthesized netlist at all
13,429 register inputs, macro pins and outputs, with every signal of the change kept in its registers'
clock domain and the scan chains left alone. Its list is then reduced (``make eco-1.3-reduce``): what
later moves made redundant is taken out and the result proved again, 308 cells to 133 and 720 moved pins
to 219. The layout (``make eco-1.3-layout``, flow/eco_points.tcl and flow/eco_points_repair.tcl) places
the new cells with every start cell locked, takes out fill only where they land and beside them, routes
only the changed nets again and repairs only the change's paths. Its own configuration,
signoff/marostica_fmc_1_3.toml, holds the edit to goals derived from the RTL change before the edit ran
(review W2; runs/eco_1_3_search.rst) and to a ``[frozen]`` table against the 1.1 final DEF. Release 1.2
keeps its commit, f9ae527, where ``make signoff`` rebuilds it and its views.

A fresh clone of 9ba0d40, with no build folder and an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` (runs/release_1_3.rst): SIGNOFF PASS under the release bars (31
passed, lock 2 of 2, rebuilt 7 of 7, frozen 7 of 7, goals 20 of 20, record 22 of 22 on the record renewed on
the 1.3 layout; antenna, levels and faults not applicable), and the own checks passed (hold, clock, cell,
scan shift, X, exception report, reset domains). Its 1.1 final DEF has release 1.1's sha256 (83cb6fc7...),
and its 1.3 final DEF equals the project's.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - value
     - run
   * - the edit
     - 133 cells, 219 moved load pins, proved equal to 1.2's netlist at 13,429 endpoints; the search's list
       308 cells, 720 pins
     - ``make eco-1.3-search``, ``make eco-1.3-reduce``, ``make eco-1.3-points`` (runs/eco_1_3.rst)
   * - cells added, removed, resized, moved
     - 134, 0, 0, 0 (goals at most 146, 20, 20, 0, derived before the edit)
     - release run, frozen and goals
   * - nets routed again
     - 382 (goal at most 400)
     - release run, frozen
   * - setup, hold (sign-off)
     - +77.8 ps, +11.5 ps (1.1: +77.9, +12.1; 1.2: +27.5, +12.0)
     - release run, slack
   * - setup, hold per mode and corner (flow's report)
     - func SS +66.0 / +12.3 ps (1.1: +66.3 / +13.5), shift SS +796.5 / +46.8 ps; table in runs/eco_1_3.rst
     - ``make eco-1.3-layout``, same in the release run
   * - hold cells
     - 3,776, 4.28% of cell area (1.1: 3,776)
     - release run, hold report
   * - clock skew and insertion at SS (own clock report, derated)
     - clk_core 35.6 ps, 336.6 ps; the ten new registers on leaf nets of registers of their own end
     - release run, clock report
   * - gcell edges over capacity in the change's global routes
     - the 21 of the 1.0 route, at the same boxes; 0 router violations
     - ``make eco-1.3-layout`` (runs/eco_1_3.rst)

The views of 1.3 are in views/ (``make eco-1.3-views-commit``; rebuilt 7 of 7 in the release run). The
abstract is 1.1's, since the edit moved no pin and no blockage; the timing views, constraints and netlist
are 1.3's. sha256::

    dd3a80a4abba308b5a23b061e7f15bf522f2e5bb476ee16997a106d087525023  views/marostica_fmc.lef
    627a2d48813e7a39cfbaa3a12f1e759411cdc8b4ee74e9b52d145e58c1dbde19  views/marostica_fmc_ff.lib
    953eb54bb997ea89c63f5359f6652d4fae86d96344bf34f3a23c2dcb25862843  views/marostica_fmc_ss.lib
    045ead59513a261e8ee088799c22176e33e9bf208dacf43b32ae03698f6a7cd1  views/marostica_fmc_tt.lib
    4f78ebec384035f7108c0bc76ec3ac33084f86d3d366ab721ca1352575648317  views/marostica_fmc.func.sdc
    7436c495458918e94b167b2418ab6094bc9d5cc0382ad4718035fbe244f4ca8e  views/marostica_fmc.shift.sdc
    cf6f52a74cdf5c4902302c0e0f9ece608eb83e4c42948286e3ec5bbb1b976b47  views/marostica_fmc.v.gz

The GDS and the SPEF of each corner are rebuilt by ``make eco-1.3-views`` into build/eco/1.3/handoff.

Closed by 1.3: review cases W1 to W8 (doc/design_review.rst). Open after 1.3 (Status): the search's
committed list is not reproduced byte for byte by the search target; the ready terms take 27 cells of
1.2's logic; five start nets are left without loads; and the items carried from 1.2 (mutant 30, control
mutant 110, DRC windows, locked_macro_power, the macros' missing layout).

Release 1.2
-----------

Release 1.2 is the layout, views and sign-off that ``make signoff`` builds at commit f9ae527; later commits
change records and documents only. It registers each FIFO end's reset in one flop of its own clock, so
that every FIFO register that another clock reads changes only at an edge of its own clock when its end's
reset falls or rises. The fault was found by the reset-domain check's first rule on 1.1 and the design
review's case E5 (the plan, Clocks, modes and resets): a reset falling in the setup window of a write
edge could leave a Gray count more than one step off, or a two-clock macro's write pins with mixed bits,
at which the far end could read an unwritten row. The port-side write ends also take the core reset as
the port sees it (review T1). The change is the patch set eco/1.2, applied after eco/1.1 to a copy of
the project (``make eco-1.2-source`` writes build/eco/1.2/src), and an ECO on the routed 1.1 database
(``make eco-1.2-layout``, flow/eco_change.tcl; runs/eco_1_2.rst), judged by its own sign-off
configuration, signoff/marostica_fmc_1_2.toml, with a ``[frozen]`` table against the 1.1 final DEF and
goals on the frozen figures. The 1.1 sources, scripts, configuration and build folders are unchanged,
and the release run rebuilt the 1.1 final DEF to the same sha256 (83cb6fc7...).

A fresh clone of f9ae527, with no build folder and an empty HOME, ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in 1 hour 5 minutes 22 seconds: SIGNOFF PASS under the release bars
(31 passed, lock 2 of 2, record 22 of 22; antenna, levels and faults not applicable), and the own checks
passed (hold, clock, cell, scan shift, X, exception report, reset domains); ``make eco-1.2-check-views``
in the clone passed too. Its final DEF equals the project's 1.2 layout, and all 110 figures of its report
equal those of the project's whole sign-off of the same layout but the simulation's run time
(runs/release_1_2.rst).

.. list-table::
   :header-rows: 1

   * - ECO figure
     - value
     - run
   * - changed and new registers
     - 2,353 changed (not proved equal), 10 new, from a register-by-register comparison
     - ``make eco-1.2`` (runs/eco_1_2.rst)
   * - cells added, removed, resized, moved
     - 7,083, 5,934, 28, 0 (goals at most 8,814, 11,976, 2,507, 0, derived from the edit)
     - release run, frozen and goals
   * - nets routed again
     - 20,154 (goal at most 83,728)
     - release run, frozen
   * - setup, hold (sign-off)
     - +27.5 ps, +12.0 ps (1.1: +77.9, +12.1)
     - release run, slack
   * - setup, hold per mode and corner (flow's report)
     - func SS +2.6 / +13.7 ps, shift SS +756.6 / +46.2 ps; table in runs/eco_1_2.rst
     - ``make eco-1.2-layout``, same in the release run
   * - hold cells
     - 3,844, 4.30% of cell area (1.1: 3,776, 4.29%)
     - release run, hold report
   * - clock skew and insertion at SS (flow's report)
     - clk_core 33.2 ps, 316.6 ps; the ten new registers on existing leaf nets, no clock buffer added or
       moved
     - ``make eco-1.2-layout``, same in the release run
   * - gcell edges over adjusted capacity when the change's detailed routing starts
     - 742 (by 803 tracks, all within their free tracks; 1.0: 21), then 0 router violations
     - ``make eco-1.2-layout`` (runs/eco_1_2.rst)
   * - reset-domain check
     - 1.1 netlist: FAIL, 426 register bits and macro pins in 14 lines; 1.2: PASS
     - ``make reset-domains`` in the copy; release run

The views of 1.2 are in views/ (``make eco-1.2-views-commit``; rebuilt 7 of 7 in the release run). The
abstract is 1.1's, since the ECO moved no pin and no blockage; the timing views, constraints and netlist
are 1.2's. sha256::

    dd3a80a4abba308b5a23b061e7f15bf522f2e5bb476ee16997a106d087525023  views/marostica_fmc.lef
    e88cdc2d4606fe12b1275a8f69d8d91d489908c3099be8c0ccbd97714caa4cba  views/marostica_fmc_ff.lib
    fb4c7f35ba5f391b66ca49abb9f793122ba10fad543829ecc70bcb0fce464160  views/marostica_fmc_ss.lib
    96c3eb781a594df42383519c10f80335b39adf8420bbc3ace1c6c0f876090d27  views/marostica_fmc_tt.lib
    165d95ff6a55db2dfd189734e636448061451606b92066310f902ccfbd76aabc  views/marostica_fmc.func.sdc
    ead7b1bf934141237c5e6a9257da1833cd9e7e35946475969fcb7a00db94bb08  views/marostica_fmc.shift.sdc
    faaf34ed87d70d0405177ad40a7dd9f7a836019b1294ab93f51c91a7b2129bcf  views/marostica_fmc.v.gz

The GDS and the SPEF of each corner are rebuilt by ``make eco-1.2-views`` into build/eco/1.2/handoff.

Closed by 1.2: the FIFO ends' reset window in the RTL, the specification (doc/plan.rst, doc/interface.rst,
Resets) and the tests; the reset-domain check's rule inside a domain, which fails on 1.1 and passes on
1.2; review E5 and the release 1.2 review cases V1 to V5 (doc/design_review.rst); the generalized ECO
stage, whose three faults that the first 1.2 layout showed (equiv failed) were fixed before the release
(runs/eco_1_2.rst). Open after 1.2 (Status): mutant 30, which keeps the mutant score at 28 of 30, below this
project's target of 29 of 30; control mutant 110; the 742 gcell edges over adjusted capacity in the
change's global route; and the items carried from 1.1.

Release 1.1 keeps its commit, a8b389d, where ``make signoff`` still rebuilds it and its views.

Release 1.1
-----------

Release 1.1 is the layout, views and sign-off that ``make signoff`` builds at commit a8b389d; later commits
change records and documents only. A fresh clone of a8b389d ran ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` in 46 minutes 21 seconds: SIGNOFF PASS under the release bars (30 passed; the lock, which the
clone cannot see, passed in the project), the own checks passed, and every recorded figure came out
within the record (runs/release_1_1.rst). The exception
report of release 1.0 (runs/exceptions.rst, Findings) showed that rst_core_n cleared the ports'
core-reset synchronizers at once, so host_req_ready, host_snp_ready, mac_rx_tready and 23 bits of port
registers changed at any point of their clock's cycle, which no output budget can meet and a port
register could sample metastable. In 1.1 the ports sample rst_core_n through two plain flops of their own
clock (``fmc_reset_edge_sync``): they take transfers at the first two edges after the fall, drop them by
the flush, and refuse from the third edge (doc/interface.rst, Resets).

The change is an ECO on the 1.0 database. The 1.0 sources and stage scripts are unchanged, so ``make``
still rebuilds the 1.0 layout; the RTL, constraint and test changes of 1.1 are patches in eco/1.1 that
``make eco-source`` applies to a copy of the project (build/eco/src), whose synthesis feeds the ECO stage
(eco/eco.mk, flow/eco_change.tcl). The sign-off configuration judges the copy and the ECO's layout, with a
``[frozen]`` table against the 1.0 final DEF.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - value
     - run
   * - cells added, removed, resized, moved
     - 14, 16, 0, 0
     - sign-off frozen (runs/eco_1_1.rst)
   * - nets routed again
     - 24 by the ECO stage, 37 changed in the sign-off's count
     - ``make eco``, sign-off frozen
   * - setup, hold (sign-off)
     - +77.9 ps, +12.1 ps (1.0: +77.9, +12.2)
     - release run
   * - setup, hold per mode and corner (flow's report)
     - func SS +66.3 / +13.5 ps, shift SS +796.9 / +46.5 ps (1.0: +66.3 / +13.4, +546.1 / +45.8); table
       in runs/eco_1_1.rst
     - ``make eco``
   * - gcell edges over capacity at the start of detailed routing
     - 21, from the 1.0 global route; the ECO's incremental route adds none
     - runs/eco_1_1.rst
   * - reset-domain check
     - 1.0: FAIL, 29 crossings in 20 lines; 1.1: PASS
     - ``make reset-domains``

Views of 1.1 are in views/ at its commit (checksums in runs/release_1_1.rst); views/ now holds 1.2's.
Release 1.0 keeps its commit, 4867bc2, where ``make signoff`` still rebuilds it.

Release 1.0
-----------

Release 1.0 is the layout, views and sign-off of commit 4867bc2 (runs/release.rst); the later commits
change records, documents and the floorplan check script (163dbcf), none of which
is an input of ``make signoff``. A fresh clone of 4867bc2 ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in 45 minutes 44 seconds: SIGNOFF PASS under the release bars, the own
checks passed, and every figure of runs/signoff.csv came out equal.
The hand-off views are in views/ (abstract, timing views at SS, TT and FF, per-mode
constraints, compressed netlist, checksums in runs/release.rst); the GDS and the SPEF of each corner are
rebuilt with ``make views`` into build/handoff. To rebuild every result from a clean checkout, run
``make signoff``. Closed and open items are under Status; the block is signed off with those open items
listed.
