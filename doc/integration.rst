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
   * - drive bits 127:120 and every other reserved bit of a request header with 0
     - the slice uses bits 127:120 internally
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
   * - after a configuration reply with the restarted flag, use a session different from the one used
       before the reset
     - responses to requests sent before a core reset then never match new entries
   * - send configuration frames to the slice's MAC address or the broadcast address, with the current
       EtherType (0x88B5 after a core reset)
     - frames that fail the receive rules are dropped and counted
   * - answer within the configured timeout
     - an entry whose response is later ends with error beats to its waiters
   * - never answer later than 16 timeout periods after a request
     - the four-bit generation tells 16 uses of an entry apart
   * - treat a write whose store was answered with an error as possibly executed
     - its write frame may still be in the network

MAC
---

The MAC takes 128-bit AXI4-Stream beats on clk_mac, adds preamble and FCS, and drops received frames with a
bad FCS before they reach mac_rx. Outputs are valid 500 ps before the clk_mac edge and held 25 ps, and the
MAC drives inputs 560 ps at most and 40 ps at least after it. mac_rx_tkeep is all ones on every beat but a
frame's last. Frames of more than 32 beats are dropped by the slice and counted.

Test
----

scan_mode and scan_en are held at 0 in functional use. In mode shift every flip-flop is clocked by scan_clk
through eight chains from scan_in[7:0] to scan_out[7:0].
