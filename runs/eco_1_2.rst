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

    eco_cones: round 1, 3270 layout nets taken, 1012 not proved equal
    ...
    eco_cones: round 5, 1 layout nets taken, 0 not proved equal
    eco_cones: 6297 cells added, 3327 layout nets taken into the new logic (22094 connections), 1500 that random patterns matched refused
    eco_cones: 2507 register pins of the edited layout proved equal to the new netlist

The figures are those of the second layout (below); the first used a comparison that gave every bit of
a macro's output bus one cut point, and took 6,320 cells. The first build took layout nets on random
patterns alone. Its proof failed at 1,543 pins, 226 of which
differed on fresh patterns (a row's write enable, for example, which is rarely true), so every reused net
is now proved.

Change stage
------------

flow/eco_change.tcl on the 1.1 database (build/eco/1.2/flow/logs/1_change.log): the ten new registers
are created, placed at the mean place of their loads and clocked from the leaf net of a register of the
same clock and module, and the new cells, named ``eco12_cell_N`` and ``eco12_net_N``, are placed at the
mean place of their loads. The cells of the old input logic that drive nothing more are removed (5,934).
A change of this size needs three settings that 1.1 did not use, set for 1.2 only in eco/eco.mk:

- ``FLOW_ECO_FILL=all``: all fill is taken out before legalizing (81,567 fill cells; fill is placed again
  after legalizing). With fill taken out only beside the new cells, 270 cells moved over twelve rows and
  detailed routing was stopped with hundreds of violations.
- ``FLOW_ECO_PADDING=4``: the new cells are padded by four sites while they are legalized. Unpadded, they
  packed the sites near their loads, and the router found more nets than tracks at (130, 110) um and
  stopped with 1,312 violations.
- ``FLOW_ECO_REPAIR=1``: the new logic is repaired on placement parasitics before it is legalized and
  routed, with every start cell held by don't-touch. The synthesized cones drive fanouts of up to 149
  loads unbuffered, and without this repair func SS setup was -5,480 ps (the core reset through one
  small inverter into a new copy of its fanout). Without don't-touch, repair resized 17,241 cells of the
  whole design. A first repair with no margin left -75.7 ps after routing, so setup is repaired with
  80 ps of margin and without logic remapping.

Only the new cells are legalized, with every start cell locked; no start cell moved. The nets whose pins
changed are routed again (12,811). Their incremental global route left 742 gcell edges over their
adjusted capacity, by 803 tracks in all, every one still within its free tracks (the change stage's
log, read after the run); the 1.0 layout started detailed routing with 21 such edges (closure.rst), and
no change to the ECO's global route was tried for it. Detailed routing ended with no violation; flow/eco_reroute.tcl,
which routes again the nets named by violations that detailed routing leaves, found none to do. The 1.0
repair round (flow/eco.tcl) then ran twice, the second time in build/eco/1.2/flow/round2, since one round
left func SS at -9.4 ps: 113 and 27 cells new, moved or resized, 85 and 28 nets routed again, no router
violation.

Two faults of the stage, found on the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first 1.2 layout (func SS +3.0 ps in the flow's report) failed the sign-off's equiv (1,744 registers)
and rtl (1,840). A copy of the stage that wrote the netlist right after the edit, before any repair,
showed the cause was the edit itself, not the repair: the random check of that netlist against the 1.2
netlist (the comparison's evaluator, 8,192 patterns, every register pin) found 39 differing pins. Three
faults were found and fixed:

1. The sweep of the old input logic removed a cell when one of its outputs had no more loads, also where
   another output still had loads. Full adders (sum and carry) were removed with a carry still read, so
   nets such as ``_12837_`` and ``_12821_`` were left without a driver. A cell is now removed only when
   none of its outputs is read (5,934 cells removed, against 5,949), and the stage stops with an error
   if any net that a cell reads has no driver after the edit.
2. A created register whose data input is an existing layout net (``u_tx_fifo.rd_reset`` and
   ``u_rsp_fifo.rd_reset``, from the inverted core reset already in the layout) was never connected to it:
   only kept registers took layout nets. Created registers now take them too, from the place of their
   loads, and the stage stops with an error if any pin that the edit names is left unconnected.
3. The register comparison and the edit's proof gave every bit of a macro's output bus the same cut
   point, so the proof held only where all bits of, for example, a tag RAM's read word were equal. The
   second sign-off run (fixes 1 and 2 in, /var/cache/marostica/so12r) still failed equiv at 1,384 registers,
   1,382 of which read the tag RAMs' outputs. Each bit is now a cut point of its own; the list of changed
   registers stayed the same (2,353 changed, 10 new), and the edit took 6,297 cells in place of 6,320.

The random check had missed fault 2 because it compared only pins connected in both netlists; the
check in the debug runs above now also lists register pins that the layout leaves unconnected (0 on the
second layout). The two new errors of the stage were later seen to fail on bad inputs: the change
stage alone (flow/eco_change.tcl on the 1.1 database, SS only, THREADS=8, into scratch folders) was run
with three hand-edited copies of the 1.2 cones file.

- cell eco12_cell_588 removed with its six input cells (eco12_cell_589 to 594, which serve nothing
  else): "Error: net eco12_net_601 is read but has no driver after the edit" (u_host_port.req_ready/D
  reads it);
- input CI of eco12_cell_589 named a net that no cell drives: "Error: net eco12_net_999999 is read but
  has no driver after the edit";
- the same seven cells removed and u_host_port.req_ready's D given a connection of no known kind:
  "Error: u_host_port.req_ready/D is left unconnected".

Each run stopped with exit status 1. Removing eco12_cell_588 alone stopped earlier, at
the stage's older error for cone cells that serve no changed register. The edited files and runs are
scratch work and not committed.
The 1.1 ECO goes through the same edit with the fixed script: a copy of the stage that stops after the
edit removes the same 12 cells in the same order and writes the same netlist (sha256 2cc16cc3...) as with
the first fix alone, and 1.1 has no created registers and no macro output in its comparison. A clean
rebuild of 1.1 with these scripts has not been run in this record.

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
     - 2.6
     - 13.5
     - 13.7
   * - func TT
     - 334.8
     - 253.1
     - 12.4
     - 12.3
   * - func FF
     - 386.9
     - 354.8
     - 11.8
     - 11.8
   * - shift SS
     - 796.9
     - 756.6
     - 46.5
     - 46.2
   * - shift TT
     - 862.1
     - 835.0
     - 28.8
     - 28.5
   * - shift FF
     - 899.2
     - 880.0
     - 14.5
     - 14.6

After the change stage alone func SS was -58.1 ps and after the first repair round -9.4 ps. Hold cells
3,844 (4.30% of cell area; 1.1: 3,776, 4.29%). Clock trees (flow's report, insertion min and max and skew
in ps at SS): clk_core 283.4 / 316.6 / 33.2 over 8,174 sinks (1.1: 279.3 / 312.0 / 32.7 over 8,169),
clk_host 201.0 / 207.8 / 6.7 over 941 (1.1: 200.5 / 206.6 / 6.1 over 938), clk_mac 195.8 / 203.2 / 7.4
over 860 (1.1: 194.4 / 202.5 / 8.1 over 858); the ten new registers hang on existing leaf nets, and no
clock buffer was added or moved.

The layout with the changed cells marked (``make eco-1.2-picture``): the new logic gathers between the
FIFOs, the miss table and the tag pipe in the centre, and beside the rx and tx FIFOs on the east.

.. image:: eco_1_2_marked.png

Sign-off of the second layout
-----------------------------

``signoff run signoff/marostica_fmc_1_2.toml --only frozen,equiv,rtl,goals`` (/var/cache/marostica/so12s):
equiv 6 of 6 (9,975 registers' next states, 274 outputs and 3,039 macro inputs proved equal to the
resynthesized netlist), rtl 6 of 6 against the 1.2 RTL, frozen 7 of 7. Against the 1.1 final DEF the ECO
adds 7,083 cells, removes 5,934, resizes 28 and moves none, and 20,154 nets are routed again in the
sign-off's count (12,811 by the change stage, whose count leaves out the nets of fill and of the repair
rounds). The goals on these figures (signoff/marostica_fmc_1_2.goals.toml, written by
``make eco-1.2-goals`` from the edit before any layout) all pass:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
     - value
   * - cells added
     - 8,814
     - 6,297 cone cells + 10 created registers + 2,507 (one repair cell for each register pin that the edit connects)
     - 7,083
   * - cells removed
     - 11,976
     - start cells in the input logic of the pins that the edit connects again
     - 5,934
   * - cells resized
     - 2,507
     - the repair budget
     - 28
   * - cells moved
     - 0
     - every start cell is locked while the new cells are legalized
     - 0
   * - nets routed again
     - 83,728
     - signal pins of the added and removable cells, and two nets for each cell of the budget
     - 20,154

Of the 7,083 added cells, 6,297 are the edit's cones and 10 its registers; the other 776 are the repair's
buffers and the hold cells of the two repair rounds.

Whole sign-off and own checks
-----------------------------

``make signoff THREADS=8`` on commit 6247273 with the 1.2 views in views/ (build/signoff/marostica_fmc on
this machine, about 25 minutes for the sign-off): SIGNOFF FAIL, 30 passed, failed record only, antenna,
levels and faults not applicable. Every design, layout and timing check passed: lock 2/2, rebuilt 7/7,
design 14/14, bench 18/18, coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20 (survivors
21, 30 and 110, README Status), gatesim 24/24, crossings 8/8, equiv 6/6, rtl 6/6, frozen 7/7, goals
20/20, slack 42/42 (setup +27.5 ps func SS, hold +12.0 ps func FF), electrical, clocks, corners, sdc,
constrained, exceptions, grid, ir (1.61%, 11.3 mV), drc 3/3 (94 of 468 windows, 47,822 markers of rules
that stock blocks break too; 1.1: 39,912), lvs 7/7. The record failed at the three figures that 1.2
moves beyond its tolerance: setup slack 0.0275 ns (recorded 0.0779), wire length 618,353 um (551,583)
and excepted endpoints 41,488 (41,486). ``signoff run signoff/marostica_fmc_1_2.toml --only
size,placement,routing,power,slack,constrained,exceptions --record`` (/var/cache/marostica/so12rec)
renewed those figures in runs/signoff.csv. A second whole run, ``signoff run
signoff/marostica_fmc_1_2.toml`` on commit 5e3956d (the same layout and views; own checks not run again),
gave SIGNOFF PASS: 31 passed (record 22 of 22), antenna, levels and faults not applicable. Not run: the
release bars (``--release``) and a clean clone's rebuild.

Survivors 30 and 110 and the proof's time limit: the sign-off replaces a mutant that its proof shows
equivalent, and counts one still undecided as a survivor. The proof of each survivor ran in 20 s of CPU
(the command line beside each proof's log, ``prlimit --cpu=20``) and gave no verdict for 30 and 110. A
run of the mutants check alone with ``patience = 6`` added to a scratch copy of the 1.2 configuration
(``signoff run ... --only mutants -j 7``, 542 s, not committed) kept the same 20 s limit and the same
survivors, 21, 30 and 110, so patience does not reach that proof, and it was not added to the
configuration. Mutant 30 (u_snp_fifo.rd_ending stuck at 1) is argued equivalent in the README (Status);
no test was added for it, since no input sequence tells it from the design by that argument.

Other figures of the run: 35,475 cells at synthesis, 9,975 registers, 45,066 placed cells, 7,089.7 um2
of cells (56.6% of the core), 127.44 mW, clock skew 32.9 ps and latency 343.7 ps (sign-off clocks).

The project's own checks (``make eco-1.2-own-checks``, run by ``make signoff``): hold report PASS at
every corner and mode (hold cells 4.30%), clock report PASS, cell report PASS (SLVT 0%), scan shift PASS
(8 chains, 0 mismatches), X check PASS on RTL and netlist, reset domains PASS (0 register bits or macro
pins read on another clock reached within the cycle). The exception report FAILED in shift mode: the
shift constraints' functional-input exceptions (set_max_delay and set_false_path -hold from the host
and MAC inputs) covered one endpoint that their comment did not name, eco12_cell_588/C1. That cell is the
OA332 that gives u_host_port.req_ready its next state; its A1, B1 and C1 share one net (the next state of
u_host_port.req_owed), and in shift mode its C2 input is constant 1 (scan_mode at 1; seen with the
comparison's evaluator over random register states), so C1 cannot change the output, has no arc in that
mode, and timing ends the paths from the host inputs at that pin.

Fix (eco/1.2, constraints.patch and checks.patch): the comment of the shift constraints' functional-input
exceptions now names that pin and why the paths end there, and the exception report's stated endpoints
for those two exceptions take it as ``pin eco12_cell_588/C1``, a new pattern form that names one
endpoint by its full name (a class would also take the C1 pin of every other eco12_cell). Only comments
changed in the constraints, so the layout was not rebuilt for it; the views were written again
(``make eco-1.2-views-commit``; only views/marostica_fmc.shift.sdc changed, in its comment). The report
was then run alone on the same layout (``make exception-report`` in the copy, 3 min 28 s): PASS in both
modes, func 20,152 endpoints in 26 exceptions, shift 21,336 in 8, 41,488 in all. The failing run above,
on the same layout with the comment and entry missing, is the check seen failing on a bad input.

The view read-back checks (``make eco-1.2-check-views``) were run
separately: the abstract (check_lef), the three timing views at SS, TT and FF (check_liberty) and
the two constraint files in six mode and corner sessions (check_views_sdc, no port group more lenient than
the project's constraints by over 1 ps) all PASS.

The 1.2 views in views/ (``make eco-1.2-views-commit``; rebuilt 7 of 7 in the whole run, before the
shift constraints' comment above changed), sha256:

::

    dd3a80a4abba308b5a23b061e7f15bf522f2e5bb476ee16997a106d087525023  views/marostica_fmc.lef
    e88cdc2d4606fe12b1275a8f69d8d91d489908c3099be8c0ccbd97714caa4cba  views/marostica_fmc_ff.lib
    fb4c7f35ba5f391b66ca49abb9f793122ba10fad543829ecc70bcb0fce464160  views/marostica_fmc_ss.lib
    96c3eb781a594df42383519c10f80335b39adf8420bbc3ace1c6c0f876090d27  views/marostica_fmc_tt.lib
    165d95ff6a55db2dfd189734e636448061451606b92066310f902ccfbd76aabc  views/marostica_fmc.func.sdc
    ead7b1bf934141237c5e6a9257da1833cd9e7e35946475969fcb7a00db94bb08  views/marostica_fmc.shift.sdc
    faaf34ed87d70d0405177ad40a7dd9f7a836019b1294ab93f51c91a7b2129bcf  views/marostica_fmc.v.gz

The abstract equals 1.1's, since the ECO moved no pin and no blockage.
