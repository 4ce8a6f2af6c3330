Routed layout and hand-off views
================================

This record covers the stages after placement as make finish and make views now run them: the clock
trees (clock_trees.rst), global routing with repair at SS, TT and FF, fill, detailed routing, the ECO
stage on extracted parasitics, the final database, DEF, netlist and SPEF, the GDS, and the views in
build/handoff. The netlist is the RTL at 48 miss entries with 9,955 scan flops. Final timing is from
sessions of one corner each on the flow's own extraction. The sign-off command was run on the final
DEF for its checks slack, electrical and clocks only.

.. image:: route_layout.png

The picture shows M5, M6 and M7 over the macros, with the 21 M7 bands left to the top as dark vertical
stripes. The trunks of the clock trees run on M5 and M6.

First sign-off check
--------------------

The first routed layout met setup and hold in sign-off's own timing, and its clock trees passed, but
the electrical check failed on two counts:

.. code-block:: text

   fail slew/func/SS: 93 pins over; worst u_data_array.g_word[0].channel_bits[124]$_DFF_P_/SE 0.4479 ns (at most 0.32)
   fail slew/func/TT: 7 pins over; worst u_data_array.g_word[0].channel_bits[124]$_DFF_P_/SE 0.3308 ns (at most 0.32)
   fail port_buffers: 156 ports meet logic with no buffer or pad between: host_req_data[101], ...
   figures: period_ns=1.111 setup_slack_ns=0.15246 hold_slack_ns=0.008443

Every pin over its slew limit was a scan enable. The scan_en tree is built after the first placement
and kept from repairs, and scan_en is constant in both modes, so no repair saw its limits. Placement
had since moved the flops of some leaves far apart: the worst leaf, scan_enable_0_28, is a BUFx4f with
40 loads between (49, 12), (206, 39) and (165, 78) um, 98 fF in all. The ports were never buffered.

A count of limits was added to the flow's final timing report for this. In its first form it found
no pin on the failing layout, since the timer gives a net under case analysis no slew. It now lifts the
case on scan_en and scan_mode before it counts, and then found 96 pins over a limit there, as sign-off
had.

Fix
---

Before the trees are built, the clock tree stage buffers every switching port (348 inputs and 282
outputs) and frees the scan_en tree for one repair of limits with the case lifted and 20% of slew in
hand (36 buffers in 28 nets and 34 cells resized), then holds the tree again.

.. list-table::
   :header-rows: 1

   * - run
     - pins over a limit, SS
     - ports without buffer
     - setup WNS at SS
     - hold WNS
   * - first routed layout
     - 93 (sign-off), 96 (flow)
     - 156
     - +134.4 ps (flow), +152.5 ps (sign-off)
     - +10.5 ps (flow), +8.4 ps (sign-off)
   * - ports buffered, scan_en tree repaired
     - 0 (sign-off and flow)
     - 0
     - +34.5 ps (flow), +46.1 ps (sign-off)
     - +10.7 ps (flow), +10.2 ps (sign-off)

The placement under the second run was built again from a changed scan stage (scan outputs gated by
scan_mode), so the setup figures of the two runs do not compare. The worst setup path of the second
runs from u_miss_table.probe_onehot_q[22] to u_miss_table.walk_next_q[2].

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS
     - setup TNS
     - hold WNS
   * - func SS
     - +34.5 ps
     - 0
     - +13.8 ps
   * - func TT
     - +327.0 ps
     - 0
     - +17.1 ps
   * - func FF
     - +375.0 ps
     - 0
     - +13.5 ps
   * - shift SS
     - +725.1 ps
     - 0
     - +31.9 ps
   * - shift TT
     - +809.8 ps
     - 0
     - +20.7 ps
   * - shift FF
     - +854.7 ps
     - 0
     - +10.7 ps

Sign-off's own timing of the same DEF, with its slack, electrical and clocks checks passing:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 407 s
   PASS  slack        42 of 42 items passed, 408 s
   PASS  clocks       13 of 13 items passed, 1292 s
   figures: period_ns=1.111 setup_slack_ns=0.046129 hold_slack_ns=0.010155

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +46.1 ps
     - +15.1 ps
     - +14.7 ps
     - +12.0 ps
   * - shift
     - +869.3 ps
     - +31.1 ps
     - +20.0 ps
     - +10.2 ps

Its clock figures are a mean arrival of 322 ps on clk_core at SS, 41.4 ps of skew over the registers of
every clock and corner (macro pins left out), 24.4 ps between the port registers and their clock's mean,
and 32.3 ps of clock slew at TT.

The flow's clock latency at SS, midway between early and late arrival, with the macro clock pins
counted:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - macro pins
     - latency
     - skew
   * - clk_core
     - 8,169
     - 23
     - 308.5 to 331.0 ps
     - 22.5 ps
   * - clk_host
     - 938
     - 6
     - 185.5 to 193.8 ps
     - 8.3 ps
   * - clk_mac
     - 858
     - 4
     - 170.8 to 181.5 ps
     - 10.6 ps

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - hold cells
     - 3,880 cells, 316.4 um2 of 6,990.7 um2 of standard cells (4.53%)
   * - cells
     - 44,321 without 80,625 fillers and 8,044 taps, 1,909 of them LVT and none SLVT
   * - utilization
     - 56.2% of the core (cells, taps and macros)
   * - global routing
     - no edge over its full capacity; 29 gcell edges over the adjusted capacity by 29 tracks
   * - router violations
     - 0
   * - antenna violations
     - 0 (the kit's technology LEF has no antenna rules, so the check cannot find any)
   * - M7 bands
     - none of the 4,843 M7 wire segments of the DEF lies in one of the 21 bands
   * - wire
     - 560,511 um, 36,998 um of it on M7
   * - ECO stage
     - every scene met setup, and hold with 8 ps in hand, so the routed database stands

The GDS (build/flow/final.gds) merges the DEF with the kit's RVT and LVT cell layouts. No fakeram or
fakeregfile macro has a GDS on this machine, so all five macro cells stay empty in it and their LEF pins
stand for them; any other cell without a layout stops the merge. The kit has no metal fill rules and the
deck no density rules, so only the rows are filled, with decap and filler cells before detailed routing.

The views in build/handoff are the GDS, the abstract LEF, the final netlist, the two modes' constraints,
a SPEF file per corner and a Liberty view per corner. Each Liberty view was written in a session with its
corner alone, from a copy of the func constraints without set_driving_cell that make writes under
build/flow/views. The kit has one set of extraction rules, so the three SPEF files hold the same
extraction.

Stage times
-----------

With 4 threads on a shared machine: clock trees 3 to 4 minutes, routing 2 to 4, the ECO stage under
half a minute when nothing fails and about 2 minutes when it repairs, the final checks and SPEF half a
minute, each corner's timing 10 seconds, the GDS 30 to 50 seconds, and the views under a minute.

Not checked or not met
----------------------

Insertion on clk_core is 331 ps at SS by the midway figure, which takes the constraints' 5% derates
back out. Its latest late arrival with the derates, as report_clock_latency gives it, is 358.4 ps, over
350 ps; the margin under the midway figure is 19 ps. Timing rests on the flow's extraction of the
kit's single set of rules. Sign-off's own timing ran only for slack, electrical and clocks; its DRC,
LVS, IR and the other checks were not run. The macros have typical Liberty views only, so paths through
them are estimates. The Liberty views carry 25 C and 0.70 V in their headers whatever their corner.
