First synthesis of the RTL
==========================

The first synthesis of the full RTL, at MISS_ENTRIES = 40, gave 31,481 cells, 8,984 of them registers,
and by its estimate of the layout missed clk_host by 223 ps, clk_core by 245 ps and clk_mac by 248 ps.
Its latest path ran from u_rsp_fifo.side_rows[14][4] to u_rsp_fifo.rd_side[4]. The log lines are in
tools/logs/first_synthesis.txt.

Cause
-----

The constraints bounded only the Gray counts. Every FIFO also crosses its two-bit flush state
(wr_state, rd_state) into a synchronizer, and the response, tx and rx FIFOs read their sideband rows
(side_rows, written in the write clock) into rd_side in the read clock. With no exception these paths
were timed between unrelated clocks at their closest edges, and synthesis relaxed each whole clock
around them. A search of all paths between each pair of clocks on the synthesized netlist found these
sources and no others:

.. list-table::
   :header-rows: 1

   * - source, in each FIFO
     - destination
   * - wr_count_gray, wr_state
     - u_wr_count_sync, u_wr_state_sync first stages (read clock)
   * - rd_count_gray, rd_state
     - u_rd_count_sync, u_rd_state_sync first stages (write clock)
   * - side_rows (rsp, tx, rx)
     - rd_side (read clock)

Fix
---

Each FIFO section of the func constraints now bounds its writer's count, state and sideband rows to
the reader's clock, and its reader's count and state to the writer's clock, by set_max_delay
-ignore_clock_latency at the faster clock's period with set_false_path -hold.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
     - estimate of the layout
   * - Gray counts bounded alone
     - 31,481
     - 8,984
     - missed by 248 ps
   * - all crossings bounded
     - 31,523
     - 8,984
     - met, 4 ps to spare

Size
----

With the crossings bounded, the count for each end of the accepted range of MISS_ENTRIES:

.. list-table::
   :header-rows: 1

   * - MISS_ENTRIES
     - cells
     - registers
   * - 32
     - 29,214
     - 8,448
   * - 40
     - 31,523
     - 8,984
   * - 48
     - 33,597
     - 9,520

An entry costs about 275 cells, so the size nearest 50,000 cells is 48 entries, still some 16,400
cells short. The RTL has changed since; its latest synthesis at 40 entries gave 31,806 cells (see
placement.rst). SLVT cells were not offered to synthesis, so their share is 0%.
