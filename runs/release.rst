Release 1.0
===========

Release 1.0 of Marostica-FMC is the layout, views and sign-off of commit 4867bc2. Later commits change
records, documents and the floorplan check of CI (163dbcf: its M7 band rule had counted the south margin's
blockage as a band), and no input of ``make signoff``. A fresh clone of that commit, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8``: synthesis, the layout from floorplan to
GDS, the hand-off views, ``signoff run signoff/marostica_fmc.toml --release`` and the project's own
checks, in 45 minutes 44 seconds on this machine. The sign-off gave SIGNOFF PASS under the release bars,
and the own checks passed.

::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  bench        18 of 18 items passed, 589 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  mutants      2 of 2 items passed, 1651 s
    PASS  clocks       13 of 13 items passed, 1730 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS marostica_fmc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    hold_report: PASS
    clock_report: PASS
    own checks passed

The lock check had nothing to compare in the clone, which lies outside the project's usual folder; it
passed in the whole sign-off of the same layout (closure.rst). The record check held the release run's
figures to runs/signoff.csv, written by that whole sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - recorded
     - release run
   * - setup_slack_ns, hold_slack_ns
     - 0.077904, 0.012167
     - 0.077904, 0.012167
   * - power_mw
     - 127.237
     - 127.237
   * - wire_length_um
     - 551583
     - 551583
   * - cell_area_um2, core_area_um2, die_area_um2
     - 6982.41, 41273.8, 43603.3
     - 6982.41, 41273.8, 43603.3
   * - synth_cells, timed_endpoints, excepted_endpoints
     - 35278, 45207, 41585
     - 35278, 45207, 41585
   * - bench figures (hit interval, line cycles, miss MB/s)
     - 4443, 4, 2919
     - 4443, 4, 2919

Every recorded figure came out equal. The views that the clone built equal the committed ones (rebuilt 7
of 7). Their checksums (sha256):

::

    dd3a80a4abba308b5a23b061e7f15bf522f2e5bb476ee16997a106d087525023  views/marostica_fmc.lef
    79dbbae04c7ae1a877d9db5511196abfe9cc79588a1dcc93441f9f57da879012  views/marostica_fmc_ss.lib
    222c7f57c6ed0e0f04e797368811ea59e152e69656593f282545589598920001  views/marostica_fmc_tt.lib
    8862414a7cdd83eb56e7b4858dcc14e1a349607b0510acb5731fddf6c3850313  views/marostica_fmc_ff.lib
    ce6c6eb66c0b8208cd3161e04b64664ac0280ca02238e4dddbdaa4aa2119462d  views/marostica_fmc.func.sdc
    049943156813066b3dbb2e754cef9cd2995804e9ed23a7aa7a9e310a3e3a7777  views/marostica_fmc.shift.sdc
    532224de0b3bb4c81fb89be72d564f42549a30a40e8da304aebb09d8891c1a9b  views/marostica_fmc.v.gz
    46c163ef1f20ec834b7de792bd80584a7b01e0e68566b6edadc9e3cfa69b73b2  build/handoff/marostica_fmc.gds
    bb412163847821999721205e16a4d15ad9208174abf27fc01583811396ca9885  build/handoff/marostica_fmc_ss.spef

The GDS and the SPEF (the same file at each corner) are built by ``make views`` and not committed. What
stays open at the release is listed in the README's Status and in closure.rst; none of it is an item of
the sign-off, and signoff/pending holds the one row on the command's macro power.
