Marostica-FMC design review
===========================

The plan was read against the requirements by readers who had no part in it, who worked concrete cases
through it. A second reading of the plan added cases S1 to S6. Each finding is listed with its failing
case, severity, the fix taken or the reason for none, and the test or run that covers it. Bench runs are
named by their plusargs, the protocol models by their name in protocol/, and layout checks by their make
target. The Status column says what has been run.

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
     - make clock-report and make hold-report after the first clock tree; the routed run record gives
       clk_core skew 22.5 ps and hold cells at 4.5% of cell area
   * - R12
     - The clk_core tree to the far corner reaches about 380 ps with RVT cells.
     - minor
     - LVT clock cells, M5 and M6 with a non-default rule.
     - make clock-report after the first clock tree; clk_core insertion 331 ps midway between early and
       late arrival, 358 ps at the latest late arrival, so still open under the second reading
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
