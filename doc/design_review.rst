Marostica-FMC design review
===========================

The plan was read against the requirements by readers who had no part in it, who worked concrete cases
through it. A second reading of the plan added cases S1 to S6, and a reading of the first signed-off
layout, its records and reports added cases L1 to L11, and the reports of release 1.0 added cases E1 to
E6, which releases 1.1 and 1.2 answer. A reading of the release 1.2 plan added cases V1 to V5, and the
release 1.2 port tests case T1. A reading of the 1.2 layout and its records added cases W1 to W3, and a
reading of the release 1.3 plan cases W4 to W8. A reading of release 1.3 added case X1, the review of
the plan for a 1.0 GHz speed grade cases Y1 to Y6, and a reading of release 1.4 against the interface
specification and the requirements cases Z1 to Z8, which release 1.5 answers, and a reading of
release 1.5 case Z9, which release 1.6 answers. Each finding is listed with its failing case, severity, the fix taken or
the reason for none, and the test or run that covers it. Bench runs are named by their plusargs, the
protocol models by their name in protocol/, and layout checks by their make target. The last column ends
with the status of a case that is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - All entries open; a load to a new line misses and is held at cycle 2, so fills behind it cannot pass
       and the table never drains. The same with more loads to one line than waiter records.
     - serious
     - Every stall is decided before issue by reservations; fills and snoops are never held behind a
       request.
     - pipeline model (deadlock); test=full
   * - R2
     - A store closes entry E of line X, then E's read data arrives and is dropped, or E is reused for
       another line and answers the waiting load with it.
     - serious
     - Entries are free, open or closed; closed entries are never free and their responses still match.
     - message model; test=stores, test=snoops
   * - R3
     - A fill's tag write meets a load's tag read on the single-port tag macro.
     - serious
     - Two empty issue slots after any operation that may write the tags (see S6).
     - pipeline model (tag port assertion); test=hits, test=snoops
   * - R4
     - Hits in consecutive cycles overrun the serializer, and a snoop answer collides with beat 1 of a line.
     - serious
     - Hits wait in a hit queue and book the response port when they leave it; single beats have their own
       queue; one serializer arbitrates (see S5).
     - pipeline model; test=hits, test=workload (hit_interval_ps, line_host_cycles)
   * - R5
     - Misses to X and Y in consecutive cycles are given the same free entry.
     - serious
     - The next candidate is chosen from the free entries other than the current one.
     - pipeline model; test=misses
   * - R6
     - Coalescing loads in consecutive cycles each read and write the list head in a macro, and one waiter
       is lost.
     - serious
     - List heads, counts and the free-record map are flip-flops; a push is one write.
     - pipeline model; test=misses
   * - R7
     - A core reset cuts a frame, a store or a response line at a port that stays up.
     - serious
     - Whole transfers are published; readers finish a started transfer; a port that stays up discards the
       rest of a cut transfer; the flush handshake (see S3).
     - test=reset_core, test=reset_host, test=reset_mac, test=reset_all; FIFO stress test (make fifo-test)
   * - R8
     - An entry times out while its read data waits as a fill; both answer, and the fill later answers the
       entry's next user with the wrong line.
     - serious
     - The timer stops when the response's last beat is accepted; expiry re-reads the generation; the fill
       re-checks it at cycle 2.
     - message model; test=timeouts
   * - R9
     - After a core reset the same session and generation match a late response, which installs stale data.
     - serious
     - No response is taken until a configuration sets a session; the server must choose a new one after a
       reply with the restarted flag.
     - message model; test=timeouts (late response across a core reset)
   * - R10
     - One line per four host cycles is 16.0 GB/s, more than the 14.4 GB/s that the response FIFO carries.
     - serious
     - The requirement is read as each line leaving the port in four consecutive host cycles, with the
       sustained rate bounded by the FIFO (plan, Throughput).
     - test=workload (hit_interval_ps at most 4500, line_host_cycles at most 4)
   * - R11
     - Macro clock pins clocked early spend the skew budget and shrink hold at FF.
     - serious
     - Macro clock pins are balanced with their flip-flops and counted in the skew; macro hold is paid by
       delay cells.
     - make clock-report and make hold-report; on the closed layout clk_core skew 35.3 ps at SS and hold
       cells at 4.29% of cell area (closure run record)
   * - R12
     - The clk_core tree to the far corner reaches about 380 ps with RVT cells.
     - minor
     - LVT clock cells, M5 and M6 with a non-default rule.
     - make clock-report; see L2
   * - R13
     - North-edge pins on horizontal layers M4 and M6.
     - minor
     - North pins on M5.
     - floorplan check in CI (make check-floorplan)
   * - R14
     - The host and MAC ends cannot see the tag sweep to refuse transfers during it.
     - minor
     - Requests accepted after the FIFO ends restart wait in their FIFO until the sweep ends.
     - test=reset_core, test=reset_host (access in the first cycle after the reset)
   * - R15
     - A fill written in two halves meets a hit that reads the same bank in between.
     - minor
     - A fill writes its whole line in its own cycle 3 from a 512-bit line register.
     - pipeline model (bank assertion)
   * - R16
     - A miss entry costs about 170 cells, so the sizing rule always picks 48 entries.
     - minor
     - None: the rule stands and the planned size is corrected in the specification after synthesis.
     - first synthesis run record
   * - S1
     - Pointers published a whole transfer at a time change several Gray bits at once; a reader samples a
       wrong count, sees an empty FIFO mid-line or overwrites unread rows.
     - serious
     - Only counts that step by one cross: completed transfers from the writer, beats from the reader.
     - FIFO stress test (Gray assertion); test=workload, test=reset_all
   * - S2
     - A snoop overtakes an earlier load held in the request FIFO, finds nothing, and the load then installs
       the stale line.
     - serious
     - Requests carry a snoop stamp; a load that misses after a later snoop has executed allocates its entry
       closed.
     - pipeline model; test=snoops (snoop overtaking a queued load)
   * - S3
     - After a core reset alone, new responses overwrite rows of a line that the host port is still
       sending under back-pressure.
     - serious
     - A flush handshake through synchronizers: neither end restarts until both have finished and cleared.
     - FIFO stress test; test=reset_core (host_rsp_ready held low across the reset)
   * - S4
     - A host reset discards accepted snoops but keeps cached lines and open entries, so stale data is hit
       later.
     - serious
     - A host reset also closes every open read entry and sweeps the tags before any new request issues.
     - pipeline model; test=reset_host
   * - S5
     - Booking four response cycles at issue limits loads to one lookup every three or four cycles.
     - serious
     - A three-deep hit queue is reserved at issue and the port is booked when a hit leaves it; fills never
       replace a way that a queued hit still reads.
     - pipeline model; test=misses (one lookup a cycle), test=workload
   * - S6
     - With one empty slot after a tag write, the next lookup's tag read meets the write in cycle 3.
     - serious
     - Two empty issue slots after an operation that may write the tags.
     - pipeline model (tag port assertion); test=hits, test=snoops
   * - L1
     - The die is 253.152 x 170.640 um, 1.48:1, since equal margins were added to a 1.5:1 core.
     - minor
     - The north margin is widened until the die is 1.5:1, the core still at 52%.
     - make check-floorplan (outline of the die); sign-off goals die_width_to_height and die_area_um2
   * - L2
     - clk_core's latest sink at SS with the 5% late derate is 359.6 ps, over 350 ps, behind clock gates.
     - serious
     - ICGx4 gates and BUFx16f and BUFx24 trunks; the target binds the derated latest sink at SS.
     - make clock-report: 336.4 ps, skew 35.3 ps (closure run record)
   * - L3
     - Detailed routing starts with 23 gcell edges over their adjusted capacity.
     - minor
     - The south margin closed to signal routing and the channel floors kept free of cells; 21 edges
       remain, at the data macros' pin edges and in the centre logic.
     - make congestion-map; flow log 5_route; open
   * - L4
     - The grid's via stacks add 73,923 V7.M8.AUX.2 and 13,993 V6.M7.AUX.2 markers.
     - minor
     - Stacks drawn as cut-wide M7 fingers and slotted M8, each cut beside a vertical edge.
     - whole sign-off, drc (39,914 stock markers, none of either rule); grid_drc run record
   * - L5
     - DRC is judged on 94 of the die's 468 windows.
     - minor
     - Further draws with --seed, each with its own folder.
     - make drc-windows over the seed runs; windows not reached are listed in the closure record
   * - L6
     - The own checks' extraction leaves 126 drivers without parasitics.
     - minor
     - All drive no load; the extraction takes the layer resistances, and a loaded net without
       parasitics fails the checks.
     - make hold-report, make clock-report (seen to fail on a SPEF with one net removed)
   * - L7
     - The bench cannot see the core's hit latency, one lookup a cycle or the tag compare cycle.
     - minor
     - A unit test of the core between modelled FIFO ends.
     - make core-test in make edge-tests; make core-test-fault fails it at 7 cycles
   * - L8
     - Seven mutants survive.
     - minor
     - New bench cases; mutant 19 is equivalent (at most four fill-buffer slots are ever in use).
     - whole sign-off, mutants: 29 of 30 and 20 of 20
   * - L9
     - 41,585 excepted endpoints are not accounted for.
     - minor
     - A report by exception and mode that holds each exception to its comment.
     - make exception-report (exceptions run record); fails on four comments that name too little, open
   * - L10
     - The abstract obstructs M7 everywhere, closing the top's bands.
     - serious
     - The abstract is written from the database with M7 obstructed only between the bands.
     - make check-views (21 bands, 33.1% of M7 tracks open)
   * - L11
     - The own hold report may leave scan inputs behind clock gates untimed in shift mode, where the
       kit's gate passes no edge with SE held at 1.
     - minor
     - The shift session cuts the gates' SE from scan_en (E4).
     - make hold-report
   * - E1
     - rst_core_n falls inside the setup window of the clk_host edge at which a store header is offered:
       req_held samples the take and req_owed does not, so after the reset the store's data beat is
       decoded as a header. The readies fall at any point of the cycle, which no output budget can meet.
     - serious
     - The ports take the core reset through two plain flops of their own clock (fmc_reset_edge_sync),
       as the release 1.1 ECO on the 1.0 layout.
     - bench test=reset_core and the host and MAC port tests (seen failing on the 1.0 RTL);
       make reset-domains (fails on the 1.0 netlist, passes on 1.1)
   * - E2
     - The exception comments of func.sdc:57/58/67/68 and shift.sdc:61/62 name fewer endpoints than the
       exceptions reach.
     - minor
     - The clear-arc exceptions go with the design, and the comments name all that the rest reach.
     - make exception-report, in make own-checks
   * - E3
     - The handed-off constraints time clocked inputs up to 15 ps more leniently than the project's own.
     - minor
     - Budgets from the early and the late clock arrival at each corner.
     - make check-views (fails above 1 ps for any port group)
   * - E4
     - The own hold report cannot see scan inputs behind clock gates in shift (L11).
     - minor
     - SE cut before the constraints; the report fails below the sign-off's count of hold endpoints.
     - make hold-report (seen to fail with the gates' arcs stopped)
   * - E5
     - Each FIFO end takes its domain's synchronized reset, asserted at any point of the cycle, into its
       run, fire, clear and in-transfer terms and its flush-state walk within the cycle. A reset that falls
       within an edge's setup window can leave the Gray count or the flush state, which the far end reads,
       more than one step off, or the write pointer or a two-clock macro's write pins with mixed bits. All
       five FIFOs, at both ends.
     - serious
     - Each end registers its own reset in one plain flip-flop of its clock (wr_reset, rd_reset), which
       takes the place of the reset in those terms, as the release 1.2 ECO on the 1.1 layout.
     - fifo-test, host-port-test, mac-port-test and bench test=reset_* (seen failing on the 1.1 RTL);
       make reset-domains (fails on the 1.1 netlist with 426 register bits and macro pins in 14 lines,
       passes on 1.2); the 1.2 release run (runs/release_1_2.rst) passes bench 18 of 18 and gatesim 24
       of 24, and the reset-domain check among its own checks; closed
   * - E6
     - DRC ran on a third of the die's windows.
     - minor
     - Further draws of the sign-off's DRC, side by side, on the 1.1 layout.
     - runs/eco_1_1.rst
   * - V1
     - The first plan of release 1.2 folded the 1.1 patches into rtl/ and so changed the frozen design's
       RTL, where an ECO's changes must be patches applied to a copy, with a sign-off configuration of
       their own.
     - serious
     - Release 1.2 is a patch set in eco/1.2, applied after 1.1's to a copy of its own, with its own build
       folder, make targets and sign-off configuration, on the 1.1 database. The integration notes say
       where the release's RTL is.
     - a clean rebuild of 1.1 to its recorded final DEF sha256 (runs/rebuild_1_1.rst), done again with
       the fixed stage within the 1.2 release run, which passed under its own configuration
       (runs/release_1_2.rst); closed
   * - V2
     - wr_run and wr_flushing leave the FIFO and are read within the cycle by registers of the host port,
       the MAC port, the framer and the data array. A list of changed registers taken from the patched
       files misses them, and equivalence would fail at the framer registers fed by its frame start in
       the cycle in which the registered reset still lags.
     - serious
     - The changed registers come from a register-by-register comparison of the 1.1 and 1.2 netlists
       (flow/eco_compare.py), and the frozen bounds from that list.
     - equiv 6 of 6 and frozen 7 of 7 in the 1.2 release run (runs/release_1_2.rst), after the stage's
       comparison took each macro output bit as a cut point of its own (runs/eco_1_2.rst); closed
   * - V3
     - The 1.1 ECO stage replaces a register with its pre-scan master and connects only its clock,
       outputs and cone. On the Gray counts and pointers, which are scan flops, that would cut the chains
       (u_req_fifo's Gray count bit 0 would return as a plain flop with SI and SE open).
     - serious
     - A register that keeps its type keeps its instance, and only its changed input pins are
       reconnected, so the scan chains stay whole.
     - scan shift simulation on the ECO layout: 8 chains, 0 mismatches (runs/eco_1_2.rst), and PASS
       among the own checks of the 1.2 release run (runs/release_1_2.rst); closed
   * - V4
     - The 1.1 ECO stage names new cells and nets from eco_cell_0 and eco_net_0, and on the 1.1
       database the first of these names already exists. It also stops on a register that the database
       lacks, and each registered reset is a new register with no old instance.
     - serious
     - Names carry a prefix per release (``eco12_``), and a path creates, places and clocks new registers.
     - the ECO stage's run on the 1.1 database (runs/eco_1_2.rst): ten registers created and clocked,
       ``eco12_`` names, the same in the 1.2 release run (runs/release_1_2.rst); closed
   * - V5
     - The 1.1 ECO stage, configuration and make targets are fixed to build/eco and release 1.1. Applying
       eco/1.2 to the same copy would rebuild 1.1 from 1.2 sources, and the frozen comparison would no
       longer start from the released DEF.
     - serious
     - 1.1's files and folders stay as they are, and 1.2 gets its own.
     - run record of the 1.1 rebuild (runs/rebuild_1_1.rst); the 1.2 release run rebuilt 1.1 to the
       same final DEF sha256 on the way (runs/release_1_2.rst); closed
   * - T1
     - A core reset of the minimum length ends before the port-side FIFO write ends (request, snoop, rx)
       have seen the core end's flush state. The port reopens, takes a request, snoop or rx frame, and
       the flush that arrives next drops it. With the registered reset of the core ends the flush comes
       one clk_core edge later, so the host and MAC port tests lose such transfers on the first 1.2 RTL;
       on 1.1 only the MAC port was seen to, with resets within 20 ps of the minimum.
     - serious
     - The port-side write ends also take the core reset as their port sees it, and the ports' ready
       registers are not set in a cycle in which the port sees the core reset.
     - host-port-test and mac-port-test (16 core resets of the minimum length each, a transfer taken
       after the port reopens must reach the core); bench test=reset_core
   * - W1
     - The 1.2 edit rebuilt the input cones of 2,353 registers for a change of ten registers and five
       terms: 7,083 cells added, 5,934 removed, 20,154 nets routed again, all fill placed again, 742 gcell
       edges over capacity before detailed routing, and sign-off setup from +77.9 ps to +27.5 ps.
     - serious
     - Release 1.3 edits the 1.1 database only at the nets whose function changed.
     - the 1.3 edit (search and reduction) and its layout (runs/eco_1_3.rst), in the release run of its
       configuration (runs/release_1_3.rst): 134 cells added, 0 removed, 0 resized, 0 moved, 382 nets
       routed again (goals 146, 20, 20, 0, 400), no gcell edge over capacity beyond 1.1's 21, setup
       +77.8 ps (1.1: +77.9), hold +11.5 ps; closed
   * - W2
     - 1.2's goals on the frozen figures were generated from the edit's output, so no edit could fail
       them.
     - serious
     - The goals of 1.3 are derived from the RTL change and the netlist facts before the edit runs.
     - signoff/marostica_fmc_1_3.goals.toml and runs/eco_1_3_search.rst, section "Targets before the
       edit"; the search's list failed them (311 cells, 687 nets), the reduced list meets them in the
       release run (134 and 382; runs/release_1_3.rst); the goals stay as derived; closed
   * - W3
     - The README put three release narratives ahead of the targets table, and its picture (1 MB) was of
       the 1.0 layout.
     - minor
     - A short README with a small picture of the released layout and a release table; the narratives in
       the release notes.
     - README and doc/release_notes.rst; the README pictures the released 1.3 layout at 174 kB and opens
       with the targets table of the 1.3 release run; closed
   * - W4
     - Keeping every FIFO-end register whose D only reads the reset leaves the port-side write ends'
       synchronizers and rd_beats_seen on the port's reset, where 1.2 gives them the AND with the core
       reset as the port sees it.
     - serious
     - The exemption holds for the seven other ends only; those of the port-side ends move to the AND.
     - the proof of the committed 1.3 edit list (make eco-1.3-points): every register input, macro pin
       and output, the port-side synchronizers and rd_beats_seen among them, equal to 1.2's netlist
       (runs/eco_1_3.rst); closed
   * - W5
     - The ready terms need the registered reset in the run term and the core reset at the port
       together, so neither point passes alone.
     - serious
     - Points are chosen and proved together over the union of their fan-outs.
     - the search scores every move over all endpoints and proves the edit as a whole; the 1.3 edit's
       proof passes over all 13,429 endpoints (runs/eco_1_3.rst); closed
   * - W6
     - A gate can feed old and new readers (u_rsp_fifo's read-end AND2 _39806_), and a run term can read
       no reset at all (u_req_fifo's rd_run AND3 _37573_).
     - serious
     - Gates are copied where their loads split, and terms that read no reset take an AND or OR with the
       registered reset; paths through every point are timed on the 1.1 database first.
     - the 1.3 search's 22 split gates and 14 terms, proved with the rest, and the reduced list's 57
       copies and 7 terms; the points timed on the 1.1 database before the edit: worst setup +82.1 ps at
       func SS, hold +29.0 ps at func FF (runs/eco_1_3.rst); closed
   * - W7
     - 1.2's patches name eco12_cell_588/C1 in the shift constraints' comment and in the exception
       report, a cell that a layout built on 1.1 does not hold.
     - minor
     - 1.3 gets a patch of its own for those comments and the report's entries.
     - eco/1.3/constraints.patch and checks.patch: on the 1.3 layout the shift-mode input exceptions end
       at _61884_/Y, a 1.1 gate whose loads the edit moved, and the comment and the report's entry name
       it; the exception report failed on 1.3 without them (shift mode, _61884_/Y) and passes with them
       (41,488 endpoints in both modes; runs/eco_1_3.rst); closed
   * - W8
     - runs/signoff.csv holds 1.2's figures, which a 1.3 layout falls outside of by design.
     - minor
     - The record is renewed on the 1.3 layout before its release run.
     - the record renewed on the 1.3 layout (signoff run of 1.3's configuration with --only its moved
       checks and --record; runs/eco_1_3.rst, section "Record renewal") and the 1.3 release run's record
       check (runs/release_1_3.rst); closed
   * - X1
     - The header of signoff/marostica_fmc_1_3.toml still says that the configuration ran once with
       SIGNOFF FAIL and that 1.3 is not a release, which was true of the 311-cell edit before its reduction.
     - minor
     - The header says what the configuration signs off.
     - a reading of the file (commit 6694ac4); closed
   * - Y1
     - The floorplan derives the die from the synthesized cell area at 52%, and only a band of about 6 um2
       of cell area gives 1.3's 255.744 x 170.496 um; 1.2's netlist gives 259.200 x 172.800 um and moves
       every pin.
     - serious
     - The grade takes 1.3's die and core as fixed values (FLOW_OUTLINE); its utilization is what its
       synthesis gives, held by the floorplan check between 51.5% and 52.5%.
     - the grade's goals on die width and height in its sign-off, the floorplan check (52.0% at the start),
       and its view check, which compares its abstract with 1.3's (size, 707 pins, 823 obstruction
       rectangles equal; runs/grade_1ghz.rst, runs/release_1_4.rst); closed
   * - Y2
     - With clk_core at 1000 ps the bench's core and host edges keep one phase for the whole run, and the
       unit tests have no 1:1 runs.
     - serious
     - The grade's bench runs clk_core at 1001 ps (half periods 500 and 501), so the phase walks through
       every alignment, and the unit tests add FIFO runs at 1000:1001, 1001:1000, 1241:1001 and 1001:1241
       and a MAC-port run at 1241:1001.
     - the grade's bench in its sign-off (every run passes) and ``make grade-edge-tests``; the port tests
       round each clock to an even period, so the MAC-port run has 1240 against 1000 ps (listed in the
       Status); closed
   * - Y3
     - The exception report matches the tx and rx crossings' set_max_delay 1111 by its text, and the
       four-state check runs at 1111 ps.
     - minor
     - The grade's checks patch moves the report's bounds and the check's core clock to 1000 ps.
     - the exception report and the four-state check among the grade's own checks (runs/release_1_4.rst);
       closed
   * - Y4
     - The model's first core edge (872 ps) and the unit tests' minimum core reset (2222 ps) derive from the
       1111 ps period.
     - serious
     - The grade's bench patch sets the model's core period to 1001 ps and its first edge to 817 ps, and the
       unit tests' minimum core reset to 2000 ps. Case P2's server delay, fixed at 80 ns against a
       timeout of 124.4 ns at 1111 ps, let half of its entries expire at 1001 ps; it now follows the
       timeout.
     - the grade's bench (test=timeouts fails in case P2 without the change and passes with it) and unit
       tests; closed
   * - Y5
     - Timeouts are configured in core cycles, so the default timeout falls from 290.1 us to 261.1 us on
       the grade.
     - minor
     - The integration notes give the tick in time and the scaling for a server.
     - the integration notes, section "The 1.0 GHz grade"; closed
   * - Y6
     - clk_core's derated insertion was 336.6 ps against 350 ps in 1.3, and placements of one floorplan
       moved it by up to 40 ps.
     - serious
     - The grade keeps the 1.3 tree settings with SLVT clock cells: a second placement with LVT cells
       put the latest sink at 340 ps at SS after routing (about 357 ps derated).
     - the clock report on the grade: clk_core latest sink 310.1 ps derated at SS, skew 33.2 ps
       (runs/grade_1ghz.rst, runs/release_1_4.rst); closed
   * - Z1
     - A line and a one-beat answer start in one cycle with exactly four rows free in the response FIFO;
       both are checked against the same promised count, the fifth beat overwrites an unread row, and
       lines come out with one or three beats or with another request's beat.
     - serious
     - A one-beat answer that starts in the cycle of a line needs room for five beats.
     - test=rsp_room (fails on release 1.4 in its first round); closed
   * - Z2
     - After a core reset with a frame held by mac_tx_tready, the framer drops the configuration reply and
       the request frames while the tx FIFO end waits for the MAC end.
     - serious
     - The framer drops frames only for a flush of a running end (a MAC reset), and after a core reset
       holds them until the end first runs.
     - test=core_reset_tx_held (the reply is lost in every round on release 1.4); closed
   * - Z3
     - A load that waits in the request FIFO while 128 or more snoops run past it allocates open, since the
       stamp difference wraps.
     - serious
     - Snoops carry the count of requests taken or offered before them, and the core counts the requests
       still to come that a snoop has overtaken, a difference bounded by the request FIFO.
     - test=snoop_overtake (n from 1 to 512, and after a host reset); the host port unit test checks every
       snoop's stamp; closed
   * - Z4
     - A load offered before a snoop but taken after it counts as later than the snoop.
     - serious
     - The stamp counts a request header offered at the snoop's edge.
     - test=snoop_offered; closed
   * - Z5
     - A response committed by the parser in the cycle in which its entry's expiry releases the entry, or in
       the cycle after, is neither used nor counted stale.
     - serious
     - The parser holds a commit while an expiry is in cycles 1 and 2 and for one cycle after, so the
       response is taken before the expiry's check or counted stale.
     - test=expiry_race (37 of 292 cases fail on release 1.4, loads and stores); closed
   * - Z6
     - The first configuration frame after a core reset may be one that the server sent before it knew
       of the reset, so new entries repeat the session, index and generation of entries whose answers are
       still in the network.
     - serious
     - After rst_core_n the slice stays not active until it applies a configuration frame with restart
       acknowledge, which the server sends after a reply with the restarted flag (case Z9). Bring-up takes
       two frames.
     - test=stale_after_reset (loads and stores); the bench's bring-up follows the rule; the core unit test
       checks both frames; closed
   * - Z7
     - The host and MAC ports take transfers at up to three edges of their own clock after rst_core_n falls,
       while the core is already in reset, and the flush drops them.
     - serious
     - None in this release. The interface specification states the window, and the README's Status and
       signoff/pending list the requirement as not met.
     - the unit tests of both ports count the transfers taken in the window; open
   * - Z8
     - CI ran the flow through placement only on the 1.0 sources, so neither grade's constraints nor its
       RTL met a netlist in CI.
     - serious
     - CI runs the 1.0 GHz grade's flow through placement with its constraints, the equivalence of the
       placed netlist with its RTL and its early sign-off.
     - ``make grade-1ghz-ci-layout`` in ``make ci``; closed
   * - Z9
     - Configuration frames A (a new session) and B (the session before it again), sent before the server
       knew of a core reset, arrive after it. B moves the slice to another session and ends the restart,
       so the first entries after the reset repeat the session, index, generation and line of entries
       from before it, and an answer from before the reset fills a new load with a line older than another
       agent's write. A write done from before the reset can answer a new store in the same way.
     - serious
     - The restart ends only on an accepted configuration frame with restart acknowledge (byte 49 bit 1),
       whatever its session. The server sends one after a reply with the restarted flag, with a session
       never sent before, and never again sends a session from before it (integration notes, memory
       server). Frames reach the slice in the order sent, so after the restart only sessions that no
       request from before the reset carried are in use.
     - test=reset_core (session_return: loads and stores, the answer from before the reset arriving in
       the restart and, executed late, after restart acknowledge); the bench server's check of its
       sessions; the core unit test's bring-up with a change of session without the bit; the message
       model does not reach the case; closed
