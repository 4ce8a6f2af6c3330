Marostica-FMC integration notes
===============================

Marostica-FMC sits between the coherent link controller, which abuts its west edge, and the 100GbE MAC,
which sits across a channel on its east edge. The chip PLL gives clk_core. These notes say what each
neighbour must do for the slice to behave as the interface specification states.

Link controller
---------------

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - drive requests and snoops valid 450 ps at most and 30 ps at least after the clk_host edge; take
       responses with a setup of 400 ps and a hold of 25 ps
     - the port budgets of the specification
   * - never reuse a request or snoop tag before its response has been taken
     - responses are matched by tag and come in any order
   * - never make host_rsp_ready wait for the acceptance of a request or snoop
     - the response FIFO drains only through host_rsp_ready, and a full miss table holds requests until
       responses leave
   * - hold loads to a snooped line until the writing agent's data is visible at the memory server
     - the slice keeps no line read before the snoop's response, but cannot order a later load against a
       write that it never sees
   * - drive every reserved bit of a request header and of a snoop with 0
     - the slice uses bits 127:120 of a snoop internally
   * - after rst_host_n, expect no response to a request accepted before it
     - the reset empties every waiter list and drops responses in flight
   * - hold each reset low for at least two cycles of its clock
     - the synchronizer needs two edges

Memory server
-------------

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - execute one slice's requests in the order received
     - a load after a store relies on its read following the write
   * - repeat session, entry index, generation and line address in each response
     - the parser matches on all four
   * - answer a configuration reply with the restarted flag (at power-on too) by a configuration frame
       with restart acknowledge (byte 49 bit 1) set, unless one has been sent since the frame that the
       reply answers
     - after rst_core_n the slice stays not active until it applies such a frame
   * - give a frame with restart acknowledge a session never sent to the slice before, and never again
       send a session that was sent before that frame
     - frames reach the slice in the order sent, so after the restart only sessions that no request from
       before the reset carried are in use, and responses to requests sent before a core reset never match
       new entries
   * - send configuration frames to the slice's MAC address or the broadcast address, with the current
       EtherType (0x88B5 after a core reset)
     - frames that fail the receive rules are dropped and counted
   * - answer within T − 1 tick periods of a request, T being the configured timeout
     - an entry whose response is later can end with error beats to its waiters
   * - never answer later than 16 timeout periods after a request, counted until the slice takes the
       answer at mac_rx, including any time that it waits for mac_rx_tready
     - the four-bit generation tells 16 uses of an entry apart
   * - treat a write whose store was answered with an error as possibly executed
     - its write frame may still be in the network

MAC
---

The MAC takes 128-bit AXI4-Stream beats on clk_mac, adds preamble and FCS, and drops received frames with a
bad FCS before they reach mac_rx. Outputs are valid 500 ps before the clk_mac edge and held 25 ps, and the
MAC drives inputs 560 ps at most and 40 ps at least after it. mac_rx_tkeep is all ones on every beat but a
frame's last. Frames of more than 32 beats are dropped by the slice and counted. The slice holds
mac_rx_tready low while frames arrive faster than it parses them, and the MAC must hold a received frame
until it is taken rather than drop it.

Test
----

scan_mode and scan_en are held at 0 in functional use. In mode shift every flip-flop is clocked by scan_clk
through eight chains from scan_in[7:0] to scan_out[7:0].

Sources
-------

The RTL and constraints in rtl/ and constraints/ are those of release 1.0, so rtl/ taken alone gives
release 1.0. The changes of later releases are patches in eco/1.1, eco/1.2, eco/1.3, eco/1.5 and eco/1.6,
with those of the 1.0 GHz grade in grade/1ghz, which ``make grade-900mhz-source`` and ``make
grade-1ghz-source`` apply in that order to a copy of the project. The RTL and constraints of release 1.6
are those of the copies, in build/grade/900mhz/src and build/grade/1ghz/src, and both grades are laid out
from them.

The 1.0 GHz grade
-----------------

The grade ``marostica_fmc_1ghz`` runs clk_core at 1000 ps and is otherwise the same block: the same
function, pins, abstract (views/1ghz/marostica_fmc.lef equals views/marostica_fmc.lef) and supply grid,
so either grade drops into the same place at the top. Its own timing views, constraints and netlist are
in views/1ghz. The host and MAC ports keep their clocks and budgets.

Timeouts. The tick period is configured in clk_core cycles, so the same configuration times out 10%
sooner on the grade. A tick lasts the tick period times the clk_core period. An entry whose response the
parser has not taken by the T-th tick after its allocation (T the timeout) ends with error beats, so it
lasts more than T − 1 and at most T tick periods. At the defaults (1024 cycles a tick, 255 ticks) a tick
is 1.024 us and an entry lasts at most 261.1 us, against 1.138 us and 290.1 us at 900 MHz. A memory
server that is configured for a timeout in time must scale the tick period by the ratio of the periods,
1111 / 1000: 1138 cycles a tick gives 290.2 us at 255 ticks on the grade. The rule that a server never
answers later than 16 timeout periods after a request counts in the same time.

Core reset. rst_core_n must be held low for at least two clk_core cycles, 2000 ps on the grade.

Clocks. The grade's trees are built of SLVT cells, so its insertion differs from 1.3's (clock report of
the grade's layout, runs/grade_1ghz.rst):

.. list-table::
   :header-rows: 1

   * - clock
     - mean SS
     - mean TT
     - mean FF
     - latest at SS, with the 5% late derate
     - skew at SS
   * - clk_core
     - 283.6 ps
     - 221.1 ps
     - 188.4 ps
     - 310.1 ps
     - 33.2 ps
   * - clk_host
     - 182.9 ps
     - 140.4 ps
     - 118.0 ps
     - 194.9 ps
     - 15.7 ps
   * - clk_mac
     - 160.9 ps
     - 122.1 ps
     - 101.7 ps
     - 171.8 ps
     - 6.3 ps

The handed-off constraints of the grade (views/1ghz) carry its own port-register arrivals, and its
timing views its own insertion.

Physical integration
--------------------

The block is one flat level, ``marostica_fmc``, of 255.744 x 170.496 um (1.5 to 1) with its origin at the
lower left corner and its long sides north and south. The abstract (views/marostica_fmc.lef) gives the
outline, the pins and the obstructions. Figures below come from the closure record
(runs/closure.rst) unless a row names another run.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
   * - west
     - M4 and M6 in turn, north to south, each bus from its top bit down
     - host_snp_*, host_req_*, clk_host, rst_host_n, host_rsp_*
   * - east
     - M4 and M6 in turn, north to south
     - mac_tx_*, clk_mac, rst_mac_n, mac_rx_*
   * - north
     - M5, 0.96 um apart, centred on the block
     - scan_in[7:0], scan_en, scan_mode, scan_clk, clk_core, rst_core_n, scan_out[7:0]

Routing over the block. A third of the M7 tracks over the block is left to the top in 21 vertical bands
of 63 tracks, one every 189 tracks (12.096 um), the first starting 4.032 um from the west edge; the
abstract obstructs M7 only between the bands. M1 to M6 are obstructed over the whole block but for a notch
at each pin. M8 carries the block's straps and is obstructed strap by strap; the top may route M8 between
them. M9 holds the block's supply pins and nothing else of the block, so the top may route M9 between them
and must join them.

Supply. VDD and VSS are M9 straps 1.6 um wide, each net at a pitch of 10.8 um, the two nets 5.4 um apart.
Below them the block has an M8 strap over every M6 strap (pitch 5.4 um), via stacks from M6 to M8 in the
gaps between the M7 bands, M5 and M6 straps, and M1 and M2 rails. The top must feed every M9 strap.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - power at the workload, TT
     - 127.2 mW in all, of which 115.3 mW in the macros (whole sign-off, power)
   * - static drop, fed at the M9 pins
     - 1.61% (11.3 mV) on the worse rail (whole sign-off, ir)

The macro power behind the drop is the sign-off command's: it adds the specification's 2.0, 1.5 and 1.0
mW a macro to each macro's Liberty figure, so the grid was judged at 115 mW of macros where the
specification takes 31.5 mW. A static drop grows with every current it carries, so the drop at the
specification's load is smaller than the one given. The drop in the chip's own grid adds to it.

Clocks. Each functional clock enters at its pin and passes a clock mux beside it (scan_clk in mode shift)
before its own tree. Insertion from the pin to the registers and macro clock pins, for the top's balancing:

.. list-table::
   :header-rows: 1

   * - clock
     - mean SS
     - mean TT
     - mean FF
     - latest at SS, with the 5% late derate
     - skew at SS
   * - clk_core
     - 305.4 ps
     - 231.0 ps
     - 188.7 ps
     - 336.4 ps
     - 35.3 ps
   * - clk_host
     - 210.7 ps
     - 157.1 ps
     - 126.9 ps
     - 224.0 ps
     - 17.4 ps
   * - clk_mac
     - 204.2 ps
     - 152.0 ps
     - 122.3 ps
     - 219.2 ps
     - 8.8 ps

Resets. rst_core_n, rst_host_n and rst_mac_n are asserted asynchronously and released through two
flip-flops in their domains, so each must be held low for at least two cycles of its own clock. Their
release may come at any time. The host and MAC ports sample rst_core_n through two flip-flops of their
own clock, so no port output changes with it between clock edges, and a port refuses transfers from the
third edge of its clock after the fall (interface specification, Resets).

Release 1.2 changes nothing that the link controller or the MAC sees at the pins during a reset, and
after a core reset a port takes nothing that the core reset's flush then drops (in release 1.1 a port could
reopen just before its FIFO end saw that flush). Each FIFO
end now takes its domain's reset through one flip-flop and leaves reset one edge later. After a reset of
its own domain a port therefore accepts its first transfer one cycle of its clock later than in release
1.1, and after a core reset about one clk_core cycle later. The first access may still be offered in the
first cycle after a reset ends, and it is accepted once the port's FIFO end runs again. A request, snoop or
rx beat that a port had taken before its own domain's reset is now written to its FIFO at the first edge
under reset rather than dropped. A transfer that it completes is then handled as one completed a cycle
before the reset, so an rx response frame that ends there may still fill its entry.

Port budgets. The handed-off constraints of each mode state the port budgets as numbers, counted from the
clock arrival at the block's port registers and not from the edge at the clock pin. The project's own
constraints count each budget from the register nearest the mean arrival of its clock, and time that
register's clock early or late with the derates. A table at the head of the handed-off constraints gives
that register's early and late arrival at each corner, and the variable corner must be set to ss, tt or
ff before they are read. An input's latest delay counts from the late arrival and its earliest from the
early one, and an output's budgets the other way round. For example, a host input due 450 ps after the
edge at the port registers is due 671.0 ps after the edge at the clk_host pin for setup at SS (late
arrival 221.0 ps), and 217.6 ps after it for hold (early arrival 187.6 ps). Bounds that ignore clock latency, from the reset and scan inputs, are repeated at the outputs less the
early arrival that the output delays carry. No path from a reset input reaches an output within a cycle
since release 1.1, so at the outputs they bound nothing. The timing views (``views/*.lib``) carry the block's insertion in
their clock arcs, so a top timed with them and propagated clocks needs no such numbers once its tree
allows for that latency.

``make check-views`` times every port under both sets of constraints on the routed netlist and fails where
a port group is timed more than 1 ps more leniently by the handed-off ones. On the 1.0 layout the
handed-off constraints time every input group and the reset bounds exactly as the project's own. They
time outputs more strictly, since the project's own constraints credit the clock path that an output's
register shares with the reference register (clock reconvergence pessimism removal), which a number
cannot do:

.. list-table::
   :header-rows: 1

   * - port group
     - setup and hold at SS
     - at TT
     - at FF
   * - host and MAC inputs, resets, scan inputs
     - equal
     - equal
     - equal
   * - host outputs
     - up to 25.1 ps stricter
     - up to 18.7 ps stricter
     - up to 14.2 ps stricter
   * - MAC outputs
     - up to 32.3 ps stricter
     - up to 17.8 ps stricter
     - up to 13.9 ps stricter
   * - scan outputs, mode shift
     - up to 44.2 ps stricter
     - up to 12.6 ps stricter
     - up to 9.7 ps stricter

The link controller and the MAC must meet the budgets of the Link controller and MAC sections above as
stated there.

Scan. Eight chains, scan_in[7:0] to scan_out[7:0], of 1,241 to 1,247 flip-flops each in both grades
(9,970 in all), with two lockup latches where a chain passes from one clock tree to another. The
flip-flops left off the chains are given in the plan (Clocks, modes and resets).
scan_mode selects scan_clk for every tree and must be held for the whole test; scan_en selects shift.
Shift runs at 100 MHz on scan_clk. The scan outputs are gated by scan_mode, so they are 0 in functional
use.

Limits of the hand-off. The fakeram and fakeregfile macros have no layout on this kit: the GDS holds their
pins only, DRC and LVS see no more of them, and timing, power and drop at them are estimates from their
typical-only views. The GDS and the parasitics are rebuilt by make views from the committed scripts, and
the views in views/ are held equal to that build by the sign-off. The hold report (make hold-report) gives
the hold-buffer share and the worst hold slack per corner, mode and endpoint class (runs/closure.rst).
