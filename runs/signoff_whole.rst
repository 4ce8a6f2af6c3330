Whole sign-off on the rebuilt layout
====================================

The layout was built again from the floorplan with the new power grid (runs/signoff_first_whole.rst)
by make finish views at 8 threads in 8.5 minutes, from the RTL of commit 44e051d. The whole sign-off
then ran on it with --record, in modes func and shift at SS, TT and FF, in 24 minutes while the
project's own checks ran beside it. Its verdict:

.. image:: signoff_whole_layout.png

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 178 s
   PASS  slack        42 of 42 items passed, 311 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  rtl          6 of 6 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 883 s
   PASS  drc          3 of 3 items passed, 1163 s
         note: the deck ran on 94 of the die's 468 windows; --seed draws others
         note: 128725 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  power        5 of 5 items passed, 1238 s
   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  clocks       13 of 13 items passed, 1339 s
   PASS  ir           2 of 2 items passed, 1423 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: synth_cells=35278 die_area_um2=43198 cell_area_um2=7020.1 wire_length_um=5.6075e+05
            power_mw=127.22 setup_slack_ns=0.12857 hold_slack_ns=0.010949 die_aspect_ratio=1.4835
   SIGNOFF PASS marostica_fmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, placement, size, structure, design, grid, coverage, bench, parasitics, electrical, corners,
macros, exceptions, sdc and constrained passed too. The drop was 1.50% (10.5 mV) on the worse rail,
with the macros at 115.3 mW of the 127.2 mW (signoff/pending, locked_macro_power). The run wrote
runs/signoff.csv, against which later runs' figures are held.

What these passes rest on:

- The macros have no layout here, so DRC and LVS see their LEF pins only, and LVS on this kit traces
  metal to the cells' pins without extracting devices. Timing, power and drop at the macros rest on
  their typical-only Liberty views and are estimates.
- DRC ran on 94 of 468 windows. The markers of the 16 unjudged rules rose from 45,997 to 128,725 with
  the new grid, 73,923 of them V7.M8.AUX.2 at the added via stacks.
- The exceptions check names two hold false paths inside one clock that it did not prove: the scan
  inputs in mode func (their proof is the equivalence of the stitched netlist with scan_en at 0, in
  make lec-place and in sign-off's equiv and rtl) and the data inputs of scan flops in mode shift (the
  scan shift simulation below shifts every chain of the final netlist intact, which a captured data
  input would break).
- Seven mutants survive, 19, 23, 29 and 30 of the 30 over all modules and 99, 111 and 112 of the 20
  in control logic; the bars of 85% and 70% pass.

The project's own checks
------------------------

make own-checks on the same layout (4 minutes):

.. code-block:: text

   hold cells: 3889 named hold<N>, 318.0 um2 of 7020.1 um2 of standard cells (4.53%, limit under 10%)
   chain crossings: 4 scan inputs, 0 of them without a lockup latch
   corner mode   class       slack ps endpoints  worst endpoint
   ss     func   flop            12.3      9960  u_host_port.req_beat[39]$_DFF_P_/D
   ss     func   macro           80.1      2332  u_rsp_fifo.u_ram_hi.u_macro/wdata_in[31]
   ss     func   crossing        82.2         2  scan_lockup_0_934/D
   ss     shift  flop            40.3      9958  u_eth.u_framer.g_queue[2].stored[164]$_DFF_P_/SI
   tt     func   flop            17.0      9960  u_host_port.req_beat[39]$_DFF_P_/D
   tt     shift  flop            23.4      9958  u_eth.u_framer.g_queue[0].stored[105]$_DFF_P_/SI
   ff     func   flop            11.8      9960  u_mac_reset_sync.stage2$_DFF_PN0_/D
   ff     func   macro           13.2      2332  u_tx_fifo.u_ram_lo.u_macro/raddr_in[4]
   ff     func   crossing        32.6         2  scan_lockup_0_934/D
   ff     shift  flop            11.2      9958  u_eth.u_framer.g_queue[0].stored[105]$_DFF_P_/SI
   hold_report: PASS
   clock      flops macros  least ps   mean ps   most ps  skew ps  latest sink
   clk_core    8170     23     316.2     328.8     337.3     21.0  u_eth.u_config.tick_period[15]$_SDFF_PP0_/CLK
   clk_host     939      6     184.3     193.7     198.5     14.2  u_req_fifo.u_ram_lo.u_macro/wclk
   clk_mac      858      4     176.4     180.2     184.4      8.0  u_mac_port.tx_out_data[43]$_DFF_P_/CLK
   clock_report: PASS
   utilization 56.3% of a 41386 um2 core (cells 7020, taps 235, macros 16031 um2)
   cell_report: PASS (SLVT 0.0% of cells, limit 28%)
   scan_chains: all 8 chains match scan_chains.txt
   SCAN SHIFT PASS
   xcheck: PASS
   own checks passed

The hold report also gives port and clock-gate classes, omitted here; their worst is 14.2 ps at
host_rsp_data[127] (FF, func). The extraction of the own checks left 126 drivers without parasitics,
which the report states and which were not looked into. The insertion delays are the SS arrivals
without derates. The 5% late derate of the setup analysis would put the latest clk_core sink over
350 ps (337.3 ps times 1.05 is 354 ps); on the previous layout that arrival was measured at 358.4 ps.

Before this run, the scan path tracer stopped at a CKINVDCx20 that repair had put on chain 0; clock
inverters now count as inversions, and the scan shift passed on the previous layout too.

The flow's own timing on the final layout: func SS setup +110.6 ps, hold worst +11.5 ps (shift FF),
0 router violations, 0 pins over a limit.
