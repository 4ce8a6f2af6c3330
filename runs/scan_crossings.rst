Scan hops timed as clock crossings
==================================

The first placement with stitched chains ran on a stand-in netlist of the top (ports, the 23 macros and
some 4,000 flops), before the RTL existed. Functional timing failed on two paths, both from a lockup
latch into the scan input of a flop in the next clock tree:

.. code-block:: text

   Startpoint: scan_lockup_7_175 (negative level-sensitive latch clocked by clk_core)
   Endpoint: u_mac_port.rx_fifo_data[20]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_mac)
                 0.0 37218.5 37218.5   clock clk_core (fall edge)
        1    0.8   18.5   66.0 37284.5 v scan_lockup_7_175/Q (DLLx1_ASAP7_75t_R)
                            -116.2   slack (VIOLATED)

Cause
-----

The scan input of a scan flop has a setup check with no condition in the library, so with scan_en at 0
the timer still checks every scan hop in mode func. A hop through a lockup latch then joins two
unrelated clocks and is timed at whatever edges of clk_core and clk_mac come closest, which no layout
can meet. The same holds in mode shift for the data inputs, which the flops ignore while scan_en is 1
but which join the three trees that scan_clk drives.

Fix
---

The func constraints bound every scan input (``set_max_delay 1000 -ignore_clock_latency -to
[get_pins */SI]`` with ``set_false_path -hold``), and the shift constraints bound the data inputs of
the scan flops alike (10 ns). The scan paths stay timed, hold included, in mode shift, and the
functional paths in mode func. The exceptions name pins and no clocks, so they pass the check for
blanket exceptions, and the early sign-off run reports them as false hold paths inside one clock that
need the project's own argument, which the comments above them give.

.. list-table::
   :header-rows: 1

   * - run
     - func setup WNS
     - func setup TNS
   * - stand-in netlist, chains unbounded in func
     - -116.2 ps
     - -194.5 ps
   * - RTL, chains bounded (see placement.rst)
     - +57.9 ps
     - 0.0 ps

The stand-in netlist was not placed again after the fix, since its names no longer fit the FIFO
constraints of the RTL; the second row comes from the RTL and shows only that no such path is left.
