Release 1.1
===========

Release 1.1 of Marostica-FMC is the layout, views and sign-off that ``make signoff`` builds at commit
a8b389d: the 1.0 layout from the committed 1.0 sources, the ECO of eco/1.1 on it (eco_1_1.rst), the views
of the ECO's layout, ``signoff run signoff/marostica_fmc.toml --release`` and the project's own checks on
it. Later commits change records and documents only. A fresh clone of a8b389d, with an empty build folder
and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in 46 minutes 21 seconds on this
machine. The sign-off gave SIGNOFF PASS under the release bars, and the own checks passed.

::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  bench        18 of 18 items passed, 233 s
    PASS  slack        42 of 42 items passed, 326 s
    PASS  frozen       7 of 7 items passed, 396 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  rtl          6 of 6 items passed, 676 s
    PASS  gatesim      24 of 24 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1410 s
    PASS  mutants      2 of 2 items passed, 1510 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS marostica_fmc: 30 passed; not applicable: lock, antenna, levels, faults
    hold_report: PASS
    clock_report: PASS
    cell_report: PASS (SLVT 0.0% of cells, limit 28%)
    scan_shift: PASS
    xcheck: PASS
    exception_report: PASS
    reset_domains: PASS
    own checks passed

The lock check had nothing to compare in the clone, which lies outside the project's usual folder;
``signoff run ... --only lock`` in the project passed (2 of 2) on the same commit. The record check held
the run's figures to runs/signoff.csv, which the whole sign-off of 1.0 wrote and a run of the size, sdc,
constrained and exceptions checks on the 1.1 layout renewed where the change moved them:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded
     - release run
   * - setup_slack_ns, hold_slack_ns
     - 0.077904, 0.012167 (1.0)
     - 0.077926, 0.012053
   * - power_mw
     - 127.237 (1.0)
     - 127.237
   * - wire_length_um
     - 551583 (1.0)
     - 551653
   * - cell_area_um2, core_area_um2, die_area_um2
     - 6982.41, 41273.8, 43603.3 (1.0)
     - 6982.11, 41273.8, 43603.3
   * - synth_cells, timed_endpoints, excepted_endpoints, exceptions
     - 35584, 45203, 41486, 38 (1.1)
     - 35584, 45203, 41486, 38
   * - bench figures (hit interval, line cycles, miss MB/s, entries)
     - 4443, 4, 2919, 48
     - 4443, 4, 2919, 48

Other figures of the run: crossings 8 of 8, coverage 100% of lines and branches, mutants 29 of 30 and 19
of 20 (survivors 20 and 110, README Status), drop 1.61% (11.3 mV on VSS), drc 3 of 3 with 39,912
markers of stock rules on 94 windows (further draws in drc_draws.rst), frozen with 14 cells added, 16
removed, none resized or moved, 37 nets rerouted. Own checks: hold at every corner and mode as many
endpoints as the sign-off (12,637 func, 12,369 shift), worst +11.8 ps (FF, func); clk_core 336.4 ps
derated at SS with 35.3 ps of skew, clk_host 223.9 and 17.3, clk_mac 219.2 and 8.8.

The clone's final DEF equals the project's (sha256 83cb6fc7...), and its GDS holds the same layout
(KLayout's layout comparison finds no difference; the files differ only in the time stamps of their
records). The views that the clone built equal the committed ones (rebuilt 7 of 7). Their checksums
(sha256):

::

    dd3a80a4abba308b5a23b061e7f15bf522f2e5bb476ee16997a106d087525023  views/marostica_fmc.lef
    869259e133fcb2e00bec010f11dc76e49643b7f6088cccbcf16a074d479015ff  views/marostica_fmc_ff.lib
    f7405718af2e1719608d354e6358c48c66f06bfbb4ae44fb220b1e0bed0e1c53  views/marostica_fmc_ss.lib
    d720802636307592c4d1f15be6276982dfe3bc753bb017a133d0de9e42dd4a7c  views/marostica_fmc_tt.lib
    07e385e868451729eb64c2cd00d9a56fe67d2fb58095ee76962b97be6b489122  views/marostica_fmc.func.sdc
    5308c120828e6411d65fd4639c20694cf811b534aa348e2e21f8429602b066b0  views/marostica_fmc.shift.sdc
    29501413ee272019a597210cb0d850a55e64091bfca6aabbf683e5c09f555f8c  views/marostica_fmc.v.gz

The abstract is unchanged from 1.0, since the ECO moved no pin and no blockage. The GDS and the SPEF of
each corner are rebuilt by ``make eco-views`` into build/handoff.

CI (``.ci/run`` in a fresh clone of a8b389d with an empty HOME) passed in 17 minutes 9 seconds.

Not run: a separate ``--release`` sign-off in the project's own folder, since only one whole sign-off runs
at a time; the clone's run is that sign-off on the same layout, and the lock check passed on its own.
