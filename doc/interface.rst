Marostica-FMC interface
=======================

Marostica-FMC is one far-memory line cache slice. It takes loads, write-through stores and snoops from
the coherent link controller on its west edge, keeps 32 KB of 64-byte lines in a four-way cache, and
reads the lines that miss from a memory server through the Ethernet MAC on its east edge. This document
gives what is seen at the ports: signals, beat and frame formats, configuration, the outcome wherever
requests meet on one line or resource, and the effect of each reset. The micro-architecture is in the
Marostica-FMC plan.

Ports
-----

Every channel is valid/ready: a beat is transferred on a rising edge of its clock where valid and ready
are both 1. A sender holds valid and the beat until it is taken. Bits without a listed meaning are
reserved, must be driven 0, and are ignored.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     -
     - north
     - core clock, 900 MHz (1111 ps); 1.0 GHz (1000 ps) on the 1.0 GHz grade
   * - rst_core_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - clk_host
     - in
     - 1
     -
     - west
     - link controller clock, 1.0 GHz
   * - rst_host_n
     - in
     - 1
     - async
     - west
     - host port reset, active low
   * - host_req_valid, host_req_ready, host_req_data
     - in, out, in
     - 1, 1, 128
     - clk_host
     - west
     - request beats
   * - host_snp_valid, host_snp_ready, host_snp_data
     - in, out, in
     - 1, 1, 128
     - clk_host
     - west
     - snoop beats
   * - host_rsp_valid, host_rsp_ready
     - out, in
     - 1, 1
     - clk_host
     - west
     - response handshake
   * - host_rsp_data, host_rsp_tag, host_rsp_kind, host_rsp_error, host_rsp_last
     - out
     - 128, 8, 2, 1, 1
     - clk_host
     - west
     - response beat
   * - clk_mac
     - in
     - 1
     -
     - east
     - MAC clock, 805.66 MHz (1241 ps)
   * - rst_mac_n
     - in
     - 1
     - async
     - east
     - MAC reset, active low
   * - mac_tx_tvalid, mac_tx_tready, mac_tx_tdata, mac_tx_tlast
     - out, in, out, out
     - 1, 1, 128, 1
     - clk_mac
     - east
     - frames to the server
   * - mac_rx_tvalid, mac_rx_tready, mac_rx_tdata, mac_rx_tkeep, mac_rx_tlast
     - in, out, in, in, in
     - 1, 1, 128, 16, 1
     - clk_mac
     - east
     - frames from the server
   * - scan_clk, scan_en, scan_mode
     - in
     - 1, 1, 1
     -
     - north
     - test clock (100 MHz), shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan_clk
     - north
     - scan chains

In functional use scan_mode and scan_en are held at 0. With scan_mode at 1 every flip-flop is clocked by
scan_clk, the synchronized resets are held inactive, and scan_en selects shift.

Host requests
-------------

A load is one header beat. A store is a header beat followed by one data beat. Header fields of
host_req_data:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - tag
     - returned with every response beat of this request
   * - 9:8
     - opcode
     - 0 load, 1 store, 2 and 3 reserved
   * - 11:10
     - chunk
     - store: which 16-byte chunk of the line the data beat writes; load: ignored
   * - 31:16
     - mask
     - store: bit i enables byte i of the data beat; load: ignored
   * - 75:32
     - address
     - 44-bit byte address; bits 5:0 are ignored

Address bit 6 chooses the slice and is carried to the server but not looked up, bits 13:7 give the set
and bits 43:14 the tag. A request with a reserved opcode
is one beat long and is answered with one error beat of kind load.

The data beat of a store carries the chunk's 16 bytes, byte i in bits 8i+7:8i.

Snoops
------

A snoop is one beat on host_snp_data: tag in bits 7:0, address in bits 75:32. It invalidates the line in
the slice and is answered with one beat once no later load can return the cached copy. The slice uses
bits 127:120 of a snoop internally.

Responses
---------

.. list-table::
   :header-rows: 1

   * - kind
     - answer to
     - beats
     - data
   * - 0
     - load
     - 4, or 1 with error
     - beat k holds bytes 16k to 16k+15 of the line, byte 16k+i in bits 8i+7:8i
   * - 1
     - store
     - 1, after the server has acknowledged the write
     - 0
   * - 2
     - snoop
     - 1
     - 0

host_rsp_last is 1 on the last beat of a response. host_rsp_error is 1 on a one-beat answer to a load or
store that failed (slice not active, timeout, server error status) and on the answer to a reserved
opcode. The four beats of a line leave the port in four consecutive clk_host cycles while host_rsp_ready
is 1. Responses come in any order and are matched by tag and kind. Request tags and snoop tags are
separate, so a request and a snoop may hold the same tag at once.

Rules for the link controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A request tag or snoop tag is not reused before its response has been taken.
- host_rsp_ready does not wait for a snoop or request to be accepted.
- Loads to a line that the host has snooped are held by the link controller until the other agent's write
  is visible at the server. The slice guarantees only that no line read before the snoop's response is
  kept in its cache.

Meeting on one line or resource
-------------------------------

The request and snoop channels are separate, so the order between a request and a snoop is the order in
which the slice executes them, which is free. Within the request channel requests take effect in order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load after load, one line, both miss (back-to-back included)
     - the second waits on the first one's open entry; both get the line of one read frame; response order
       is free
   * - load after store, one line
     - the load misses, and its read frame follows the store's write frame, so it returns the stored bytes
   * - store after load, one line, load waiting on an open entry
     - the store closes the entry; the load gets the line read before the write; the line is not installed
   * - store after load, one line, load hit
     - the load returns the cached line without the store
   * - snoop and load, one line
     - the load may return the line from before or after the other agent's write; a load that the snoop
       may have overtaken allocates its entry closed, so its line is never installed. That is a load
       offered at the host port at or before the edge that takes the snoop and looked up after the snoop,
       however long it waits at the port or in the request FIFO
   * - snoop against an open entry
     - the entry is closed; its waiters get the line of its read frame; the line is not installed
   * - snoop and fill, one line
     - whichever is executed first, the line is not valid in the slice after the snoop's response
   * - store against an open or closed entry
     - as for the snoop; the store takes its own write entry
   * - fill against a lookup in the same set
     - a lookup issued after the fill sees the installed line; the lookup is never lost
   * - two misses to different lines in consecutive cycles
     - each gets its own entry
   * - two stores to one line
     - their write frames leave in order; their acknowledgements come in any order
   * - load after a store that was answered with an error
     - the load may return the line with or without the store, whose write frame may still reach the
       server

Ethernet frames
---------------

Frames are sequences of 16-byte beats, frame byte 16b+i in tdata bits 8i+7:8i of beat b. Multi-byte fields
are big-endian. The MAC adds preamble and FCS. Every frame is at least four beats long.
mac_tx_tvalid stays 1 from the first beat of a frame to its tlast.

Byte layout common to all kinds:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 5
     - destination MAC address
   * - 6 to 11
     - source MAC address
   * - 12, 13
     - EtherType
   * - 14
     - kind
   * - 15
     - 0
   * - 16, 17
     - session
   * - 18
     - entry index
   * - 19
     - generation (bits 3:0)
   * - 20 to 25
     - line address: the 44-bit byte address with bits 5:0 at 0, in 48 bits
   * - 26
     - chunk (write)
   * - 27
     - 0
   * - 28, 29
     - byte mask (write), bit i for chunk byte i
   * - 30
     - status (responses): 0 success, any other value an error
   * - 31
     - 0

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - direction
     - beats
     - after byte 31
   * - 1
     - read
     - slice to server
     - 4
     - zero
   * - 2
     - write
     - slice to server
     - 4
     - bytes 32 to 47: the chunk's data, then zero
   * - 3
     - read data
     - server to slice
     - 6
     - bytes 32 to 95: the line
   * - 4
     - write done
     - server to slice
     - 4
     - ignored
   * - 5
     - configuration
     - server to slice
     - 4
     - configuration fields
   * - 6
     - configuration reply
     - slice to server
     - 4
     - reply fields

The slice sends request frames from its own MAC address to the server's, with the configured EtherType and
session. The request id is the entry index and generation. The server is expected to execute one
slice's requests in the order received, and to answer each read with a read data frame and each write with
a write done frame that repeat session, entry index, generation and line address.

Receive rules
~~~~~~~~~~~~~

A received frame is parsed only if its destination is the slice's MAC address (a configuration frame is
also taken at the broadcast address), its EtherType is the configured one, and it has at least its kind's
beat count with every byte of those beats present (mac_rx_tkeep all ones). Beats beyond that count are
ignored. A frame longer than 32 beats is dropped at the MAC end and counted like other bad frames.
Frames that fail these rules, or carry a kind other than 3, 4 or 5, are dropped and counted in the bad
frame count.

A read data or write done frame that arrives while no session is set is dropped and counted in the stale
count. Otherwise it must carry the current session and match, in entry index, generation and line address,
an entry that is open or closed and whose response has not yet arrived, and be of the entry's kind (read
data for a read entry, write done for a write entry). A frame that does not is dropped and counted in the
stale count, so answers to requests sent under an earlier session are counted stale, and those entries
end by timeout. A read data frame with a nonzero status answers its waiters with error beats and installs
nothing. An entry is answered once. A response that reaches the parser while its entry's expiry is under
way waits for the expiry's check, and if the expiry answers the entry, the response is counted stale.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reset value
     - configuration frame bytes
   * - slice MAC address
     - 48
     - 02:00:00:00:00:01
     - 32 to 37
   * - server MAC address
     - 48
     - 02:00:00:00:00:02
     - 38 to 43
   * - EtherType
     - 16
     - 0x88B5
     - 44, 45
   * - tick period, in clk_core cycles
     - 16
     - 1024
     - 46, 47
   * - timeout, in ticks
     - 8
     - 255
     - 48
   * - enable
     - 1
     - 0
     - 49 bit 0
   * - session
     - 16
     - none
     - 16, 17

A configuration frame writes all of these at once. A session of 0 is refused: the reply then has status
1 and nothing changes. The slice is active while enable is 1 and a session is set, and once it has left
the restart that follows rst_core_n. In the restart it applies configuration frames as usual but stays not
active until it applies one with byte 49 bit 1 (restart acknowledge) set. Any frame that arrives after the
reset, whatever its session, may have been sent before the server knew of the reset, while answers to
requests from before it are still on their way. A frame with the bit carries a session that the server
has never sent before, and no later frame carries a session from before it (integration notes, Memory
server), so no response to a request sent before the reset matches an entry allocated after it. Outside
the restart the bit has no effect. While the slice is not active, lookups still hit, and every miss and
store is answered at once with an error beat.

The configuration reply carries session, status (byte 30), flags (byte 31: bit 0 restarted, set in every
reply sent in the restart; bit 1 active), the stale count (bytes 32, 33), the bad frame count (bytes
34, 35) and the number of miss entries (byte 36). Both counts saturate at 65535 and are cleared only by
rst_core_n. The reply is sent with the addresses, EtherType and session in effect after its frame was
applied. For a refused frame these are the ones before it, with session 0 if none is set. Reply bytes 18
to 29 and 37 to 63 are 0.

An entry whose response the parser has not taken by the T-th tick after its allocation (T the timeout)
ends with error beats to its waiters (or to its store), so it lasts more than T − 1 and at most T tick
periods. The parser takes a read data frame only once a fill-buffer slot is free, so a response held in
the rx FIFO while the host holds host_rsp_ready low can still time out. A new tick period takes effect at
the end of the tick in progress. A new timeout applies to entries allocated after it. Earlier entries
keep theirs. A tick period of 0 acts as 1 cycle. A timeout of 0 ends each entry, with error beats, as
soon as it is allocated.

Resets
------

Each reset input is asserted asynchronously and released through a two-flop synchronizer of its own
clock. A FIFO end is held while either of the two domains that it joins is in reset, and neither end of a
FIFO restarts until both ends have finished the transfer in progress at a port that stays up and cleared
their pointers. A port refuses transfers while its own domain is in reset. Across a core reset the host
and MAC ports refuse them only from the third edge of their own clock after the fall, as the window below
gives, and what they take before then is dropped by the flush.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rst_host_n
     - The request, snoop and response FIFOs are flushed. Every response in flight inside the slice is
       dropped and every waiter list emptied, so no request accepted before the reset is answered after
       it. Every open read entry is closed, and all tags are invalidated by a 128-cycle sweep before any
       request from the restarted port is executed. Ethernet traffic and the configuration carry on.
   * - rst_mac_n
     - The tx and rx FIFOs are flushed. The framer and parser restart at a frame boundary. Entries whose
       frames were lost end by timeout with error beats.
   * - rst_core_n
     - The whole slice restarts. All five FIFOs are flushed, a 128-cycle sweep invalidates every tag, and
       the configuration returns to its reset values (not active, no session). Requests and snoops
       accepted before the host port refuses them get no response, apart from a response line that the
       port has already started. Requests accepted afterwards wait in their FIFO until the sweep ends.
       The slice is active again only after the restart described under Configuration, so no response
       frame matches an entry before then. Replies and request frames made after the release wait until
       the tx FIFO runs again, however long mac_tx_tready holds the frame that the MAC end finishes.

Each FIFO end takes the reset of its own domain through one flip-flop of its clock, and its window is
counted in edges of that clock. Edge 1 after the fall is the first edge at which the end's synchronized
reset is asserted, which is the first edge after the fall of the input, since the synchronized reset is
asserted at once. A fall close to an edge may be taken at that edge by some registers of the domain and
at the next by others, the end's flip-flop in either group. Edge 1 after the release is the first edge at
which the synchronized reset is seen high.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - write ends
     - read ends
   * - rst_host_n
     - clk_host
     - req, snp
     - rsp
   * - rst_core_n
     - clk_core
     - rsp, tx
     - req, snp, rx
   * - rst_mac_n
     - clk_mac
     - rx
     - tx

.. list-table::
   :header-rows: 1

   * - edges of the end's clock
     - write end
     - read end
   * - 1 after the fall
     - runs: a beat offered is written, and a transfer's last beat publishes the transfer
     - runs: a read asked for is made, whether it starts a transfer or continues one
   * - 2 after the fall
     - takes no beat and enters FLUSH
     - makes no read, drops the transfer in progress and enters FLUSH
   * - 3 after the fall to 1 after the release
     - clears its pointers and Gray count at edge 3 and reports CLEARED
     - clears its pointers and Gray count at edge 3 and reports CLEARED
   * - from 2 after the release
     - flush handshake: WAIT once the far end is CLEARED or WAIT, RUN once it is WAIT or RUN
     - flush handshake: WAIT once the far end is CLEARED or WAIT, RUN once it is WAIT or RUN

The other registers of the domain, a port's among them, take the reset at edge 1. A reset of a port's own
domain therefore clears its ready outputs at edge 1, and a beat that the link controller or the MAC
transfers at edge 1 itself is discarded by the port. The beat offered to a write end at edge 1 is one
that the port or the core already held: a request beat, snoop or rx beat taken at the edge before, or a
response or tx beat already built. It is written, and if it ends its transfer the transfer is published.
The far end may read a transfer published at edge 1 before it sees the flush state, as it may read one
published at any earlier edge, and the flush drops the rest. In releases 1.0 and 1.1 the end stopped at
the fall itself, no write or read was made at edge 1, and such a beat was dropped.

The host and MAC ports sample rst_core_n with two flip-flops of their own clock, so the core reset
reaches a port only at edges of its clock, and the port's ready outputs and responses change with it at
those edges only. The window below is counted in edges of the port's own clock. Edge 1 after the fall is
the first edge at which the port samples rst_core_n low, and edge 1 after the rise the first at which it
samples it high. Since rst_core_n is asynchronous, that is the first edge after the change at the pin
only to within one edge: a change close to an edge may or may not be sampled by it, or may leave the
first flip-flop metastable, which moves the window by one edge.

.. list-table::
   :header-rows: 1

   * - edges of the port's clock
     - host port
     - MAC port
   * - 1 and 2 after the fall
     - takes requests and snoops and starts responses as in normal operation
     - starts tx frames and takes rx frames as in normal operation
   * - 3 after the fall to 2 after the rise
     - takes no request header and no snoop (host_req_ready and host_snp_ready low), except the data
       beat of a store whose header it has taken, which it takes and discards; starts no response, and
       finishes the one already on host_rsp_valid to its last beat
     - starts no tx frame, and finishes the one already on mac_tx_tvalid up to tlast; takes no new rx frame
       (mac_rx_tready low), but takes the rest of a frame begun before edge 3 up to tlast and discards it
   * - from 3 after the rise
     - readies and responses follow the port's FIFO ends again
     - readies and frames follow the port's FIFO ends again

Requests and snoops taken at edges 1 and 2 are written to their FIFOs as usual and dropped by the flush,
so they get no response. Rx frames taken then are dropped by the flush as well. The request, snoop and rx
FIFO write ends take the core reset as their port sees it, in addition to their own domain's reset, so
they flush while the port refuses transfers. After the window the port takes its next transfer once its
end runs again, and a transfer that it takes then is never lost to the flush of that core reset. In release
1.1 these ends flushed only when they saw the core end's flush state, which could come after the port had
reopened.

The minimum length of every reset is two cycles of its own clock. The synchronized reset is asserted as
soon as the input falls and is released two edges after it rises, so every register of the domain sees at
least two edges under reset. A FIFO end's registered reset is set by those edges as well, and a single
edge of it starts the end's state walk, which then completes without it. A core reset of that length
(2222 ps, or 2000 ps on the 1.0 GHz grade) is longer than one cycle of either port clock, so each port samples it low at least once and
refuses transfers for at least one cycle of its own clock. The FIFO flush handshake and the tag sweep run
after release and need no longer pulse. The first access may be offered in the first cycle after a reset
ends. It is accepted once the port's FIFO end is running again. The end that was reset takes its first
handshake step at edge 2 after the release, one edge later than in release 1.1, and the handshake then
takes up to sixteen cycles of the slower of the two clocks. A port therefore accepts again one cycle of
its own clock later than in release 1.1 after a reset of its own domain, and about one clk_core cycle
later after a core reset.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - figure
     - rate
   * - lookups
     - one a clk_core cycle while requests do not stall
   * - hits, sustained
     - one line every four clk_core cycles (4444 ps), bounded by the 128-bit response FIFO written once a
       core cycle
   * - a response line at the host port
     - four consecutive clk_host cycles
   * - misses
     - MISS_ENTRIES lines per server round trip
   * - hit latency, from the clk_host edge that takes a load that hits to the edge that takes its first
       beat on host_rsp, with the slice otherwise idle and host_rsp_ready 1
     - at most 22 ns
   * - requests answered at once with one beat (reserved opcodes, and misses and stores while the slice is
       not active)
     - at least one every two clk_core cycles while host_rsp_ready is 1
