Timing exceptions by mode and endpoint
======================================

The whole sign-off of the routed layout reports 41,585 excepted endpoints against 45,207 timed ones.
The figure is summed over the main corner (SS) of the two modes. Each path exception of
``constraints/marostica_fmc.func.sdc`` and ``constraints/marostica_fmc.shift.sdc`` adds the number of
endpoints that it covers, so an endpoint under two exceptions counts twice. Every bound in these files
comes as a pair, a ``set_max_delay`` and a ``set_false_path -hold`` on the same paths, so the figure
counts nearly every excepted endpoint twice. The distinct endpoints under some exception are 10,101 in
mode func and 10,240 in mode shift.

``make exception-report`` accounts for the figure by exception and mode, lists the endpoints that each
exception covers, classifies them and holds them to the set that the exception's comment names. The
run below is on the signed-off layout (final.def and final.spef of the flow). Its per-exception counts
equal those of the sign-off's own timing records, line for line, and add up to 41,585 with no
difference.

Method
------

The report reads the layout, the SS libraries of every threshold flavour and the macros, and one
mode's constraints, in one OpenROAD session for each mode. The delay limits are applied as they are
read. False paths are held back, so that the hold paths that they name can still be found. An
exception covers an endpoint where a timed setup or hold path that matches its ``-from``,
``-through`` and ``-to`` ends. Recovery and removal checks are on, as at sign-off, so the reset
synchronizers' RESETN pins are endpoints.

Each endpoint is given a class ``kind tree instance/pin``:

- kind: scan (scan flop), flop (the reset synchronizers' flops with a clear), latch, gate (clock
  gate), macro or port
- tree: the functional clock whose port reaches the clock pin through buffers, inverters, clock gates
  and the clock mux, which in mode shift still tells the domain
- instance: the name without indices and synthesis suffix, so that
  ``u_req_fifo.u_wr_count_sync.stage1[3]$_SDFF_PP0_/D`` reads ``u_req_fifo.u_wr_count_sync.stage1/D``

The script holds, for each mode and line, the patterns of the classes that the comment names. An
endpoint outside them, an exception without patterns, patterns without an exception, and an exception
that covers nothing are each a miss, and the run then fails. A session that cannot read its inputs
stops with "cannot run" and fails as well.

In mode shift the kit's clock gate view has the falling GCLK arc under the condition ENA + !ENA*SE,
beside an unconditional arc. With scan_en at 1 that condition is constant, and the timer then drops
the unconditional arc too, rise included. No rising edge of scan_clk would reach the registers behind
the 67 clock gates, and 665 data inputs of mode shift and 269 of its output ports would have no
path. The session therefore disconnects the gates' SE pins from scan_en. Nothing is timed at SE, and
the counts then equal the sign-off's in both modes.

Endpoints by exception
----------------------

Lines are those of the two constraint files. "Outside" counts the endpoints that the comment does not
name.

============  ==============  ==========  ========  ==========================================================
line          command         endpoints   outside   classes
============  ==============  ==========  ========  ==========================================================
func:57       set_max_delay   41          23        10 RESETN and 2 D of the five reset synchronizers; host_req_ready,
                                                    host_snp_ready, mac_rx_tready; 18 scan D in u_host_port, 8 in
                                                    u_mac_port
func:58       set_false_path  41          23        as func:57
func:67       set_max_delay   20          16        host_req_ready, host_snp_ready; 18 scan D in u_host_port
func:68       set_max_delay   9           7         mac_rx_tready; 8 scan D in u_mac_port
func:76       set_max_delay   8           0         SI of the first flop of each chain (7 clk_core, 1 clk_host)
func:77       set_false_path  8           0         as func:76
func:78       set_max_delay   9,955       0         SI of every scan flop (8,167 clk_core, 934 clk_host, 854 clk_mac)
func:79       set_false_path  9,955       0         as func:78
func:88       set_max_delay   9           0         clk_core, u_req_fifo.u_wr_count_sync and u_wr_state_sync stage1 D
func:89       set_false_path  9           0         as func:88
func:90       set_max_delay   9           0         clk_host, u_req_fifo.u_rd_count_sync and u_rd_state_sync stage1 D
func:91       set_false_path  9           0         as func:90
func:92       set_max_delay   9           0         clk_core, u_snp_fifo.u_wr_count_sync and u_wr_state_sync stage1 D
func:93       set_false_path  9           0         as func:92
func:94       set_max_delay   9           0         clk_host, u_snp_fifo.u_rd_count_sync and u_rd_state_sync stage1 D
func:95       set_false_path  9           0         as func:94
func:98       set_max_delay   21          0         clk_host, u_rsp_fifo write synchronizers stage1 D (9), rd_side D (12)
func:99       set_false_path  21          0         as func:98
func:100      set_max_delay   9           0         clk_core, u_rsp_fifo read synchronizers stage1 D
func:101      set_false_path  9           0         as func:100
func:104      set_max_delay   10          0         clk_mac, u_tx_fifo write synchronizers stage1 D (9), rd_side D (1)
func:105      set_false_path  10          0         as func:104
func:106      set_max_delay   9           0         clk_core, u_tx_fifo read synchronizers stage1 D
func:107      set_false_path  9           0         as func:106
func:110      set_max_delay   11          0         clk_core, u_rx_fifo write synchronizers stage1 D (9), rd_side D (2)
func:111      set_false_path  11          0         as func:110
func:112      set_max_delay   9           0         clk_mac, u_rx_fifo read synchronizers stage1 D
func:113      set_false_path  9           0         as func:112
**func**                      **20,247**  **69**
shift:47      set_max_delay   10          0         RESETN of the ten reset synchronizer flops
shift:48      set_false_path  10          0         as shift:47
shift:55      set_max_delay   9,954       0         D of every scan flop but one (8,166 clk_core, 934 clk_host,
                                                    854 clk_mac)
shift:56      set_false_path  9,954       0         as shift:55
shift:61      set_max_delay   431         2         275 scan D in u_host_port, 154 in u_mac_port; ENA of
                                                    u_host_port.u_rsp_out_gate and u_mac_port.u_tx_out_gate
shift:62      set_false_path  431         2         as shift:61
shift:63      set_max_delay   274         0         every functional output port
shift:64      set_false_path  274         0         as shift:63
**shift**                     **21,338**  **4**
**both**                      **41,585**  **73**
============  ==============  ==========  ========  ==========================================================

The scan flop left out at shift:55 is ``u_eth.u_config.session_valid``, whose D is constant 1 in
mode shift and is reached by no path. Its SI is among the 9,955 of func:78.

The mode func file also holds two case analyses and one disabled arc (func:66, the clear arcs of the
three domain reset synchronizers), and the mode shift file two case analyses. They set no endpoint
count and are not in the figure. With the 36 path exceptions they make 41, which matches the
sign-off's exceptions figure.

Findings
--------

The FIFO crossings, the scan inputs of mode func and the scan data inputs and output ports of mode
shift reach exactly what their comments name. The report fails on two comments.

The comment over func:67 and func:68 says that the synchronizers of rst_core_n at the host and MAC
ports gate the ports' ready. Their outputs also reach the data inputs of 23 port registers whose next
state depends on the core reset, directly or through the gated readies, and func:57 and func:58 cover
the same registers from the reset input:

.. code-block:: text

   exception_report  marostica_fmc.func.sdc:67 (set_max_delay) covers 16 endpoints that its comment
   does not name: u_host_port.rsp_spare_stale/D (2), u_host_port.snp_count/D (8),
   u_host_port.req_owed/D (1), u_host_port.rsp_fetch_stale/D (1), u_host_port.req_held/D (1),
   u_host_port.rsp_out_valid/D (1), u_host_port.snp_held/D (1), u_host_port.rsp_unflushed/D (1)
   exception_report  marostica_fmc.func.sdc:68 (set_max_delay) covers 7 endpoints that its comment
   does not name: u_mac_port.tx_spare_stale/D (2), u_mac_port.tx_out_valid/D (1),
   u_mac_port.tx_fetch_stale/D (1), u_mac_port.rx_in_frame/D (1), u_mac_port.tx_unflushed/D (1),
   u_mac_port.rx_held/D (1)

The bound is one cycle of the port's clock either way, but the comment should name these registers.
Note that their data inputs change with the asynchronous clear, at any time in their clock's cycle.
The host port's RTL means the readies to fall at once, but a delay bound does not remove the chance of
a metastable sample in these registers.

The comment over shift:61 says that the functional inputs reach only data inputs. The host and MAC
inputs also reach the enables of two clock gates, whose hold check is then waived:

.. code-block:: text

   exception_report  marostica_fmc.shift.sdc:61 (set_max_delay) covers 2 endpoints that its comment
   does not name: u_host_port.u_rsp_out_gate.u_cell/ENA (1), u_mac_port.u_tx_out_gate.u_cell/ENA (1)

SE at 1 holds every gate open while the chains shift, so the enable does not matter there, and the
comment should say so.

Failing on a widened exception
------------------------------

A copy of the func constraints with line 88 widened from ``-to [get_clocks clk_core]`` to ``-to
[get_clocks {clk_core clk_host}]`` was run through the same target. The exception then covers 45
endpoints instead of 9, and the report fails on the 36 new ones, among them the write enables of the
request FIFO's two macros:

.. code-block:: text

   exception_report  marostica_fmc.func.sdc:88 (set_max_delay) covers 36 endpoints that its comment
   does not name: u_req_fifo.wr_count_gray/SI (6), u_req_fifo.u_rd_state_sync.stage1/SI (1),
   u_req_fifo.u_rd_state_sync.stage2/SI (1), u_snp_fifo.u_rd_state_sync.stage1/SI (1),
   u_req_fifo.wr_count_gray/D (7), u_req_fifo.wr_state/D (2), u_req_fifo.wr_count/D (7),
   u_req_fifo.wr_beats/D (7), u_req_fifo.u_ram_lo.u_macro/wen_in (1),
   u_req_fifo.u_ram_hi.u_macro/wen_in (1), u_host_port.req_cut/D (1), u_host_port.req_ready/D (1)
   exception_report: mode func, 20283 endpoints in 28 exceptions (10127 distinct)

A missing layout stops the target before any session ("no layout to check"), and a missing
constraint file ends its mode's session with "exception_report  cannot run" and the run fails.

Commands
--------

LAYOUT below is the folder of the signed-off layout, whose final.def is the DEF of build/flow. The
first command took about three and a half minutes, with two sessions of one thread side by side:

.. code-block:: text

   make exception-report CHECK_DIR=build/exc CHECK_DEF=$LAYOUT/final.def
   sed '88s/-to \[get_clocks clk_core\]/-to [get_clocks {clk_core clk_host}]/' \
     constraints/marostica_fmc.func.sdc > build/exc/bad/marostica_fmc.func.sdc
   make exception-report CHECK_DIR=build/exc CHECK_DEF=$LAYOUT/final.def EXCEPTION_DIR=build/exc/bad \
     EXCEPTION_FUNC_SDC=build/exc/bad/marostica_fmc.func.sdc

The parasitics are read from the SPEF beside the DEF (EXCEPTION_SPEF), here $LAYOUT/final.spef. The
mode func counts came out the same in a session without them. EXCEPTION_DIR (by default exceptions/
in CHECK_DIR) holds each mode's log and a list of every covered endpoint with its class (func.tsv,
shift.tsv). Both runs fail, the first on the findings above, and the target is not among the own
checks.

Not checked
-----------

- Only the SS corner was run. The sign-off's figure is of that corner alone, and the paths that an
  exception names do not depend on the corner.
- The report shows where each exception reaches, not that the paths under it are really false or
  bounded enough. That rests on the comments' arguments and on the equivalence of the stitched
  netlist with the RTL under scan_en at 0.
- The patterns are keyed by line, so any edit of a constraint file that moves an exception makes
  the report fail until the patterns follow.
- The case analyses and the disabled arc are not classified.
- In an OpenROAD session on the kit's libraries, mode shift times hold at only 4,810 of the 9,955
  scan inputs unless the clock gates' SE pins are cut as above, because of the clock gate arc
  described under Method. The project's hold report reads the same libraries in mode shift. Its
  session was not rerun here, so whether it misses those checks is open.
