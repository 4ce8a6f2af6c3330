Release 1.5
===========

Release 1.5 mends six faults of the released function (review cases Z1 to Z6) and lays out both grades
anew from synthesis on release 1.3's die and pins: the 900 MHz grade (``marostica_fmc``, clk_core at
1111 ps) and the 1.0 GHz grade (``marostica_fmc_1ghz``, 1000 ps). Their sources are the copies that
``make grade-900mhz-source`` and ``make grade-1ghz-source`` write, with the patches of eco/1.1, eco/1.2,
eco/1.3, eco/1.5 and each grade's own.

The faults and their tests
--------------------------

Each new test was first written as a run of its own and checked against the 1.4 RTL, then folded into
one of the bench's twelve runs, since the sign-off allows twelve. The table gives the runs of the
folded bench on the 1.4 RTL (eco/1.5's bench patch without its RTL patch, 900 MHz clocks) and on the 1.5
RTL. On the 1.4 RTL every run fails at the bring-up, which now needs two configuration frames; the lines
quoted are those of each fault.

.. list-table::
   :header-rows: 1

   * - case
     - test (run)
     - 1.4 RTL
     - 1.5 RTL
   * - Z1, line and one-beat answer in one cycle
     - rsp_room (full)
     - ``FAIL line for tag 43 has last 1 on beat 2``
     - pass
   * - Z2, core reset with a frame held by mac_tx_tready
     - core_reset_tx_held (reset_core)
     - ``FAIL configuration frame taken at 33392978 ps (last core reset at 33378748 ps) got no reply within
       5 us``; the early loads end by timeout
     - pass
   * - Z3, 128 or more snoops past a waiting load
     - snoop_overtake (snoops)
     - ``FAIL case snoop_overtake, 128 snoops past X: line 423ac436640 has 1 read frames, expected 2``, and
       the same at 129, 256 and 512; 1 and 127 pass
     - pass
   * - Z4, snoop taken while the load is offered
     - snoop_offered (snoops)
     - ``FAIL case snoop_offered, snoop 200 ns after the offer: line 2eef3134940 has 1 read frames,
       expected 2``
     - pass
   * - Z5, answer at the entry's expiry
     - expiry_race (timeouts)
     - 17 of 96 cases answered by the timeout with the stale count unchanged
     - pass
   * - Z6, answer from before a core reset
     - stale_after_reset (reset_core)
     - ``FAIL stale after reset: stale count 0 once the answer from before the reset has arrived, expected
       1``; the new load returns the line from before the other agent's write
     - pass

The reset_core lines were read from a run with ``+messages=3000``, since the bring-up failures fill the
default 40 messages first. The twelve runs took 12.7 s on the 1.5 RTL at 900 MHz, against 7 s before the
new tests. The host-port unit test now checks every snoop's stamp and every request beat passed unchanged;
it fails on the 1.4 port (``snoop 2 beat d1000...0802, expected stamp 1``). The core unit test brings the
slice up with two frames and fails on the 1.4 RTL, which goes active at the first. The unit tests and lint
of both copies pass (``make grade-900mhz-edge-tests``, ``make grade-1ghz-edge-tests``).

Weaknesses of the tests: rsp_room runs clk_host at 1000 ps only; on the 1.4 RTL its first round breaks
the slice, so its other rounds ran only on scratch copies. expiry_race's sweep is the same for every seed.
stale_after_reset relies on the first request after the reset taking entry 0 at generation 0, which both
RTLs do but nothing enforces. snoop_overtake has no round with a snoop only to another line, where the
specification requires no hit. Only 48 miss entries were run.

Layouts
-------

Each grade was laid out from synthesis in its copy (``make grade-GRADE-layout THREADS=8``, about 10
minutes each, both side by side), then again from the floorplan once the shift constraints' comment
changed; the second run gave the same final DEF (900 MHz sha256 68a483d0..., 1.0 GHz 531347552...).

.. list-table::
   :header-rows: 1

   * - figure (flow, final)
     - 900 MHz
     - 1.0 GHz
   * - setup WNS func SS
     - +77.4 ps
     - +99.2 ps
   * - hold WNS func SS, TT, FF
     - +16.9, +17.3, +8.8 ps
     - +19.0, +16.3, +12.8 ps
   * - hold cells
     - 3,937 (4.48% of cell area)
     - 3,259 (3.74%)
   * - clk_core latest sink at SS
     - 302.7 ps
     - 303.6 ps
   * - router violations, gcell edges over capacity at the last global route
     - 0, 8
     - 0, 7

Both abstracts equal release 1.3's byte for byte, so either grade drops into the same place at the top.
The shift-mode input exceptions end only at scan D pins and the two port clock gates in both layouts, so
the endpoint that 1.3 and 1.4 named by a synthesized cell is gone, and the flops by which the ports
sample the core reset are scan flops in both (exception report entries in eco/1.5). No congestion map was
drawn.

900 MHz sign-off
----------------

``signoff run signoff/marostica_fmc_900mhz.toml --out build/signoff/marostica_fmc --record`` on the layout
above, 30 min 53 s (a first attempt stopped at structure and design: the snoop's unread bits 127:120 were
not listed, and the bench had eighteen runs, six more than the sign-off allows):

::

    PASS  lock, rebuilt, size, structure, placement, grid, crossings, design, parasitics, electrical,
          slack, corners, equiv, coverage, bench, lvs, rtl, macros, clocks, exceptions, constrained, sdc,
          power, gatesim, ir, drc, routing, mutants, goals
    N/A   frozen, antenna, levels, faults, record (20 figures written)
    SIGNOFF PASS marostica_fmc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: setup +96.7 ps, hold +11.2 ps (FF), 35,309 cells at synthesis, 9,976 registers, 44,517 placed
cells (RVT 89.8%, LVT 10.2%), hit interval 4443 ps, 2919 MB/s (0.950 round trips a us an entry), power
127.1 mW at TT of which 115.3 mW macros, drop 1.61%, 0 DRC violations in 94 windows (40,077 stock-rule
markers), coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 (survivors 21, the parser's
slot_free[27], and control 110, the miss table's count_q clear). Own checks: hold PASS at SS, TT and FF
in both modes (worst func flop +8.8 ps at FF, macro pins +13.0 ps), clock report PASS (clk_core skew 36.6
ps, latest sink 326.6 ps derated at SS), cell report PASS (SLVT 0%), scan shift PASS (8 chains of 1,241 to
1,247 flops), X check PASS, exception report PASS (41,526 endpoints).

1.0 GHz sign-off
----------------

``signoff run signoff/marostica_fmc_1ghz.toml --out build/signoff/marostica_fmc_1ghz --record``, 26 min
27 s, with the same items passed and not applicable as at 900 MHz:

::

    SIGNOFF PASS marostica_fmc_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures: setup +104.9 ps at 1000 ps, hold +12.1 ps, 35,418 cells at synthesis, 9,976 registers, 43,519
placed cells (RVT 93.6%, LVT 3.9%, SLVT 2.5%), hit interval 4004 ps (bench at 1001 ps), 2928 MB/s (0.953),
power 134.3 mW of which 121.4 mW macros, drop 1.73%, 0 DRC violations in 94 windows (41,415 stock-rule
markers), coverage 100% and 100%, mutants 29 of 30 and 19 of 20 (survivors 21 and control 110, as at 900
MHz). Own checks: hold PASS (worst func flop +12.8 ps at FF, macro pins +18.3 ps), clock report PASS
(clk_core skew 23.7 ps, latest sink 327.2 ps derated), cell report PASS (SLVT 2.5%), scan shift PASS (8
chains of 1,241 to 1,247 flops), X check PASS, exception report PASS (41,526 endpoints), reset domains
PASS.

View checks
-----------

The first view check of both grades failed check_liberty: ``host_inputs: 16 port checks untimed in the
flat netlist or the view``, the setup and hold checks of host_snp_data[127:120], which the 1.5 RTL leaves
unread. The check now leaves out a port named in CHECK_UNREAD_PORTS (those eight bits) when it is untimed
in both the flat netlist and the view, and still fails any other untimed check, or a listed port that is
timed on one side only; the second case was not exercised. With it, ``make grade-900mhz-check-views``
and ``make grade-1ghz-check-views`` pass: check_lef, check_liberty at SS, TT and FF (``note: ss
host_inputs: 16 port checks of unread inputs untimed in both, left out``), check_views_sdc in both modes
at each corner, and the abstract compared with the committed one (707 pins, 752 shapes, 823 obstruction
rectangles, no difference).

The release run
---------------

A fresh clone of 2b49fb9 beside the project's folder (so that the sign-off's lock comparison found the
lock), with no build folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` under ``env -i`` with
only PATH, an empty HOME, FLOW_HOME and PDK_ROOT set, from 00:46:52 to 02:09:40 on 2026-12-26 (1 hour 22
minutes 48 seconds, exit status 0). For each grade it synthesized and laid out the copy, wrote the views,
ran the whole sign-off, the own checks and the view checks. CI ran on a second clone of the same commit
beside it (.ci/run, empty HOME) and passed in 22 minutes 46 seconds.

::

    SIGNOFF PASS marostica_fmc: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks passed
    view checks passed
    SIGNOFF PASS marostica_fmc_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks passed
    view checks passed

Every other check passed in both, with record 22 of 22 at 900 MHz and 21 of 21 on the 1.0 GHz grade; the
figures equal those of the whole runs above (the same survivors, 21 and control 110), and both final
DEFs equal the project's (sha256 68a483d0... and 531347552...).

Not run: the DRC windows beyond the sign-off's own draw, a congestion map, and the flow of the 900 MHz
grade in CI (it runs in ``make signoff``).
