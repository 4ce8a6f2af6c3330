Release 1.2 ECO
===============

The reset-domain check's first rule and review E5 showed that each FIFO end took its domain's
synchronized reset, which is asserted at any point of the cycle, into its run, fire and clear terms and
its flush-state walk within the cycle. Release 1.2 registers each end's reset in one flop of its clock
(eco/1.2/rtl.patch); the port-side write ends also take the core reset as the port sees it, and the
ports' ready registers are not set while the port sees the core reset (review T1). The change is an ECO
on the routed 1.1 database (build/eco/flow/final.odb). The 1.0 and 1.1 sources, scripts and folders are
unchanged; ``make eco-1.2-source`` writes the copy build/eco/1.2/src from the project and the patches of
eco/1.1 and eco/1.2, and ``make eco-1.2`` synthesizes it and runs the stages below into
build/eco/1.2/flow. All layout stages ran at THREADS=8.

Changed registers
-----------------

flow/eco_compare.py compares the 1.1 and 1.2 synthesized netlists register by register, with the
outputs of registers, clock gates and macros and the input ports as cut points (build/eco/1.2/flow/
compare.log, about four minutes):

::

    eco_compare: 10055 registers, clock gates and macros in both netlists; 4425 equal in structure,
      3277 proved equal by the equivalence sweep, 2353 changed; 10 new, 0 removed

A pin is equal where its cone has the same structure, or where the SAT sweep of the two cones, joined in
one network with shared cut points, merges the pair. Whatever random patterns tell apart, and whatever the
sweep leaves, is changed; a sweep with 100 times the conflict limit proved no more pairs. The changed
registers by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - bits
   * - u_miss_table
     - 1,403
   * - u_rx_fifo, u_tx_fifo, u_rsp_fifo, u_req_fifo, u_snp_fifo
     - 276, 179, 126, 75, 75
   * - u_data_array
     - 111
   * - u_eth
     - 44
   * - u_tag_pipe
     - 41
   * - u_host_port, u_mac_port
     - 16, 7

So many change because every unit that reads a FIFO's run or flush state now reads a term of the
registered reset, not of the synchronized one: as functions of the cut points the two differ, although
they differ in use only in the cycle after a reset falls. The ten new registers are the
``wr_reset`` and ``rd_reset`` flops of the five FIFOs.

The edit
--------

flow/eco_cones.py builds the edit against the 1.1 layout's own netlist (build/eco/flow/final.v). A net of
the new logic is taken from the layout where the layout already has a net of the same function, so that
only logic that the change touches is added. Random patterns propose such nets, and the SAT sweep must
prove each one; the build is repeated without the refused ones until all that it takes are proved (five
rounds). A register keeps its instance and scan connections, and only its changed input pins are
connected again. The edited netlist is proved equal to the 1.2 netlist at every pin that the edit
connects (build/eco/1.2/flow/cones.log):

::

    eco_cones: round 1, 3225 layout nets taken, 1004 not proved equal
    ...
    eco_cones: round 5, 1 layout nets taken, 0 not proved equal
    eco_cones: 2353 changed and 10 new registers listed; 2353 kept with 2497 input pins connected again, 10 created
    eco_cones: 6320 cells added, 3266 layout nets taken into the new logic (21596 connections), 1484 that random patterns matched refused
    eco_cones: 1293 register pins proved equal to the layout already, 982 that random patterns found equal not proved and connected again
    eco_cones: 2507 register pins of the edited layout proved equal to the new netlist

The first build took layout nets on random patterns alone. Its proof failed at 1,543 pins, 226 of which
differed on fresh patterns (a row's write enable, for example, which is rarely true), so every reused net
is now proved.

Change stage
------------

flow/eco_change.tcl on the 1.1 database (build/eco/1.2/flow/logs/1_change.log): the ten new registers
are created, placed at the mean place of their loads and clocked from the leaf net of a register of the
same clock and module, and the new cells, named ``eco12_cell_N`` and ``eco12_net_N``, are placed at the
mean place of their loads. The cells of the old input logic that drive nothing more are removed (5,949).
A change of this size needs three settings that 1.1 did not use, set for 1.2 only in eco/eco.mk:

- ``FLOW_ECO_FILL=all``: all fill is taken out before legalizing. With fill taken out only beside the new
  cells, 270 cells moved over twelve rows and detailed routing was stopped with hundreds of violations.
- ``FLOW_ECO_PADDING=4``: the new cells are padded by four sites while they are legalized. Unpadded, they
  packed the sites near their loads, and the router found more nets than tracks at (130, 110) um and
  stopped with 1,312 violations.
- ``FLOW_ECO_REPAIR=1``: the new logic is repaired on placement parasitics before it is legalized and
  routed, with every start cell held by don't-touch. The synthesized cones drive fanouts of up to 149
  loads unbuffered, and without this repair func SS setup was -5,480 ps (the core reset through one
  small inverter into a new copy of its fanout). Without don't-touch, repair resized 17,241 cells of the
  whole design. A first repair with no margin left -75.7 ps after routing, so setup is repaired with
  80 ps of margin.

Only the new cells are legalized, with every start cell locked; no start cell moved. Nets whose pins
changed are routed again (12,672), and detailed routing ended with no violation. flow/eco_reroute.tcl,
which routes again the nets named by violations that detailed routing leaves, found none to do. The 1.0
repair round (flow/eco.tcl) then ran twice, the second time in build/eco/1.2/flow/round2, since one round
left func SS at -6.0 ps.

Figures
-------

The flow's reports after the second repair round (build/eco/1.2/flow/logs/final_*.log), worst slack in
ps, against 1.1 (runs/eco_1_1.rst):

.. list-table::
   :header-rows: 1

   * - scene
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - func SS
     - 66.3
     - 3.0
     - 13.5
     - 13.7
   * - func TT
     - 334.8
     - 268.5
     - 12.4
     - 12.3
   * - func FF
     - 386.9
     - 355.7
     - 11.8
     - 11.8
   * - shift SS
     - 796.9
     - 762.3
     - 46.5
     - 46.1

Hold cells 3,845 (4.30% of cell area, 1.1: 3,776). Against the 1.1 final DEF: 6,963 cells added, 5,949
removed, 17 resized, 0 moved. The sign-off (``--only frozen,equiv,rtl,slack,electrical``,
/var/cache/marostica/so12q) passed frozen 7 of 7, slack (setup +28.1 ps, hold +12.3 ps) and electrical,
and failed equiv and rtl: 1,744 registers differ from the resynthesized netlist and 1,840 from the RTL.

What failed and is open
-----------------------

A random check of the routed netlist against the 1.2 netlist (the edit's own evaluator, 8,192 patterns)
finds 23 differing register pins; the edit proved equal before routing finds none, so the difference
comes from the change stage after the edit. The roots are new cells whose inputs come from cells that the
stage's repair inserted (for example an inverter, rebuffer9074, in front of eco12_cell_35). A second run
with the repair's remapping off (``-skip_remap``, /var/cache/marostica/try12/flow, func SS +0.6 ps) still
has 39 differing pins and was not given to the sign-off. Neither explains the 1,744 registers of the
sign-off, whose cause is not found. Release 1.2 is therefore not signed off, and views/ keeps the 1.1
views. The scripts, the comparison and the proofs of the edit are committed as they stand.
