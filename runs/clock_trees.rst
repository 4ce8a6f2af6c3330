Clock trees
===========

These runs set up the clock tree stage (flow/cts.tcl). Each tree starts at its clock mux, is built of
LVT buffers (BUFx4, BUFx8, BUFx12f, root BUFx12f) with a skew bound of 40 ps, and routes its trunks on
M5 and M6 at double spacing. The RTL's clock muxes (AO22x2) and clock gates (ICGx1) are RVT kit cells
and are swapped for their LVT twins at the start of the stage. The figures below are the tree stage's
own, at SS in mode func on placement estimates, each latency taken midway between the early and late
arrival and with the macro clock pins counted. Two netlists were used, since the RTL changed during the
work, and only runs on the same netlist and placement are compared.

Clock muxes beside their ports
------------------------------

The first tree reached clk_host and clk_mac registers 50 to 55 ps later than their small domains
warranted. The clock path showed the reason: placement had pulled each mux towards scan_clk and
scan_mode in the middle of the north edge, so clk_mac ran from the east pin to the middle of the die
(94 to 108 ps at the mux output) and back to the east FIFOs and port registers.

.. code-block:: text

   (clk_host ^) r 72.65:85.04     u_host_clock_mux.u_cell/Y, placed at (73, 115) um, pin at (0, 61)
   (clk_mac ^) r 94.07:108.33     u_mac_clock_mux.u_cell/Y, placed at (127, 115) um, pin at (253, 90)

The stage now puts each mux just inside the core beside its clock port before the tree is built. The
scan_clk branches to the muxes grow, which only the shift mode sees.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core
     - clk_host
     - clk_mac
     - setup WNS
     - hold cells
   * - muxes where placement left them
     - 300.3 to 336.7 ps
     - 223.2 to 246.7 ps
     - 249.8 to 274.3 ps
     - +28.4 ps
     - 3.5%
   * - muxes beside their ports
     - 300.7 to 337.2 ps
     - 185.2 to 218.9 ps
     - 182.8 to 219.5 ps
     - +42.6 ps
     - 3.7%

Two further changes were tried on this netlist and taken back, since both made the clk_core tree
later. BUFx16f in the buffer list with a 60 ps bound gave 307.1 to 348.2 ps (fewer levels, slower
trunks) and 4.3% of hold cells. Moving each clock gate to the centre of the registers that it drives
gave 324.3 to 372.8 ps, because the tree then had to reach the word channels' gates in the array.

Macro clock pins
----------------

The plan balances the macros' clock pins with the registers around them. The first version took the
23 macros' 33 clock pins off their nets before the tree and gave each its own buffer, of the nearest
leaf's size and fed from the same net, once the tree stood. On the routed layout of that version the
macros came late on every clock:

.. code-block:: text

   clk_core  flops 278.7 to 302.2 ps    macros 294.5 to 329.3 ps
   clk_host  flops 185.4 to 198.9 ps    macros 201.8 to 209.4 ps
   clk_mac   flops 176.5 to 187.7 ps    macros 196.3 to 197.3 ps

The path to a request FIFO macro showed why: the nearest leaf buffer stood well away from the macro's
pin edge, since the host port registers lie on the other side of the FIFO columns, so the macro's own
buffer drove a long branch (28.7 fF, 57 ps of slew at the pin, against 27 ps at the flops). Moving the
buffer from the macro's edge to the leaf only moved the long wire from its input to its output, and a
later pass of the tree repair found 12 clock pins over their slew limit. Hold repair paid for the late
macros with delay cells on the macro inputs.

Left on their nets, the macros are balanced by the tree builder itself. On the same placement:

.. list-table::
   :header-rows: 1

   * - macro clock pins
     - clk_core
     - clk_host
     - clk_mac
     - setup WNS
     - hold cells
   * - taken off, hung on the tree after
     - 288.3 to 346.9 ps, skew 58.6 ps
     - skew 24.5 ps
     - skew 22.8 ps
     - +81.9 ps
     - 3.8%
   * - on their nets during the tree
     - 310.3 to 327.9 ps, skew 17.6 ps
     - skew 11.1 ps
     - skew 5.4 ps
     - +141.3 ps
     - 2.6%

The stage keeps the macros on their nets. The tree builder's own log for that run:

.. code-block:: text

   [INFO CTS-0901]  Latency 318.3 - 336.5 ps, skew 18.2 ps, largest slew at a register 38.0 ps, wire 23068 um
   [INFO CTS-0901]  Latency 203.5 - 213.6 ps, skew 10.1 ps, largest slew at a register 35.8 ps, wire 1567 um
   [INFO CTS-0901]  Latency 196.8 - 201.1 ps, skew 4.3 ps, largest slew at a register 36.0 ps, wire 1336 um

Not checked
-----------

The tree figures here rest on placement estimates, in sessions that load all three corners; the routed
figures, one corner a session, are in routed_layout.rst. The non-default rule is spacing only, since
wider wires on M5 and M6 were written back to the least width by the router. The trunks' routed layers
were read from the router's totals, not net by net.
