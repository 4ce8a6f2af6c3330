Release 1.1 ECO
===============

The exception report of release 1.0 (exceptions.rst, Findings) showed that rst_core_n cleared the two
synchronizers by which the host and MAC ports see the core reset at once. host_req_ready, host_snp_ready
and mac_rx_tready fell, and the data inputs of the ports' registers changed, at any point of their clock's
cycle. Release 1.1 replaces those two synchronizers by ``fmc_reset_edge_sync``, two plain flops of the port
clock that sample rst_core_n as data (eco/1.1/rtl.patch), as a functional ECO on the 1.0 layout. The 1.0
sources and stage scripts are unchanged; ``make eco`` copies the project to build/eco/src, applies
eco/1.1/*.patch, synthesizes the copy, and runs the ECO stage on build/flow/final.odb.

ECO stage
---------

flow/eco_cones.py names the changed registers (``u_core_reset_host_sync.*``, ``u_core_reset_mac_sync.*``)
and takes their new input cones from the resynthesized netlist. Synthesis of the patched RTL
restructures logic far from the change (in a first synthesis, 5,698 registers had cones of another
structure than in the 1.0 netlist), so the list of changed registers comes from the RTL change, and the
equivalence of the final
netlist with the new synthesis shows that it is complete. flow/eco_change.tcl then works on the routed
1.0 database, from ``make eco`` (build/eco/flow/logs/1_change.log):

::

    eco: u_core_reset_host_sync.stage1 DFFASRHQNx1_ASAP7_75t_R ... -> DFFHQNx1_ASAP7_75t_R u_core_reset_host_sync.stage1$_SDFF_PP0_
    eco: 4 registers replaced, 10 cone cells added
    eco: 12 cells of the old cones removed
    eco: 45 fill cells taken out beside the new cells
    eco: 0 start cells moved or resized; 24 nets routed again
    eco: 0 router violations after detailed routing

The cells removed are the four ties of the old flops' set and data pins, two inverters, and six buffers
of the rst_core_n net that had fed the old flops' clear pins. Each cone input is taken from the net, or
the buffered copy of it, whose driver is nearest. The new cells were legalized with every other cell
locked (largest move 0.8 um), 69 fill cells were placed again, and detailed routing of the 24 nets ended
with no violation after two passes. The repair round that follows (flow/eco.tcl) found every scene with
setup met and 8 ps of hold in hand and kept the database; finish, the per-corner reports and the GDS
follow as in the 1.0 flow. Change, repair round and finish took about five minutes at 8 threads.

.. image:: eco_1_1_marked.png

The whole die with the 14 new cells highlighted: the host-side synchronizer west of the first data-array
column, the MAC-side one in the centre. Close views: eco_1_1_host_sync.png and eco_1_1_mac_sync.png.

The sign-off's frozen check against the 1.0 final DEF (``signoff run ... --only frozen,equiv,rtl``,
build output in /var/cache/marostica/so/quick, and again in the layout run below) keeps ports, pins, pin
order, outline, placement and clock tree, with the four replaced flops and the eight removed cells of
other names under ``except``:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    figures: cells_added=14 cells_removed=16 cells_resized=0 cells_moved=0 nets_rerouted=37

The sign-off counts 37 nets rerouted, against the 24 whose wires the stage removed: the router also moved
wires of neighbouring nets.

Timing before and after
-----------------------

The flow's final report, one corner a session (build/flow/logs/final_*.log for 1.0,
build/eco/flow/logs/final_*.log for 1.1), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - scene
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func SS
     - 66.3
     - 66.3
     - 13.4
     - 13.5
   * - func TT
     - 334.8
     - 334.8
     - 12.4
     - 12.4
   * - func FF
     - 386.8
     - 386.9
     - 11.8
     - 11.8
   * - shift SS
     - 546.1
     - 796.9
     - 45.8
     - 46.5
   * - shift TT
     - 696.2
     - 862.1
     - 28.4
     - 28.8
   * - shift FF
     - 778.4
     - 899.2
     - 14.5
     - 14.5

Shift setup improves because its worst paths in 1.0 ran through the cleared port synchronizers. The
sign-off's checks of the 1.1 layout (``--only timing,layout,lvs,structure,crossings,frozen,equiv,rtl,
rebuilt,goals``, /var/cache/marostica/so/layout11, before the 1.1 views were committed and without the
bench) gave setup +77.9 ps and hold +12.1 ps (1.0: +77.9 and +12.2), power 127.2 mW, drop 1.61% (11.3 mV
on VSS), and passed structure, placement, grid, macros, crossings, equiv, frozen, rtl, lvs, electrical,
parasitics, slack, corners, clocks, sdc and constrained. Its goals and rebuilt items failed for want of
the bench figures and of the committed views, which the release run below has.

Hold cells stay at 3,776 (4.29% of cell area). The own checks on the 1.1 layout (``make eco-own-checks``,
with the sign-off timing tables of the run above) passed: worst hold +11.8 ps (FF, func, flop), macro pins
+14.5 ps, chain crossings +41.8 ps, every shift session with all 4,771 scan inputs behind clock gates
checked and as many hold endpoints as the sign-off (12,637 func, 12,369 shift); clk_core 336.4 ps derated
at SS, skew 35.3 ps; SLVT 0%; scan shift through all chains; no control output unknown after reset; the
exception report (41,486 endpoints in 38 exceptions) and the reset-domain check pass.

Global routing
--------------

The ECO's incremental global route of the 24 nets stored no congestion marker; the database keeps the 21
markers of the 1.0 global route (closure.rst), which the 1.1 layout therefore still has at the start of its
detailed routing.

Reset domains
-------------

``make reset-domains`` on the synthesized netlists: each register's reset domain is the reset that
resets it within two edges of its clock, else its clock's reset.

::

    1.0  reset_domains: 13 reset sources reach 3240 endpoints; 29 crossings at ports or into other domains, in 20 lines
         reset_domains: FAIL   (host_req_ready, host_snp_ready, mac_rx_tready, 17 port registers, 26 bits)
    1.1  reset_domains: 9 reset sources reach 3211 endpoints; 0 crossings at ports or into other domains, in 0 lines
         reset_domains: PASS

It also fails on a 1.1 netlist with rst_core_n ANDed into the data input of u_host_port.req_owed, and
cannot run without a netlist. A first, stricter rule of the same script (a register in the group only if
its data input is constant in the very cycle) found 68 lines inside the domains on 1.1, all present in 1.0
too. Traced to the RTL, 54 are harmless (fields read only under valid bits that the reset clears, and FIFO
read ends that clear within two edges) and 14 are a real limitation of the FIFO write ends: the write end
takes its own reset into its publish enable and write pointer in the same cycle, so a reset that falls in
a write edge's setup window can leave the Gray count more than one step off, a count that covers an
unwritten row, or a pointer with mixed bits at which the next edge writes. Registering the write end's
reset removes them (tried in a scratch copy, where the FIFO and port unit tests then needed their models
moved by one edge); it is not in release 1.1 and stays open (design review E5).

Not run or open
---------------

- The FIFO write-end limitation above.
- The 21 overflowed gcell edges of the 1.0 global route.
- No run of the project's own equivalence check on the ECO's netlist was made beside the sign-off's equiv and rtl checks.
