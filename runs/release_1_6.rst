Release 1.6
===========

Release 1.6 mends the restart after a core reset (review case Z9) and lays out both grades anew from
synthesis on release 1.3's die and pins, as release 1.5 did. Its sources are the copies that ``make
grade-900mhz-source`` and ``make grade-1ghz-source`` write, with the patches of eco/1.1, eco/1.2, eco/1.3,
eco/1.5, eco/1.6 and each grade's own.

The fault
---------

In release 1.5 the restart after rst_core_n ended on the first accepted configuration frame that moved
the slice to another session. Two frames that the server sent before it knew of the reset, one to a new
session S2 and one back to the session S in use, end the restart when they arrive after it. The first
entries after the reset then repeat the session, entry index, generation and line of entries from before
it, and the server's answer to a load from before the reset fills the new load of the same line with the
line read before another agent's write. A write done from before the reset answers a new store in the same
way. The slice keeps nothing across the reset, so no choice of session by the slice can tell those frames
from one that the server sends after it has learned of the reset.

The mend (eco/1.6/rtl.patch) ends the restart only on an accepted configuration frame with byte 49 bit 1
(restart acknowledge) set, whatever its session. The parser passes the bit to the configuration registers,
and the comparison of the new session with the one held is gone. The memory server's rules in the
integration notes give the rest: the server answers a reply with the restarted flag by a frame with the
bit and a session never sent before, and never again sends a session sent before that frame. Frames reach
the slice in the order sent, so the first frame with the bit that arrives after the reset starts a set of
sessions that no request from before the reset carried, whether the server sent it after this reset or
after an earlier one. The rules bind only frames sent after a reply with the restarted flag.

The test
--------

The bench's memory server follows the new rules: its configuration task answers a restarted reply with a
frame with restart acknowledge and a session from new_session(), and sends a lost frame with the bit again
under another new session. A check in the bench server fails a frame with the bit whose session was sent
before, and a frame whose session was sent before the last frame with the bit. It was seen to fail on two
temporary edits of a scratch copy, kept out of the patch (``FAIL bench server sends restart acknowledge
with session cab4, which it has sent before`` and ``FAIL bench server sends session 2093, which it sent
before its last restart acknowledge``).

The new test, session_return (tb/fmc_session_return.svh), runs in reset_core after stale_after_reset, since
the sign-off allows twelve runs. It has six rounds, each starting right after a core reset so that the
first request takes entry 0 at generation 0. In each round the server holds the answer to a load or store,
sends frame A (a new session) and frame B (the session in use), and rst_core_n is held low for 3 clk_core
cycles while they are on their way; both arrive right after the release. B's reply must carry the
restarted flag. The frame with restart acknowledge follows 1 to 2 us after the restarted reply.

* Loads and stores, the old answer in the restart (rounds 0, 1, 4, 5): the link controller snoops the line
  and the other agent writes it, then the load is made again (a store is made again without the snoop),
  and made once more if it is refused while the slice is not active. The old answer is sent once the new
  request has been refused or its frame has left, 20 to 150 ns later. The new load must return the other
  agent's line, the new store must not be answered before the server executes its write, and the reply to
  the frame with the bit must show a stale count of 1.
* Loads and stores, the old request executed late (rounds 2, 3): the server executes the request from
  before the reset only after its frame with the bit, so the old answer arrives under the old session while
  the new request, at the same entry and generation, waits. The new request must stay unanswered for 300
  ns after it, and the stale count must be 1.

Runs of the bench with the eco/1.6 test patches (900 MHz clocks, seed 1):

.. list-table::
   :header-rows: 1

   * - RTL
     - reset_core
     - core unit test
   * - 1.5 (eco/1.6 bench and test patches without the RTL patch)
     - 41 fails, among them ``FAIL session return: reply flags 2 to the frame back to session 7084 without
       acknowledge, expected 1`` and ``FAIL session return: the load made after the restart returned beat 0
       ce944e92..., not the line the other agent wrote``; the stores fail with ``answered with success
       before any good write done frame reached the slice``
     - ``MISS at cycle 182: new session without restart acknowledge: reply frames 2, flags 2, active 1;
       expected 2 replies with flags 1``
   * - 1.6, 900 MHz grade's copy
     - pass (1.43 s); all twelve runs pass in 11.1 s
     - pass
   * - 1.6, 1.0 GHz grade's copy
     - pass (1.39 s); all twelve runs pass in 10.9 s
     - pass

On the 1.5 RTL the other runs' bring-ups also fail their reply flags, since the bench now expects the
restart to hold until the frame with the bit; the eleven other runs pass there apart from those lines.
Seeds 1 to 7 of reset_core pass on the 1.6 RTL and fail on the 1.5 RTL, each with 41 fail lines, of which
8 are the data and store checks of the new test. The core unit test now brings the slice up with three frames: a first session, a second
session without the bit (the reply must still say restarted and not active) and the session with the bit.
The unit tests and lint of both copies pass (``make grade-900mhz-edge-tests``, ``make
grade-1ghz-edge-tests``).

Weaknesses of the test: the old answer in rounds 0, 1, 4 and 5 is released by an event (the new request's
refusal or frame) rather than at a fixed time; on the 1.5 RTL the stale count is 1 as well, because the
old answer fills the entry and the new answer is counted stale, so the data and store checks are the ones
that fail there; the store rounds have no snoop or write by the other agent; the lost-frame path of the
configuration task, which now changes the session of a frame with the bit, was not reached in any run; only
48 miss entries were run. The message model's server learns of a core reset at once, so the model does not
reach this case (protocol model checks, Message model).

Layouts
-------

Each grade was laid out from synthesis in its copy (``make grade-900mhz-layout THREADS=8`` in 13 minutes,
then ``make grade-1ghz-layout THREADS=8``). The 900 MHz grade was laid out again from the floorplan once
its shift constraints' comment changed (below) and gave the same final DEF (sha256 c283eeb2...). Cells at
synthesis are the sign-off's count.

.. list-table::
   :header-rows: 1

   * - figure (flow, final)
     - 900 MHz 1.5
     - 900 MHz 1.6
     - 1.0 GHz 1.5
     - 1.0 GHz 1.6
   * - cells at synthesis
     - 35,309
     - 35,425
     - 35,418
     - 35,328
   * - setup WNS func SS
     - +77.4 ps
     - +67.3 ps
     - +99.2 ps
     - +63.4 ps
   * - hold WNS func SS, TT, FF
     - +16.9, +17.3, +8.8 ps
     - +9.8, +10.6, +10.3 ps
     - +19.0, +16.3, +12.8 ps
     - +25.4, +20.8, +14.8 ps
   * - hold cells
     - 3,937 (4.48%)
     - 3,644 (4.28%)
     - 3,259 (3.74%)
     - 3,479 (3.91%)
   * - clk_core latest sink at SS
     - 302.7 ps
     - 310.8 ps
     - 303.6 ps
     - 262.0 ps
   * - router violations, gcell edges over capacity at the last global route
     - 0, 8
     - 0, 8
     - 0, 7
     - 0, 12

The 1.0 GHz layout's closing stage resized or added 469 cells for 12 pins over a slew, capacitance or
fanout limit and routed 74 nets again; the 900 MHz layout needed none. Every gcell edge over capacity is
one track over, and detailed routing ends with 0 violations on both. The congestion maps of the last global
route (``make congestion-map`` in each copy) are runs/release_1_6_900mhz_congestion.png and
runs/release_1_6_1ghz_congestion.png. On the 900 MHz grade five of the eight edges lie in one column of the
standard-cell band above the data array (x 142 um, y 109 to 118 um) and three in the channels between the
data array's macros near the south edge (y 3 to 15 um); on the 1.0 GHz grade five lie in those channels
(y 16 to 19 um) and seven in the band (y 111 to 144 um).

900 MHz sign-off
----------------

The first ``make signoff-900mhz SIGNOFF_FLAGS=--record`` failed two items. The sign-off's rebuilt check
found the committed views still those of 1.5 (``fail views/marostica_fmc_ss.lib: 1 entries differ``), since
they had not yet been copied from the new layout, and the exception report, one of the own checks, failed
in mode shift:

::

    exception_report  marostica_fmc.shift.sdc:64 (set_max_delay) covers 2 endpoints that its comment does
      not name: _62119_/C1 (1), _62436_/C1 (1)

The functional inputs reach C1 of two OA332 gates of this netlist whose C2 is held at 1 by scan_mode in
mode shift, so C1 has no effect and the timer ends the paths there (``Endpoint: _62119_/C1 (internal path
endpoint)``). grade/900mhz now names both pins in the shift constraints' comment and in the exception
report's entries, as 1.3 named its _61884_/Y; the report passed on the same layout with them, and the 1.0
GHz grade's netlist has no such endpoint. The views were then copied (``make grade-900mhz-views-commit``)
and the layout run again from the floorplan.

The second ``make signoff-900mhz SIGNOFF_FLAGS=--record`` (sign-off, own checks and view checks), 33
minutes for the sign-off:

::

    PASS  lock, rebuilt, size, structure, placement, grid, crossings, design, parasitics, electrical,
          slack, corners, lvs, rtl, equiv, coverage, macros, bench, routing, gatesim, power, drc, clocks,
          sdc, constrained, exceptions, ir, mutants, goals
    N/A   frozen, antenna, levels, faults, record (20 figures written)
    SIGNOFF PASS marostica_fmc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks passed
    view checks passed

Figures, the same in both runs: setup +77.7 ps (1.5: +96.7 ps), hold +8.0 ps (SS), 35,425 cells at
synthesis, 9,976 registers, 44,709 placed cells (RVT 95.7%, LVT 4.3%), hit interval 4443 ps, 2919 MB/s
(0.950 round trips a us an entry), power 127.3 mW at TT of which 115.3 mW macros, drop 1.61%, 0 DRC
violations in 94 windows (40,895 stock-rule markers), coverage 100% of lines and branches, mutants 29 of
30 and 19 of 20 (survivors 21 and control 110, as in 1.5). Own checks: hold PASS at SS, TT and FF in both
modes (worst +8.5 ps at FF in shift, +9.8 ps in func at SS; macro pins +11.4 ps), clock report PASS
(clk_core skew 31.4 ps, latest sink 334.4 ps derated at SS), cell report PASS (SLVT 0%), scan shift PASS
(8 chains of 1,241 to 1,247 flops), X check PASS, exception report PASS (41,530 endpoints), reset domains
PASS. View checks: check_lef, check_liberty and check_views_sdc pass at each corner, and the abstract
equals the committed one (707 pins, 752 shapes, 823 obstruction rectangles).

1.0 GHz sign-off
----------------

``make signoff-1ghz SIGNOFF_FLAGS=--record`` (sign-off, own checks and view checks) on the layout above,
32 minutes:

::

    PASS  lock, rebuilt, placement, size, structure, grid, crossings, design, parasitics, electrical,
          slack, corners, equiv, lvs, exceptions, clocks, constrained, sdc, coverage, bench, routing,
          rtl, gatesim, power, macros, drc, ir, mutants, goals
    N/A   frozen, antenna, levels, faults, record (19 figures written)
    SIGNOFF PASS marostica_fmc_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks passed
    view checks passed

Figures: setup +72.7 ps at 1000 ps (1.5: +104.9 ps), hold +13.6 ps, 35,328 cells at synthesis, 9,976
registers, 43,997 placed cells (RVT 95.3%, LVT 2.5%, SLVT 2.2%), hit interval 4004 ps (bench at 1001 ps),
2928 MB/s (0.953), power 134.4 mW of which 121.4 mW macros, drop 1.73%, 0 DRC violations in 94 windows
(44,042 stock-rule markers), coverage 100% of lines and branches, mutants 29 of 30 and 19 of 20 (survivors
21, the parser's slot_free[27], and control 110, the miss table's count_q clear, as in 1.5). Own checks:
hold PASS (worst +14.3 ps at FF in shift, +18.7 ps in func; macro pins +14.8 ps), clock report PASS
(clk_core skew 31.6 ps, latest sink 281.3 ps derated at SS), cell report PASS (SLVT 2.2%), scan shift PASS
(8 chains of 1,241 to 1,247 flops), X check PASS, exception report PASS (41,526 endpoints), reset domains
PASS. View checks: check_lef, check_liberty and check_views_sdc pass at each corner, and the abstract equals
the committed one.

The release run
---------------

A fresh clone of ef70f33 beside the project's folder, with no build folder, ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` under ``env -i`` with only PATH, an empty HOME, FLOW_HOME and PDK_ROOT
set, from 06:07:44 to 07:55:16 on 2026-12-26 (1 hour 47 minutes 32 seconds, exit status 0). For each grade
it synthesized and laid out the copy, wrote the views, ran the whole sign-off, the own checks and the view
checks. CI ran on a second clone of the same commit beside it (.ci/run, empty HOME) and passed in 26
minutes 32 seconds; the two shared the machine's cores, which is also why the release run took longer
than 1.5's.

::

    SIGNOFF PASS marostica_fmc: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks passed
    view checks passed
    SIGNOFF PASS marostica_fmc_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks passed
    view checks passed

Every other check passed in both, with record 22 of 22 at 900 MHz and 21 of 21 on the 1.0 GHz grade; the
figures equal those of the whole runs above (the same survivors, 21 and control 110), and both final DEFs
equal the project's (sha256 c283eeb2... and 88d83d77...).

Not run: the DRC windows beyond the sign-off's own draw, and the flow of the 900 MHz grade in CI (it runs
in ``make signoff``).
