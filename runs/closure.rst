Closure of the 1.5:1 layout
===========================

The layout was rebuilt from the floorplan (``make finish views``, THREADS=8, 8.6 minutes for the flow and
4.5 for the ECO round) with a 1.5:1 die, new clock trees, the south margin and the channel floors kept
clear, and the grid's via stacks drawn anew (grid_drc.rst). The whole sign-off
(``signoff run signoff/marostica_fmc.toml --record``, both modes, SS, TT and FF, 27 minutes) gives
SIGNOFF PASS, 29 passed, on the new locked limits, and the project's own checks (``make own-checks``) pass
on the same layout.

.. image:: closure_layout.png

::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  slack        42 of 42 items passed, 309 s
    PASS  drc          3 of 3 items passed, 1267 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others
            note: 39914 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       13 of 13 items passed, 1326 s
    PASS  mutants      2 of 2 items passed, 1344 s
            note: survivor 19 (all): rtl/fmc_eth_parser.sv:389: u_eth.u_parser.slot_free[27] inverted ...
    PASS  ir           2 of 2 items passed, 1620 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS marostica_fmc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Before and after
----------------

"Before" is the layout of commit 30a92ea (signoff_whole.rst); "after" is this one.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - run
   * - die
     - 253.152 x 170.640 um, 1.4835:1
     - 255.744 x 170.496 um, 1.5000:1
     - whole sign-off, goals
   * - core, starting utilization
     - 248.832 x 166.320 um, 51.9%
     - 251.424 x 164.160 um, 52.0%
     - make check-floorplan
   * - setup, hold (worst over modes and corners)
     - +128.6 ps, +10.9 ps
     - +77.9 ps, +12.2 ps
     - whole sign-off, slack
   * - clk_core latest sink at SS, with the 5% late derate
     - 359.6 ps
     - 336.4 ps
     - make clock-report
   * - clk_core latest sink at SS, no derate; skew
     - 342.4 ps; 25.5 ps
     - 320.3 ps; 35.3 ps
     - make clock-report
   * - overflowed gcell edges at the last global route
     - 23
     - 21
     - flow log 5_route, GRT-9010
   * - DRC markers of stock rules (94 windows)
     - 128,725 (73,923 V7.M8.AUX.2, 13,993 V6.M7.AUX.2)
     - 39,914 (none of either rule)
     - whole sign-off, drc
   * - static drop
     - 1.50% (10.5 mV)
     - 1.61% (11.3 mV)
     - whole sign-off, ir
   * - power at the workload, TT
     - 127.2 mW (macros 115.3 mW)
     - 127.2 mW (macros 115.3 mW)
     - whole sign-off, power
   * - hold cells
     - 3,889, 4.53% of cell area
     - 3,776, 4.29%
     - make hold-report
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 20 of 20
     - whole sign-off, mutants

Outline
-------

The core keeps 52% of its area for cells and macros and stays on the grid of rows, site groups and the
M4 pitch. Of the core heights on that grid the floorplan takes the one whose core comes nearest 52%,
then widens the north margin from 2.16 to 4.176 um so that the die is exactly 1.5:1. The die area,
43,603 um2, lies within the locked 42,500 to 43,750 um2. The floorplan check now holds the die rather
than the core to 1.5:1; on the placement of commit 30a92ea it fails (1.4835:1).

clk_core insertion
------------------

The latest sinks of clk_core were all behind clock gates. On the layout of 30a92ea the path to the
latest sink ran from the port buffer and the mux at the north edge through four levels of BUFx12f and a
leaf to an ICGx1, then through a BUFx12f that the builder put at the gate's output and another leaf:
eleven stages and about 250 um of wire from the north edge to the south-west corner of the data array.
The mux stands beside its port, and the far corners lie 250 to 300 um of wire away, so the latency is set
by how fast that distance is covered and by how many stages the gated branches add. The gates are now
ICGx4, which drive their branches without the extra buffer, and the trunks take BUFx16f and BUFx24:
nine stages to the latest sink. Moving the gates to the median of their registers and letting the builder copy gates
were tried at the tree stage and gave no gain. The tree stage's figure varied by up to 40 ps between
placements of the same floorplan, so the settings were chosen on the placement that this layout uses
(316 ps at the tree stage, against 326 ps with leaves of 40 sinks and 345 ps with the old settings).

Global routing overflow
-----------------------

.. image:: closure_congestion.png

The map (``make congestion-map``) shades the demand of the route guides in 2.16 um tiles and marks each
gcell edge over its adjusted capacity in red; the macros are grey. On the layout of 30a92ea the
overflowed edges lay in three places: the south margin below the data array, where routes ran from one
channel to the next under the macros, at the channel floors beside the macros' lowest pins, and in the
pipeline and CAM logic between the data array and the tag and miss-table macros. The south margin is
now closed to signal routing, and the lowest 10 um of every data channel is a soft blockage. With the
margin closed alone, the routes moved into the channel floors and 74 edges overflowed; with the floors
clear as well, 12 on a trial run and 21 on this layout, whose tree differs. Routability-driven global
placement, tried with and without the floors, gave 26 and 23 edges and was not kept. Detailed routing still
starts with 21 edges one track over the adjusted capacity (4 at the channel floors beside the pin edges
of the data macros, 17 in the centre logic), all with free tracks; it ends with 0 violations. The pin
edge gcells have only M6 capacity, since the macro edge falls inside them. This is not closed.

DRC
---

The via stacks are drawn as the rule deck wants (grid_drc.rst): V7.M8.AUX.2 and V6.M7.AUX.2 fall from
73,923 and 13,993 markers to none, and the stock-rule markers from 128,725 to 39,914.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V5.M6.AUX.2
     - 11,603
   * - V4.M5.AUX.2
     - 11,322
   * - V2.M3.AUX.2
     - 4,936
   * - LIG.S.4-5
     - 4,572
   * - M1.S.2
     - 4,566
   * - M4.S.5
     - 2,089
   * - M5.S.5
     - 601
   * - others (8 rules)
     - 225

The deck ran on 94 of the die's 468 windows. Further draws (``signoff run ... --only drc --seed N --out
build/drc_seedN``) and the windows that they covered (``make drc-windows``) are given below.

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - result
     - windows (distinct squares)
   * - whole sign-off
     - 0
     - drc 3 of 3, 39,914 stock markers
     - 94 (86)
   * - build/drc_seed1
     - 1
     - drc 3 of 3, 39,555 stock markers
     - 94 (88)
   * - build/drc_seed2
     - 2
     - drc 3 of 3
     - 94 (85)
   * - all three
     -
     - no judged rule broken
     - 158 of 468 squares checked at least once, 310 never

The draw favours windows that hold more signal wire, so the windows over the macros and the margins
come up rarely, and three draws of 94 reached a third of the die; each further draw took about 55
minutes at two cores beside other runs. ``make drc-windows`` names a window by the 10 um square that holds
most of the small shapes (cuts and cell shapes) in its file; since a window file takes every shape near
it whole, 6 to 9 windows of each run fell on a square already named, so the count of squares is
approximate. Every window of the die has not been checked: this stays open.

Clock trees
-----------

``make clock-report``, one session a corner:

::

    corner clock      flops macros  least ps   mean ps latest ps  skew ps derated ps
    ss     clk_core    8170     23     285.0     305.4     320.3     35.3      336.4
    ss     clk_host     939      6     195.9     210.7     213.3     17.4      224.0
    ss     clk_mac      858      4     199.9     204.2     208.8      8.8      219.2
    tt     clk_core    8170     23     215.9     231.0     241.6     25.7      253.7
    ff     clk_core    8170     23     176.7     188.7     197.1     20.3      206.9

Hold
----

``make hold-report`` (hold buffers 3,776, 299.2 um2 of 6,982.4 um2 of standard cells, 4.29%):

::

    corner mode   class       slack ps endpoints
    ss     func   flop            13.4      9960
    ss     func   macro           96.0      2332
    ss     func   crossing        99.6         2
    tt     func   flop            12.4      9960
    ff     func   flop            11.8      9960
    ff     func   macro           14.5      2332
    ff     func   crossing        41.8         2
    ff     shift  flop            14.5      9958

Worst paths
-----------

``make worst-paths``: the five worst endpoints of each mode, setup at SS and hold at FF (their worst
corners), in ps.

.. list-table::
   :header-rows: 1

   * - mode, check
     - endpoint
     - slack
   * - func setup, SS
     - u_miss_table.remaining_q[3][4]/D; remaining_q[3][2]/D; generation_q[24][3]/D;
       remaining_q[17][0]/D; u_data_array.owed_q[4]/D
     - 66.3, 66.8, 76.0, 78.3, 82.0
   * - func hold, FF
     - u_host_port.req_beat[35]/D; req_beat[32]/D; req_beat[31]/D; req_beat[25]/D; req_beat[21]/D
     - 11.8, 11.8, 12.2, 12.2, 12.3
   * - shift setup, SS
     - u_core_reset_host_sync.stage2/D; _37574_/A2; _37414_/A; u_core_reset_mac_sync.stage2/D;
       _37981_/A (set_max_delay paths of the resets)
     - 546.1, 744.1, 765.4, 787.0, 793.0
   * - shift hold, FF
     - u_tag_pipe.u_tag_ram0.u_macro/wd_in[60]; u_eth.u_parser.row_low[121]/SI; u_tag_ram1 wd_in[8];
       u_tag_ram1 wd_in[15]; u_mac_port.tx_spare_data[0][63]/SI
     - 14.5, 14.6, 14.8, 15.2, 15.4

The func setup figure of the flow (+66.3 ps) is that of its own extraction; the sign-off reads +77.9 ps.

Views
-----

``make check-views`` on the views of this layout: the abstract is 255.744 x 170.496 um with 707 pins,
every one against the layout, every layer's shapes covered, and 21 M7 bands with 1,323 of 3,996 tracks
(33.1%) unobstructed; each timing view agrees with the flat netlist at its corner within 0.6 ps at the
worst port of each group (largest single port 3.4 ps, mac_rx_tdata[13] setup at SS); both modes'
constraints read alone with no query unmatched and no file sourced.

What was not checked or stays open
----------------------------------

- 21 gcell edges over their adjusted capacity at the start of detailed routing.
- The DRC windows that no draw reached (above).
- The macros have no layout: DRC and LVS see their LEF pins only, and timing, power and drop at them are
  estimates.
- make exception-report fails on two comments of the constraints (exceptions.rst); the constraints were
  not changed.
- The own hold report times shift mode with the kit's clock-gate library, in which a gate whose SE is
  held at 1 passes no rising edge, so about 5,100 scan inputs behind gates may get no hold check there.
  The sign-off's slack check times them.
