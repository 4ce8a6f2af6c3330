Parasitics of three corners in one session
==========================================

The first ECO stage on a routed layout found hold failing at every corner of mode func and added
2,669 hold buffers. Its timing came from a session that loads all three corners, with the extracted
SPEF file read once for each corner:

.. code-block:: text

   eco: func_ss fails, setup WNS 188.7 ps, hold WNS -13.9 ps
   eco: func_ff fails, setup WNS 392.6 ps, hold WNS -21.3 ps
   eco: shift_ff fails, setup WNS 866.7 ps, hold WNS -21.3 ps
   [INFO RSZ-0032] Inserted 2669 hold buffers.

Cause
-----

The same database and SPEF file, timed in a session of one corner each as sign-off times them, met hold
everywhere, and the clock latencies of that session were about 100 ps longer at SS than the ECO had
seen. Reading the file again for each corner had left the corners read first with the latencies of
nearly bare clock nets, so the ECO compared launch and capture clocks that no layout has. Read once for
all corners, the file gives the figures of the separate sessions, except 5 to 7 ps more hold at FF.

.. list-table::
   :header-rows: 1

   * - session
     - clk_core at SS
     - func hold SS / TT / FF
     - shift hold FF
   * - three corners, SPEF read for each corner
     - 181.6 to 229.2 ps
     - -13.9 / -6.2 / -21.3 ps
     - -21.3 ps
   * - three corners, SPEF read once
     - 287.6 to 331.5 ps
     - +2.5 / +7.9 / +9.1 ps
     - +9.1 ps
   * - one corner a session
     - 287.6 to 331.5 ps
     - +2.5 / +7.9 / +3.7 ps
     - +9.1 ps

Fix
---

Every stage reads the extraction once for all corners. The ECO, which must repair all corners together,
holds hold to a margin of 8 ps, so that what reads better at FF in its session still meets sign-off,
and repairs with that margin. The final timing, skew and insertion figures come from sessions of one
corner each (flow/report.tcl, make finish). The hold cells of the over-repaired layout came to 7.65% of
the standard-cell area against 4.82% before the ECO; that layout was dropped.

Not checked
-----------

Why the tool loses the earlier corners' parasitics was not found; the flow only avoids it. The 5 to 7 ps
difference at FF between the shared and the separate sessions was seen on two layouts only.
