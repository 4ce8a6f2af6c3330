Marostica-FMC plan
==================

Marostica-FMC is the far-memory line cache slice of a disaggregation NIC. Host loads and write-through
stores arrive from the coherent link controller on the west edge and are looked up in a four-way, 32 KB
cache of 64-byte lines. Lines that miss are read from a memory server through the 100GbE MAC on the east
edge. The block is hardened flat as one level, ``marostica_fmc``, on ASAP7 at 900 MHz, with 23 SRAM
macros. This document is the specification of its micro-architecture, floorplan and clocking. What is seen
at the ports is specified in the Marostica-FMC interface, and what the neighbours must do in the
integration notes.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - logic
   * - clk_core
     - clk_core (north)
     - 1111 ps (1000 ps on the 1.0 GHz grade)
     - pipeline, miss table, data array, Ethernet framer and parser, single-port macros, FIFO core ends
   * - clk_host
     - clk_host (west)
     - 1000 ps
     - host port registers, FIFO host ends
   * - clk_mac
     - clk_mac (east)
     - 1241 ps
     - MAC port registers, FIFO MAC ends
   * - scan_clk
     - scan_clk (north)
     - 10000 ps
     - every flip-flop in mode shift

The three functional clocks are mutually asynchronous. Each passes a clock mux (``fmc_clock_mux``) that
selects scan_clk while scan_mode is 1. The modes are ``func`` (scan_mode 0, scan_en 0) and ``shift``
(scan_mode 1, scan_en 1), each with its own constraints file, and both are timed at SS, TT and FF.

Each domain has its own active-low reset, asserted asynchronously and released by a two-flop
synchronizer (``fmc_reset_sync``), whose output is held inactive in mode shift. These six flip-flops are
the only ones with an asynchronous clear. All other registers take a synchronized reset synchronously, so
that each of them has a scan equivalent. The effect of each reset alone, the window of each FIFO end, the
window in which the host and MAC ports refuse transfers across a core reset, and the minimum length of two
cycles of its own clock are given in the interface specification under Resets.

Each FIFO end registers its own domain's synchronized reset in one flip-flop of its clock (``wr_reset``
or ``rd_reset`` in each ``fmc_async_fifo``, ten in all), and only this registered reset enters the end's
run, fire, clear and in-transfer terms and the walk of its flush state. The flush state, the Gray count,
the sideband rows and the write pins of the two-clock macros, which the far clock reads, therefore take
the reset only at an edge of their own clock. Counting edge 1 as the first edge at which the synchronized
reset is asserted, the end still runs at edge 1, stops running just after it, starts the state walk at
edge 2 and clears its counts at edge 3. It leaves reset at the first edge at which the synchronized reset
is seen high, and the flush handshake then restarts as described under Crossings. The end's synchronizers
and other registers take the synchronized reset synchronously, like every register of its domain. The ten
flip-flops have no reset. Releases 1.0 and 1.1 took the synchronized reset itself into these terms, within
the cycle, so a reset that fell within the setup window of an edge could leave the Gray count or the flush
state more than one step off, or the write pointer or a macro's write pins with mixed bits (design review,
case E5).

The host and MAC ports take the core reset from ``fmc_reset_edge_sync`` (``u_core_reset_host_sync`` on
clk_host, ``u_core_reset_mac_sync`` on clk_mac). Its two flip-flops sample rst_core_n as data and
are set to the asserted state by the port's own domain reset, and its output too is held inactive in mode
shift. The output changes only at an edge of the port's clock, two edges after rst_core_n changes, or
three when the first flip-flop samples the change late or goes metastable. Every port output and port
register that depends on the core reset therefore changes at those edges only. The constraints bound
rst_core_n to the first flip-flop like any asynchronous input, with no hold check. In release 1.0 these
two were ``fmc_reset_sync`` instances cleared by rst_core_n, so the readies fell at any point of the
cycle.

The six flip-flops of the reset synchronizers are on no scan chain. In both grades, which are synthesized
and stitched anew, the ten registered resets and the four flip-flops of the two ``fmc_reset_edge_sync``
are scan flip-flops on the chains.

The FIFO write ends at the ports (request and snoop on clk_host, rx on clk_mac) also take this core reset
as their port sees it, ANDed with their own domain's reset. They flush while the port refuses transfers,
so a port that reopens after a core reset finds its end stopped and takes nothing until the flush
handshake has run again. Left to the handshake alone, as in release 1.1, a port could reopen after a core
reset of the minimum length before its end had seen the core end flush, take a transfer and lose it to
that flush. The ports' ready registers are not set in a cycle in which the port sees the core reset, so
that a core reset seen for one cycle only, which the end takes one edge later, cannot reopen the port on a
stopped end either.

Inside the core domain the synchronized core reset is asserted at once, at any point of the clk_core
cycle, and the registers take it synchronously. A register of the core domain may take either value, or go
metastable, at the first edge after the fall. The reset is held for at least one more edge, at which every
register that it resets takes its reset value. The registered reset of each FIFO core end may likewise go
metastable at the first edge, and it has a whole cycle to settle before the end's state, counts or macro
write pins take it. It is set at the second edge at the latest, so the core ends start the state walk by
the third edge and clear their counts one edge later. The registers that the core reset does not reset
hold fields that are read only under a valid bit that it resets. No register of the host or MAC domain and
no port output takes the core reset in that cycle, since they see it only through the two flip-flops
above. The host and MAC resets keep to their own domains in the same way, and reach their FIFO ends only
through the registered resets.

The reset-domain check of the synthesized netlist holds the design to this rule. It fails where a reset
input or an asynchronously cleared flip-flop reaches another domain or a port within the cycle, and also
where it reaches, within the cycle, a register of its own domain whose value another clock reads through
its data input (the Gray counts, flush states and sideband rows) or a write pin of a two-clock macro,
which the read clock reads out. A register that only feeds those write pins is not judged, since it
changes at its clock's edges and the macro samples its pins at them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (module)
     - clock
     - function
   * - host port (``fmc_host_port``)
     - clk_host
     - port registers of the request, snoop and response channels, FIFO host ends, snoop stamps
   * - FIFOs (``fmc_async_fifo``, five instances)
     - two
     - 64 rows of 128 bits in two fakeregfile_64x64, sideband flops, Gray counts, flush handshake
   * - tag pipeline (``fmc_tag_pipe``)
     - clk_core
     - issue and reservations, request decode, tag read and four-way compare, victim choice, tag writes,
       tag sweep
   * - miss table (``fmc_miss_table``)
     - clk_core
     - MISS_ENTRIES-entry CAM in flops, entry state and waiter records in two fakeram7_64x28, timers
   * - data array (``fmc_data_array``)
     - clk_core
     - two banks of four fakeram_256x128, four word channels, hit queue, fill answers, serializer to the
       response FIFO
   * - Ethernet side (``fmc_eth``)
     - clk_core
     - request framer, response parser, fill buffer (fakeram7_64x256), configuration registers
   * - MAC port (``fmc_mac_port``)
     - clk_mac
     - MAC port registers and the MAC ends of the tx and rx FIFOs

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``fmc_sram_*``,
``fmc_clock_gate``, ``fmc_clock_mux``, ``fmc_sync``, ``fmc_reset_sync`` and ``fmc_reset_edge_sync``.
Every macro has a simulation model of the project's own in sim/macros.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - tags
     - fakeram7_128x64
     - 2
     - row = set; macro 0 holds ways 0 and 1, macro 1 ways 2 and 3; a way is a valid bit and a 30-bit tag
   * - data
     - fakeram_256x128
     - 8
     - bank b holds ways 2b and 2b+1; row {set, way[0]}; macro k of a bank holds bytes 16k to 16k+15
   * - entry state, waiter records
     - fakeram7_64x28
     - 2
     - one row an entry; a 64-record pool of linked waiter lists
   * - fill buffer
     - fakeram7_64x256
     - 1
     - 32 line slots of two 256-bit rows
   * - FIFO payload
     - fakeregfile_64x64
     - 10
     - two for each FIFO, bits 63:0 and 127:64

Address bits 13:7 select the set and bits 43:14 form the tag. Bit 6 selects the slice and is carried to the
server but not looked up. Victims are chosen by a maximal-length seven-bit LFSR with taps [7, 6], the PRBS7
polynomial of the LFSR and PRBS tutorial (Polynomial notation), among the valid ways once no way is free.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - FIFO
     - from
     - to
     - payload
     - sideband
   * - req
     - clk_host
     - clk_core
     - request beats
     - none
   * - snp
     - clk_host
     - clk_core
     - snoop beats, bits 127:120 replaced by the request stamp
     - none
   * - rsp
     - clk_core
     - clk_host
     - response beats
     - tag (8), kind (2), error (1), last (1)
   * - tx
     - clk_core
     - clk_mac
     - frame beats
     - last (1)
   * - rx
     - clk_mac
     - clk_core
     - frame beats
     - partial beat (1), last (1)

Nothing else crosses. A writing end publishes whole transfers only (a request, a response, a frame).
A pointer that moved a whole transfer at once would change several Gray bits together and could be
sampled as a wrong value, so the two counts that cross each step by one: the writer crosses a Gray count of
completed transfers, and the reader a Gray count of beats read. Each end keeps its own binary row
pointers, and the reader finds the end of a transfer from its header, kind or last bit. Both counts are
seven bits wide, so 64 outstanding transfers or beats are told apart. The counts are bounded in the
constraints by set_max_delay -ignore_clock_latency with set_false_path -hold. No clock groups and no
blanket false paths are used.

Every end runs a flush handshake through two-flop synchronizers, with the states RUN, FLUSH, CLEARED and
WAIT in Gray code. An end leaves RUN when its own domain is reset or the far end is in FLUSH or CLEARED.
A reader finishes a transfer that it has started, then both ends clear their pointers and report CLEARED.
An end moves to WAIT once its own reset is released and the far end is CLEARED or WAIT, and to RUN once the
far end is WAIT or RUN. Neither end can therefore restart while the other still needs rows of the old
transfers, however long a host stalls a response line across the far reset.

Since pointers move a whole transfer at a time, the MAC end never lets a frame exceed 32 beats. A longer
frame is rewound before publication and replaced by a one-beat runt, which the parser drops and counts.

Pipeline
--------

Fills, write-done answers, expiries, snoops and requests share one in-order pipeline that issues one
operation a cycle, in that order of priority. Reference timing of a request, counted from the cycle in which its FIFO read is issued:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - FIFO read issued
   * - 1
     - header decoded, tag macros read
   * - 2
     - four-way compare, CAM match and allocate
   * - 3
     - hit: data read issued, or the hit queued; miss: waiter pushed or request frame queued; tag writes
   * - 4
     - data out, word channel registers
   * - 5
     - serializer, first beat register
   * - 6
     - first beat written into the response FIFO

Every stall is decided before issue, so nothing waits inside the pipeline and fills and snoops are never
held behind a request. A request issues only when a miss entry, a waiter record, a hit-queue slot, a
frame-queue slot and a single-beat response slot are free beyond those reserved by the operations already
in the pipeline. A load that misses returns its hit-queue slot at cycle 2, and a load that hits returns its
miss-side reservations.

Hits wait in a three-deep hit queue and not in the pipeline. The response FIFO port is booked only when a
hit leaves the queue for its data read, four consecutive cycles for a line. Booking every load's four cycles
at issue, as first planned, would have allowed one lookup every three or four cycles. The response FIFO's
write end has no full check, so each line and each one-beat answer starts only when the FIFO has room for
it beyond the beats already promised, and a one-beat answer that starts in the cycle of a line needs room
for five. A fill never chooses
as victim a way that a queued hit still has to read, and since the queue holds three hits, one way of every
set stays free of them. A fill writes its whole line into one bank in its own cycle 3, from a 512-bit line
register loaded from the fill buffer before issue, and a queued hit's data read gives way to it.

The tag macros are single-port. An operation that may write the tags (fill, store, snoop) reads them in
cycle 1 and writes them in cycle 3, so the next two issue slots stay empty. Expiry and write-done answers
leave the tags alone and need no empty slot. One empty slot, as first
planned, frees the port in cycle 2 and lets the next lookup's read meet the write in cycle 3. With two
empty slots no lookup can read a set whose write has not landed, and no same-set check is needed.

Miss handling
-------------

Entries are free, open or closed, and read or write. Only open read entries match lookups. A load that
misses the tags coalesces onto an open read entry of its line or allocates one, and pushes a waiter record.
A store invalidates the line in the tags, closes any open read entry of the line, and takes a write entry
of its own, which sends a write frame and answers the store when the write done frame arrives. A snoop
invalidates and closes likewise and is answered at once. The store's tag is kept in the entry state macro,
and its write entry counts as one waiter. A store while the slice is not active is answered with an error
and changes nothing. A closed entry is never chosen as free. The parser
still matches its response, and its fill answers the waiters that it already has without installing the
line.

The next free entry is chosen a cycle ahead from the free entries other than the current candidate, and
its address register is written every cycle, so only the valid bit waits for the decision. Each entry's
waiter-list head, count and the 64-bit map of free waiter records are flip-flops. A push writes one record
with the old head as its next pointer, so pushes in consecutive cycles need no read.

An entry's age counts ticks of the configured period. The timer stops once the parser has accepted the last
beat of the entry's response from the rx FIFO, so a response held in the rx FIFO by back-pressure can
still time out. Expiry is a pipeline operation that re-reads the generation, and a fill
re-checks it at cycle 2, so an entry is answered exactly once, by its fill or by its timeout. The parser
holds a fill or write done while an expiry is in cycles 1 and 2 and for one cycle after, since its entry
check shows the expiry's release one cycle late. The response is then either taken before the expiry's
check, which finds the entry answered, or counted stale. A generation
of four bits is advanced at every reuse of an entry.

The host port stamps each snoop with the count of request headers that it took before the snoop, plus one
if a header is offered at the snoop's edge, since that request may have waited at the port for any time.
The core counts the requests that reach cycle 2. When a snoop reaches cycle 2, the requests counted in its
stamp and not yet looked up have been overtaken by it: the snoop may have found neither tag nor entry for
their lines, so each of them that misses allocates its entry closed and its line is never installed. The
core keeps the number of requests still to come that a snoop has overtaken, and a load allocates closed
while it is not zero. This costs only a later miss. The stamp minus the count lies between a few requests
behind, where requests reached the pipeline ahead of a snoop taken before them, and the request FIFO and
port ahead, so eight bits tell the two apart however long a request waits. Both counts restart with the
request FIFO, and the core's count and the number of overtaken requests are cleared while either core end
of the request and snoop FIFOs is flushing, when neither requests nor snoops issue.

A host port reset empties every waiter list, drops every response in flight, closes every open read entry
and sweeps all 128 sets before a request from the restarted port is executed. The host has no record of
snoops that the reset discarded, so no line obtained before the reset can be trusted after it.

While the slice is not active (enable clear, no session, or in the restart after rst_core_n) lookups
still hit, and every miss and store is answered at once with an error beat.

Ethernet side
-------------

The framer takes request frames from a four-deep queue filled by the pipeline, and the configuration reply,
and writes each frame as one transfer into the tx FIFO once the FIFO has room for all of it. While the tx
FIFO end is flushing for a MAC reset, it drops the queued frames and the reply one a cycle, so the pipeline
never stalls, and their entries end by timeout. After a core reset it holds them until the end runs
again, which waits for the MAC end to finish a frame that mac_tx_tready may hold for any time. The parser
reads whole frames from the rx FIFO, checks destination, EtherType, kind, length and session, checks the
request id and line address against the miss table, writes read data into a free fill-buffer slot, and
hands fill and write-done notices to the pipeline. The configuration registers and their reset values are
given in the interface specification.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - miss entries
     - MISS_ENTRIES = 48
     - the largest accepted size, nearest the estimate of 50,000 cells (see Sizing)
   * - cells at synthesis
     - about 35,000
     - 35,301 at 48 entries, corrected from the estimate of 50,000
   * - waiter records
     - 64
     - one fakeram7_64x28
   * - FIFO depth
     - 64 rows
     - two fakeregfile_64x64; 16 response lines or frames of four beats
   * - longest rx frame
     - 32 beats
     - half a FIFO, so a frame is never cut for room
   * - fill buffer
     - 32 lines
     - one fakeram7_64x256
   * - macro area
     - 16,031 um2
     - 8 x 1404 + 2 x 361 + 2 x 88 + 1556 + 10 x 234

Sizing
------

The first synthesis of the full RTL counted 29,214, 31,523 and 33,597 cells at 32, 40 and 48 miss
entries, about 275 cells an entry. The largest accepted size, 48, comes nearest the estimate of 50,000
cells and still leaves it about 15,000 short, so the planned size is corrected to about 35,000 cells at
synthesis. After the later timing changes the count at 48 entries is 35,301 with 9,965 registers. No
logic is added to reach a size. With the macros' 16,031 um2 a core at 52% comes to about 251 x 164 um.

Throughput
----------

The response FIFO is 128 bits wide and written once a core cycle, so sustained hits cannot exceed one line
every four core cycles, 4444 ps a line or 14.4 GB/s, where one line every four host cycles would be
16.0 GB/s. The requirement's hit rate is therefore read as each line leaving the host port in four
consecutive host cycles, with the sustained rate bounded by the FIFO. The specification's goals are
hit_interval_ps at most 4500 and line_host_cycles at most 4.

The first beat of a load that hits is taken at host_rsp at most 7 clk_host and 13 clk_core cycles after
the clk_host edge that takes the load. The host port writes the request into its FIFO one host cycle
later. The core end samples the published count within one core cycle, and its second synchronizer stage,
the count register and the FIFO read take three more. The first beat is written 6 core cycles after that
read, and the line is published only with its last beat, 3 cycles later. The host end samples that count
within one host cycle, and its second stage, the count register, the FIFO read, the output register and
the edge that takes the beat add five more. That is 7 x 1000 + 13 x 1111 ps = 21.4 ns at 900 MHz and
20.0 ns on the 1.0 GHz grade, within the 22 ns of the interface specification.

Miss bandwidth is MISS_ENTRIES x 64 bytes a round trip. With the server answering 1.0 us after each request
frame, each entry must complete at least 0.9 round trips per microsecond, so framing, queueing, parsing and
filling may add at most about 110 ns to the server's delay. At 40 entries that is at least 2304 MB/s.

Floorplan
---------

The die is a 1.5:1 rectangle, long sides north and south. The core is sized so that cells and macros fill
52% of it, its sides are whole rows and groups of eight sites, and its corners sit on common multiples of
the row height and the M4 pitch (2.16 um). Every side of the die has a margin of at least 2.16 um, and the
north margin is widened until the die is 1.5:1, which gives a core of 251.424 x 164.160 um (52.0%) in a
die of 255.744 x 170.496 um. No signal routes in the south margin, below the data array. The data array lies along the south edge as four facing pairs, bank 0 word k mirrored against bank
1 word k across a channel that holds word k's bank select, read register and write drivers, so that only
128 bits leave a channel. The serializer sits at the west end of the array, next to the response FIFO. The
host FIFOs stand in the west above the data array with their pins facing east, and the host port registers
lie between them and the west pins. The tx and rx FIFOs and the fill buffer stand in the east with pins
facing west, and the MAC port registers lie between them and the east pins. The tag and miss-table macros
sit north of the data array in the centre, facing the pipeline logic and CAM between them and the array.
The test pins, clk_core and rst_core_n are in the middle of the north edge.

Pins are on M4 and M6 on the west and east edges and on M5 on the north edge, since M4 and M6 are
horizontal. Signals route on M1 to M7. A third of M7's tracks over the block is left to the top as routing
blockage in evenly spaced vertical bands. The grid has M1 and M2 rails, M5 and M6 straps over logic and
across the macros, whose supply pins are on M4, and an M8 and M9 mesh joined by stacked vias, with the
block's supply pins on M9. M7 carries only the via stacks, two pairs in each gap between the bands.

Every M6 strap has an M8 strap of its net above it, both at a pitch of 5.4 um with the two nets 2.7 um
apart, and M9 straps of each net stand 10.8 um apart. The small macros (6 um tall) are crossed by a
single M6 strap of each net, so their current must reach a via stack on that strap: with M8 only over
every fourth M6 strap, the drop at them was 6.0% on VDD and 9.7% on VSS. The drop is judged with the
block fed at its M9 pins, so the drop in the chip's own grid adds to it.

Clock trees and scan
--------------------

Each functional clock has its own tree from its port through its mux. Clock buffers and gates are LVT, and
clock wiring uses M5 and M6 with a non-default rule. The insertion target of 350 ps binds the latest sink of
each functional clock at SS with the 5% late derate of the setup analysis, and skew stays within 80 ps
with the macro clock pins counted. Each clock gate is an ICGx4, and the trunks use buffers up to BUFx24,
since the far corners of the data array lie 250 to 300 um of wire from the north edge. Macro clock pins are balanced with the flip-flops that drive them.
A macro needs 50 ps of hold, 63 ps with derate and uncertainty, about 10 ps more than a flip-flop's
clock-to-output at FF, so each of the roughly 2,400 macro inputs may need one delay cell, about 5% of cell
area within the 10% hold-buffer budget. A FIFO macro has both of its trees at one pin edge.

Scan flip-flops replace plain ones after the floorplan. Eight chains, scan_in[7:0] to scan_out[7:0], are
stitched by location after a first global placement, each grouped by domain, with a lockup latch wherever
a chain leaves one tree for another, and scan_en gets a buffer tree. No chain ends on a synchronizer's first
stage.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup
     - SS 0.63 V 100 C, 5% OCV, uncertainty 30 ps (35 ps on clk_mac), macros with a typical view only at 10%
   * - hold
     - SS, TT and FF, both modes, uncertainty 8 ps
   * - host ports (clk_host)
     - inputs 450 ps max, 30 ps min; outputs 400 ps before the edge, held 25 ps
   * - MAC ports (clk_mac)
     - inputs 560 ps max, 40 ps min; outputs 500 ps before the edge, held 25 ps
   * - skew, insertion
     - 80 ps and 350 ps in each functional domain
   * - hold buffers
     - under 10% of standard-cell area
   * - SLVT
     - at most 28% of cells
   * - IR drop
     - 3% a rail, macros at 2.0 mW (256x128), 1.5 mW (64x256) and 1.0 mW (others)

The 1.0 GHz grade
-----------------

The grade ``marostica_fmc_1ghz`` runs clk_core at 1000 ps with the released function and no RTL change.
clk_host, clk_mac and scan_clk, the port budgets, uncertainties, corners and the limits of the Budgets
section stay as they are, and so do the core's fixed timings in core cycles.

At 1000 ps four core cycles are four host cycles, so the response FIFO's bound of one line every four
core cycles is 4000 ps a line, 16.0 GB/s, and the grade meets the requirement's hit rate of one line every
four host cycles outright. Its goal is hit_interval_ps at most 4100. The testbench runs clk_core at
1001 ps so that its phase to clk_host walks through every alignment, and measures 4004 ps.

The grade is a drop-in for 1.3: the same die and core (255.744 x 170.496 um, taken as fixed values rather
than derived from its cell area), pins, M7 bands and grid, and the same abstract. Its synthesized cells
and macros fill 52.0% of the core. At 1000 ps the worst core paths of the RVT layout would miss by 35 to
45 ps, so synthesis and every repair may choose RVT, LVT or SLVT cells, with SLVT held to 28% of cells.
The clock trees keep the settings above with SLVT cells, which keeps clk_core's latest sink well inside
350 ps across placements.

Protocol models
---------------

The message and pipeline rules are model-checked by two Murphi models, run by ``make model`` outside CI
at the smallest size at which requests collide. Their scope, results, seeded faults and what they leave
out are given in the protocol model checks document. What they found and what had to be decided is part
of this specification:

- A response matches a later use of its entry only after 2^4 reuses, each ended by a timeout, so the
  server must answer within 16 timeout periods of a request. The integration notes state this.
- A store answered with an error may still be executed by the server later, since its write frame can be
  in the network. Its outcome is unknown, and a later load may return the line with or without it.
- The answers that a fill or expiry sends count the waiters pushed after its issue as well, that is the
  loads in cycles 1 to 3 of its line.
- An entry's age must not start before its first waiter is recorded. It starts at the edge that allocates
  the entry, which also records that waiter (a store's own answer counts as one), and the time that its
  frame spends in the framer queue and the tx FIFO counts toward the server's 16 timeout periods. A start
  at the tx FIFO would leave entries whose frames a MAC reset dropped without an end.
- A fill never takes as victim a way, free or valid, that a queued hit or the hit in cycle 3 will still
  read.
- A hit's data read needs no stall against a fill's data write, because the fill's first answer books the
  port cycles that such a hit would need. This holds only while a fill's answers start in its cycle 6.
- A load that a snoop has overtaken may still coalesce onto an open read entry of its line, since that
  entry was opened after the snoop ran. Write entries never match lookups.
- An operation held at issue holds every operation below it in priority.
- At a host port reset, requests and snoops in cycles 1 and 2 are cancelled, and a request in cycle 3
  finishes its table work without pushing a waiter or queueing a hit.

RTL freeze
----------

The RTL is frozen at commit 44e051d, the last change to rtl/. The whole sign-off on the layout built from
it (runs/signoff_whole.rst) called for no change to the RTL: the bench, coverage, mutants, both
equivalence checks, the netlist simulations and the crossing check passed. From the freeze on, a change
to rtl/ or sim/macros/ needs a reason from a report, a review or a failing test, and its commit names
that reason. The outline joined the sign-off goals at the freeze. It was later made 1.5:1 by the floorplan
alone: a die of 255.744 by 170.496 um in place of 253.152 by 170.640 um (1.48 to 1).
