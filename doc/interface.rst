Interface
=========

Jabbah-LOC is seen from outside through five credit links on ``core_clk``, a register ring on ``ring_clk`` and its test
pins. The top (``jloc_top``) has every wide port on its south edge and the ring, clocks and test pins on its west edge. The
walker (``jloc_walker``) is a hardened partition placed four times inside the top, and its ports are specified here as well
because the walker is signed off on its own.

Every top input and output except clocks, resets, scan and test pins is registered next to its pin. Every walker output comes
from a register, and every walker input reaches logic only through a register at the walker edge.


Transfers and credits
---------------------

All links follow one rule. A sender may assert ``valid`` in a cycle only while it holds a credit. Each cycle with ``valid``
high moves one item and uses one credit. Each cycle in which the receiver holds ``credit`` high returns one credit, and
credits may come back in consecutive cycles. Responses on the memory channels need no credit and are never refused.

A receiver returns its initial credits one per cycle, starting 16 core cycles after its own reset release. The credits on
each link are listed below. No receiver ever has more credits outstanding than the count given.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - credit
     - from
     - to
     - count and condition
   * - ``ivl_credit``
     - top
     - interval sender
     - 64, returned only while the engine is in RUN
   * - ``walk_credit``
     - walker
     - dispatcher
     - 4, returned only while ``walk_enable`` is high, after the tag sweep and after the quiet window
   * - ``smp_credit``
     - top
     - walker
     - 8 for each walker
   * - ``mem_w<k>_req_credit``
     - fabric
     - walker k
     - at most 32
   * - ``mem_s_req_credit``
     - fabric
     - top
     - at most 64
   * - ``pos_credit``
     - position sink
     - top
     - at most 64

The top returns an interval credit for every queue entry the dispatcher frees. Credits that come due while the engine is in
OFF or DRAIN are held, and are returned one per cycle once the engine is in RUN again. After a core reset all 64 are due.


Top ports
---------

All ports are on ``core_clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 9 52

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - west
     - 800 MHz core clock
   * - ``ring_clk``
     - in
     - 1
     - west
     - 100 MHz ring clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, low active, asserted asynchronously, released through a two-flop synchronizer
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, as ``core_rst_n`` on ``ring_clk``
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - ring frame present, ``ring_clk``
   * - ``ring_in_data``
     - in
     - 48
     - west
     - ring frame, ``ring_clk``
   * - ``ring_out_valid``
     - out
     - 1
     - west
     - ring frame present, ``ring_clk``
   * - ``ring_out_data``
     - out
     - 48
     - west
     - ring frame, ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - scan shift enable, test mode (clock gates open, SRAM enables low)
   * - ``scan_in``
     - in
     - 80
     - west
     - chains 0 to 15 the top's own, chains 16 + 16k to 31 + 16k walker k's
   * - ``scan_out``
     - out
     - 80
     - west
     - numbered as ``scan_in``
   * - ``mbist_en``
     - in
     - 1
     - west
     - run the memory self-test, held high from reset
   * - ``mbist_done``
     - out
     - 1
     - west
     - every macro of both levels tested, registered
   * - ``mbist_fail``
     - out
     - 1
     - west
     - some macro failed, registered
   * - ``ivl_valid``
     - in
     - 1
     - south
     - interval present
   * - ``ivl_data``
     - in
     - 64
     - south
     - row [34:0], count [46:35], query tag [62:47], [63] ignored; an interval of count 0 is accepted and counted, and
       gives no row
   * - ``ivl_credit``
     - out
     - 1
     - south
     - one free queue entry
   * - ``mem_w<k>_req_valid``
     - out
     - 1
     - south
     - bucket request of walker k (k = 0 to 3)
   * - ``mem_w<k>_req_addr``
     - out
     - 30
     - south
     - 64-byte line address, ``INDEX_BASE + row[34:6]`` modulo 2\ :sup:`30`
   * - ``mem_w<k>_req_tag``
     - out
     - 6
     - south
     - epoch [5], miss entry [4:0]
   * - ``mem_w<k>_req_credit``
     - in
     - 1
     - south
     - one request credit
   * - ``mem_w<k>_rsp_valid``
     - in
     - 1
     - south
     - bucket response, never refused
   * - ``mem_w<k>_rsp_tag``
     - in
     - 6
     - south
     - echo of the request tag
   * - ``mem_w<k>_rsp_data``
     - in
     - 512
     - south
     - bucket as in the specification's field formats
   * - ``mem_s_req_valid``
     - out
     - 1
     - south
     - sample request
   * - ``mem_s_req_addr``
     - out
     - 33
     - south
     - 8-byte word address, ``SAMPLE_BASE + index`` modulo 2\ :sup:`33`
   * - ``mem_s_req_tag``
     - out
     - 30
     - south
     - epoch [29], sequence [28:21], steps [20:16], query tag [15:0]
   * - ``mem_s_req_credit``
     - in
     - 1
     - south
     - one request credit
   * - ``mem_s_rsp_valid``
     - in
     - 1
     - south
     - sample response, never refused
   * - ``mem_s_rsp_tag``
     - in
     - 30
     - south
     - echo of the request tag
   * - ``mem_s_rsp_data``
     - in
     - 64
     - south
     - sample position in [34:0], rest ignored
   * - ``pos_valid``
     - out
     - 1
     - south
     - position present
   * - ``pos_data``
     - out
     - 64
     - south
     - position [34:0], query tag [50:35], [62:51] zero, error [63]
   * - ``pos_credit``
     - in
     - 1
     - south
     - one position credit

Each pin register adds one cycle. A walker's request therefore leaves the top one cycle after it leaves the walker, and a
response reaches the walker's first fill register one cycle after it reaches the top's pin. Inside the top, each walker's
``smp_*`` outputs pass an edge register in the band before they are written into that walker's sample FIFO, which adds one
cycle to the sample path.


Walker ports
------------

All ports are on ``core_clk`` unless the table says otherwise. The clocks, resets, test pins and ring input are on the west
edge, the ring output is on the east edge, and the buses to the top are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - resets, already synchronized by the top, one more register stage inside the walker
   * - ``epoch``
     - in
     - 1
     - current reset epoch from the top
   * - ``walk_enable``
     - in
     - 1
     - engine running, from a register in the top
   * - ``walk_valid``
     - in
     - 1
     - new walk present
   * - ``walk_row``
     - in
     - 35
     - starting row
   * - ``walk_qtag``
     - in
     - 16
     - query tag
   * - ``walk_seq``
     - in
     - 8
     - sequence number and reorder-buffer slot
   * - ``walk_credit``
     - out
     - 1
     - one free input-buffer slot
   * - ``smp_valid``
     - out
     - 1
     - finished walk, a sample request or an error completion
   * - ``smp_index``
     - out
     - 35
     - sample index, 0 when ``smp_err`` is set
   * - ``smp_steps``
     - out
     - 5
     - steps taken, 0 to 31
   * - ``smp_qtag``
     - out
     - 16
     - query tag
   * - ``smp_seq``
     - out
     - 8
     - sequence number
   * - ``smp_err``
     - out
     - 1
     - 31 steps without a marked row
   * - ``smp_credit``
     - in
     - 1
     - one free slot in the top's FIFO for this walker
   * - ``mem_req_valid``
     - out
     - 1
     - bucket request
   * - ``mem_req_addr``
     - out
     - 30
     - 64-byte line address
   * - ``mem_req_tag``
     - out
     - 6
     - epoch [5], miss entry [4:0]
   * - ``mem_req_credit``
     - in
     - 1
     - one request credit
   * - ``mem_rsp_valid``
     - in
     - 1
     - bucket response
   * - ``mem_rsp_tag``
     - in
     - 6
     - echo of the request tag
   * - ``mem_rsp_data``
     - in
     - 512
     - bucket
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring frame from the previous node, ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring frame to the next node, registered, ``ring_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - chains 0 to 14 on ``core_clk``, chain 15 on ``ring_clk``
   * - ``mbist_en``
     - in
     - 1
     - run the memory self-test
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - this walker's self-test result, registered

The walker's channel carries the same fields as the top's channel k. Its own configuration (``INDEX_BASE``, ``DOLLAR_ROW``)
lives in its ring node and is written by ring frames, so no configuration bus reaches it.


Fabric and link partners
------------------------

The interval sender, the position sink and the memory fabric share ``core_rst_n`` with the engine and must follow these
rules.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule
     - figure
   * - maximum response time of the fabric, from a request at the pin to its response at the pin
     - 1,000 core cycles
   * - largest difference between the release of ``core_rst_n`` at the engine and at any partner
     - 8 core cycles
   * - a partner returns its initial credits one per cycle, starting after its own release by
     - 16 core cycles
   * - the fabric echoes the request tag unchanged with each response
     -
   * - responses may come in any order and in consecutive cycles
     -

Each walker channel's 512 return-data and 6 return-tag pin registers load only while that channel's response window is
open: from the cycle after each request for 1,024 cycles, longer than the fabric's maximum response time. The valid
register loads in every cycle. A response that comes outside the window breaks the rule above. Its valid still reaches
the walker, with the tag of the channel's last response in the window, for which no entry is pending by then, and the
walker drops and counts it (``responses dropped``).

Idle stretches and wake-up
~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the engine the clock stops in every region that has no work, but nothing of this is seen at the ports. Every input
may carry a transfer in any cycle, the first cycle after an idle stretch of any length included, and is taken with the
same latency as in a busy cycle. No partner sends a wake-up request or waits for one. The rule that makes this hold is
that each catch register, the pin register of a valid or credit and the registers that load on it, is clocked in every
cycle, and that a region behind it is clocked from the cycle in which the catch register holds the transfer, or from the
cycle before where the region must act at once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - transfer after an idle stretch
     - what happens at the first clock edges, edge 0 being the one at which the pin register takes it
   * - interval on ``ivl_valid``
     - edge 0 takes it at the pin and opens the queue, edge 1 writes the queue and its pointer, and the row leaves for a
       walker as in a busy engine
   * - fill on ``mem_w<k>_rsp_valid``
     - the response arrives only while walker k's miss entry is pending and its channel window is open. The walker's
       first fill register takes it at the next edge, and the miss unit and caches, behind the walker's open root gate,
       see it as in a busy cycle
   * - sample response on ``mem_s_rsp_valid``
     - edge 0 takes it at the pin and opens the reorder and sample region, edge 1 checks it and writes the reorder buffer,
       or drops and counts it
   * - credit on ``pos_credit``, ``mem_s_req_credit``, ``mem_w<k>_req_credit`` or from a walker
     - counted at the edge after its pin register, on the free-running clock, in every cycle
   * - walk on ``walk_valid`` at a walker
     - the catch register takes it, the next edge writes an input slot behind the input gate, and the root gate opens one
       cycle later, as before
   * - ring read of a counter
     - the snapshot request reaches the core side through its synchronizer and opens the node's region, which copies the
       counters and acknowledges. An idle region's counters are read like a busy one's

The 16-cycle wait covers the 8-cycle skew with room for the synchronizer and the walker's extra stage. A receiver's first
credit reaches its partner at least 16 cycles after the receiver's release, and by then the partner has been out of reset for
at least 8 cycles.


Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A frame enters at ``ring_in``, passes the top's pin register, node 0 (the top),
walkers 0 to 3 and a return register in the band, and leaves at ``ring_out``. Each node holds a frame for one register stage.
Frames may enter in every cycle. Each frame that enters leaves exactly once, in order, after a fixed latency.
The bench's ring runs check that every frame leaves once and in order; they do not measure the latency.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:0]
     - data
   * - [39:32]
     - address
   * - [42:40]
     - node
   * - [43]
     - reset flag, set in a reply to a read of a core counter while that node's core is in reset
   * - [45:44]
     - reserved, 0
   * - [47:46]
     - opcode: 0 read, 1 write, 2 broadcast write, 3 reply

Nodes are addressed by position, so the four identical walkers need no identity. A read or write whose node field is 0
belongs to the node that sees it. A read or write with any other node field is passed on with the field decremented by one.
Walker k is therefore node k + 1 as seen at ``ring_in``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - frame at a node
     - what the node does
   * - read, node 0
     - replaces it by a reply with the register's value, node field 0, the same address
   * - write, node 0
     - performs the write and passes the frame on as a reply with its data unchanged
   * - broadcast write
     - performs the write if it has that address, passes the frame on unchanged
   * - reply, or read or write with another node field
     - passes it on, a read or write with its node field decremented

A read of an unimplemented address or of ``SNAPSHOT`` replies 0. A write to an unimplemented or read-only address has no
effect and is still acknowledged. Bits that hold no field read 0, and writes to them are ignored. A read or write with a node field above 4 leaves ``ring_out`` as a read or write with its node field reduced by
five. A frame's effect happens as it passes the node, so a read that follows a write of the same register in the next frame
returns the new value. A broadcast reaches every node, the top included, so a broadcast to ``CONTROL`` or ``SNAPSHOT`` acts
on every node that has it.

Top node (node 0)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - address
     - register
     - access
     - bits
   * - 0x00
     - ``CONTROL``
     - rw
     - bit 0 engine enable
   * - 0x01
     - ``STATUS``
     - ro
     - bit 0 core in reset, bit 1 engine running, bit 2 draining, bit 3 ``mbist_done``, bit 4 ``mbist_fail``, bit 5 snapshot ready
   * - 0x02
     - ``TEXT_LENGTH_LO``
     - rw
     - text length [31:0]
   * - 0x03
     - ``TEXT_LENGTH_HI``
     - rw
     - text length [34:32] in bits [2:0]
   * - 0x04
     - ``SAMPLE_BASE_LO``
     - rw
     - sample base [31:0], 8-byte words
   * - 0x05
     - ``SAMPLE_BASE_HI``
     - rw
     - sample base [32] in bit 0
   * - 0x0F
     - ``SNAPSHOT``
     - wo
     - any write takes a snapshot of this node's counters
   * - 0x10
     - counter
     - ro
     - intervals accepted
   * - 0x11
     - counter
     - ro
     - rows dispatched
   * - 0x12
     - counter
     - ro
     - positions out
   * - 0x13
     - counter
     - ro
     - error positions
   * - 0x14
     - counter
     - ro
     - sample responses dropped

Walker nodes (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - address
     - register
     - access
     - bits
   * - 0x01
     - ``STATUS``
     - ro
     - bit 0 core in reset, bit 1 ``walk_enable`` seen, bit 2 sweeping, bit 3 ``mbist_done``, bit 4 ``mbist_fail``, bit 5
       snapshot ready
   * - 0x08
     - ``INDEX_BASE``
     - rw
     - line address of bucket 0 in [29:0]
   * - 0x09
     - ``DOLLAR_ROW_LO``
     - rw
     - row of ``$`` [31:0]
   * - 0x0A
     - ``DOLLAR_ROW_HI``
     - rw
     - row of ``$`` [34:32] in bits [2:0]
   * - 0x0B
     - ``MISS_LIMIT``
     - rw
     - most miss entries live at once in [4:0], 0 or 24 and above for all 24 (release 1.1 and later)
   * - 0x0F
     - ``SNAPSHOT``
     - wo
     - any write takes a snapshot of this node's counters
   * - 0x10
     - counter
     - ro
     - walks started
   * - 0x11
     - counter
     - ro
     - LF steps
   * - 0x12
     - counter
     - ro
     - cache hits
   * - 0x13
     - counter
     - ro
     - misses, each W3 lookup that misses the tag, retries included
   * - 0x14
     - counter
     - ro
     - merges, misses parked on a pending entry that they did not allocate
   * - 0x15
     - counter
     - ro
     - fills
   * - 0x16
     - counter
     - ro
     - responses dropped
   * - 0x17
     - counter
     - ro
     - error walks
   * - 0x18
     - counter
     - ro
     - walks finished

Every rw register is 0 after a ring reset. The configuration registers are usually written by broadcast, so all four walkers
get the same ``INDEX_BASE`` and ``DOLLAR_ROW``.

``MISS_LIMIT`` exists from release 1.1 on. It bounds a walker's memory traffic when an HBM stack is shared or during
bring-up, and is written to each walker by a node-addressed write where the walkers need different limits. A value from 1
to 23 is the most miss entries that may be live at once, counting pending and filled entries. A value of 0, or of 24 to 31,
leaves all 24 entries usable, as in release 1.0. Release 1.0 replies 0 to a read of 0x0B and ignores a write to it, which
reads as no limit. Only bits [4:0] are stored, so a write of 0x21 sets a limit of 1 and a write of 0x20 sets none.

Because a walker's requests outstanding on ``mem_w<k>_req`` never exceed its pending entries, requests sent minus responses
received on that channel never exceed its limit (24 for a limit of 0 or of 24 to 31). The count restarts at 0 when the quiet
window after a core reset release ends. Responses that arrive in the window are not counted, and no request leaves in it.

Counter 0x11 counts LF steps only. The last pass of a walk, which reads its bucket and gives the sample index or the
error, is counted in 0x18 instead. The throughput figure of the full-load run, steps per 1,000 cycles, is the sum of
0x11 and 0x18 over the four walkers, so it counts every pass through the pipeline that reads an index bucket, as the
sign-off goal does (*Design review*, DR-28), except the repeats of a finished walk that waits for a sample credit, which
count in 0x12 alone. The bench reports 0x11 alone beside it.

Counters are 32 bits wide and wrap. A read returns the value of the last snapshot. A write to ``SNAPSHOT`` toggles a request
flop in the ring domain, the core copies every counter of that node into its snapshot registers and toggles an acknowledge,
and ``STATUS`` bit 5 reads 1 once the acknowledge has come back. It reads 0 while a snapshot is pending. Snapshot registers
are static while bit 5 is 1, so software writes ``SNAPSHOT``, waits for bit 5 and then reads the counters.

Configuration
~~~~~~~~~~~~~

``TEXT_LENGTH``, ``SAMPLE_BASE``, ``INDEX_BASE``, ``DOLLAR_ROW`` and ``MISS_LIMIT`` are written only while ``CONTROL`` bit 0 is 0. They take
effect at the next change from OFF to RUN, when the top and each walker copy them into shadow registers. A write has reached
its node once its reply, or for a broadcast the frame itself, has left ``ring_out``, and software sets ``CONTROL`` bit 0 only
after that, because a walker node sees a frame several ring cycles after the top node does. Walks in flight
always finish with the values they started with. A configuration register that changes while ``CONTROL`` bit 0 is 1 may be
copied in the middle of its change, so the result of such a write is not defined.

``TEXT_LENGTH`` is the number of text characters without the ``$``. For example, a text of 1,000 characters has 1,001
rows with its ``$`` and takes ``TEXT_LENGTH`` = 1,000. Row 0, the suffix that holds only the ``$``, starts at text position
``TEXT_LENGTH``, so its walk gives a sample plus steps equal to ``TEXT_LENGTH`` and leaves as position 0 through the modulo
subtract.

To start the engine, software writes the configuration by broadcast, sets ``CONTROL`` bit 0 and sends intervals as interval
credits arrive. To stop it, software clears ``CONTROL`` bit 0 and waits until ``STATUS`` bits 1 and 2 of node 0 both read 0.


Engine enable and drain
-----------------------

The engine state, its changes and the drain condition are specified in the specification's section on engine states. Seen at
the ports:

- Intervals that arrive while the engine is in OFF or DRAIN, with credits the sender still holds, are queued and expanded
  after the next change to RUN, with the configuration in force then.
- A rise of ``CONTROL`` bit 0 during DRAIN does not shorten the drain. OFF lasts at least one cycle, then RUN begins with a new
  copy of the configuration, a tag sweep in every walker and new walk credits.
- ``walk_enable`` is low in OFF and high in RUN and DRAIN. While it is low the walker returns no walk credit and the dispatcher
  holds its walk-credit counters at 0, so a walk credit that arrives while it is low is discarded.
- An interval written into the queue in the cycle in which the synchronized enable falls counts as written after the drain
  mark. It stays queued until the next RUN.


Resets
------

Both resets are asserted asynchronously and released through two-flop synchronizers in the top. While a domain is in reset,
its ports take nothing: no credits are returned, every request and valid output is low, and ring frames are dropped.
The core logic resets synchronously, so every valid and credit output of the core domain, at the top and at a walker's own
port, is low from the second core edge after ``core_rst_n`` falls, and a transfer in the cycles before that edge is lost
by both sides, since the partners share the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - both (power-up)
     - every register of both domains to its reset value, configuration to 0, engine OFF, epoch cleared (its value after the release is given under Epoch)
   * - core alone
     - clears every walk, queue entry, credit counter and counter of the core domain, engine to OFF, epoch toggled at the
       release, and the snapshot registers at the first core edge after the release, so that they hold the last snapshot
       until the ring sees the reset and the snapshot handshake stays as it was, then the quiet window and the credit restart. Rows in flight are lost and produce no position,
       and the first row after the release gets sequence number 0.
       The ring registers keep their values, so if ``CONTROL`` bit 0 is still 1 the engine goes to RUN again after the release
   * - ring alone
     - configuration to 0, ``CONTROL`` bit 0 cleared, so the engine drains and goes to OFF with the old shadow values. Frames
       in the ring are lost without a reply. The epoch and the core counters keep their values

After a ring reset alone the snapshot registers may not match the last snapshot, so software writes ``SNAPSHOT`` before it
reads counters again.

Epoch
~~~~~

The reset epoch is one bit in the top's core domain, given to each walker on ``epoch`` and sent in bit 5 of every walker
request tag and bit 29 of every sample request tag. The top keeps a core-clock copy of the ring reset through a synchronizer.
The epoch is cleared in every core cycle in which both the core reset and that copy are asserted. A core reset alone is one
that begins while the copy is released, and the epoch toggles in the cycle in which such a reset is released, unless the
copy was asserted at some time in between, which clears the epoch and leaves it at 0. A core reset that begins while the
copy is asserted, as at power-up, leaves the epoch at 0 at its release, whichever reset is released first, so after every
power-up the epoch is 0. A ring reset alone leaves it.

A response whose tag epoch is not the current epoch is dropped and counted.

Quiet window
~~~~~~~~~~~~

After each core reset release, every walker and the top's sample unit send no memory request for 1,024 core cycles, and drop
and count every response that arrives in that window. The fabric's maximum response time is 1,000 cycles, so every response
to a request issued before the reset arrives inside the window. The one-bit epoch alone would not do, because after two core
resets it returns to its old value. A walker returns its walk credits only after both its tag sweep and the quiet window have
ended.

Ports in and just after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - port
     - while its domain is in reset
     - first cycles after the release
   * - ``ivl_valid``
     - ignored, ``ivl_credit`` low
     - ignored until the sender holds a credit, the first of which comes 16 cycles after the top's release and only in RUN
   * - ``pos_valid``, ``pos_credit``
     - ``pos_valid`` low, ``pos_credit`` ignored
     - the reorder buffer is empty, so no position leaves until a new row has been walked
   * - ``mem_w<k>_req_*``, ``mem_s_req_*``
     - ``req_valid`` low, ``req_credit`` ignored
     - no request for 1,024 cycles, credits counted from the partner's release
   * - ``mem_w<k>_rsp_*``, ``mem_s_rsp_*``
     - ignored and not counted
     - dropped and counted for 1,024 cycles
   * - ``walk_*`` (walker)
     - ``walk_valid`` ignored, ``walk_credit`` low
     - no credit until ``walk_enable`` is high, the sweep has ended and the quiet window has passed
   * - ``smp_*`` (walker)
     - ``smp_valid`` low, ``smp_credit`` ignored
     - the top returns 8 credits starting 16 cycles after its release
   * - ``ring_in_*``, ``ring_out_*``
     - frames dropped, ``ring_out_valid`` low
     - frames in the first 3 ring cycles after ``ring_rst_n`` rises may be dropped without effect, frames from the fourth on
       are taken. A frame in the first ring cycle after the top's synchronized ring reset releases is always dropped.
       The next frame, the first that node 0 takes, reads ``STATUS`` bits [4:0] as 0 and gets no reset flag on a counter
       read, whatever the state of the core. It falls in the third or fourth ring cycle after ``ring_rst_n`` rises
   * - every walker input
     - ignored
     - ignored in the first cycle after the walker's own reset stage releases, ring frames included, on the clock of that
       reset

A ring master sends its first frame in the fifth ring cycle after ``ring_rst_n`` rises. The three cycles cover the two-flop
synchronizer and the asynchronous release, which can land on either side of a clock edge, and the fourth covers node 0's
first taken frame. The walker's extra reset stage makes its node leave reset one ring cycle after the top's, which is
earlier than any frame the top takes can reach it.


Where requests meet
-------------------

The following cases have a fixed outcome, or a stated freedom, that verification checks. A cycle named W0 to W5 is the cycle
in which the walk is in that stage. The fill cycle is the cycle in which the walker's second fill register writes the SRAMs.

Miss entries and fills
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - misses to one bucket in consecutive cycles
     - the first allocates an entry and sends one request, the second finds that entry pending in the next cycle and parks on it
       (counted as a merge). One fill wakes both
   * - misses to one line index, different buckets, in consecutive cycles
     - the first allocates, the second parks on the pending entry (counted as a merge). The fill brings the first bucket and
       wakes both. The second replays, misses, meets the filled entry and goes back to ready, and it allocates its own entry
       once every walk parked before the fill has replayed and the entry is free. Two requests leave, one after the other
   * - miss on a line whose entry is filled
     - back to ready, no park, not counted toward the pin
   * - miss on a line with no live entry while every entry is live
     - back to ready, tried again later
   * - miss on a line with no live entry while the live entries number ``MISS_LIMIT`` (1 to 23, release 1.1)
     - back to ready, tried again later, exactly as when every entry is live. A miss that parks on a pending entry of its
       line is not limited
   * - a miss in the cycle in which an entry is freed, with the live entries at ``MISS_LIMIT`` (release 1.1)
     - the miss sees the count before the free, goes back to ready and may allocate on its next try. The limit is compared
       with a registered count, so a free is seen one cycle later
   * - a fill and a tag or data read of its line in one cycle
     - cannot happen. W0 is empty in the cycle before the fill cycle, so W1 is empty in the fill cycle. A read in a later cycle
       sees the new line, a read in an earlier cycle the old one
   * - a fill in the W3 cycle of a miss to its entry
     - W3 sees the entry pending and decides to park, W5 finds it filled and sends the walk back to ready. The walk replays and
       hits if it wanted that bucket
   * - a fill in the W5 cycle of a walk parking on its entry, or between its W3 and W5
     - the walk goes back to ready instead of parking
   * - a walk whose tag read came one cycle before the fill cycle
     - it misses on the old tag. In W3 it either parks on the entry and is sent back to ready by the W5 check, or meets the
       filled entry and goes back to ready, or, where the fill has already freed the entry, allocates an entry again and
       requests the bucket once more. Each of the three is allowed
   * - fills in consecutive cycles
     - both are taken, W0 is empty in each cycle in which the first fill register is full
   * - a fill and a new walk waiting for W0
     - the fill wins, the new walk waits in the input buffer
   * - a new walk and a ready walk in one cycle
     - the new walk enters W0
   * - a new walk and a W5 writeback on the context write port
     - never meet. W5 is the only writer of the context table, a new walk writes its entry only in its own W5, and one walk
       at most is in W5 per cycle
   * - a tag sweep line and a fill in one cycle
     - the fill writes the tag SRAM and the sweep waits a cycle
   * - a response for the entry whose fill the second fill register holds
     - dropped and counted in walker counter 0x16, because that entry stays pending until the second register has acted
   * - a context read and write of one slot in one cycle
     - cannot happen, because a walk is in the pipeline at most once
   * - a response for an entry that is not pending, with an old epoch, or in the quiet window
     - dropped, counted in walker counter 0x16
   * - two allocated entries waiting for one request credit
     - the order in which their requests leave is free

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - sample requests from two walkers in one cycle
     - both are taken, each into its own walker's FIFO under that walker's credit. They leave on the sample channel one per
       cycle in round-robin order over the FIFO heads, and which of the two leaves first is free
   * - a sample response and an error completion for one reorder-buffer bank in one cycle
     - the response is written, the error completion stays at the head of its FIFO and is written in a later cycle. Its FIFO
       slot, and so its walker's credit, is held until then
   * - a sample response and an error completion for different banks in one cycle
     - the error completion may be written in the same cycle
   * - error completions at several FIFO heads in one cycle
     - written at most one per bank per cycle, taken from the FIFO heads in round-robin order
   * - a reorder-buffer write and the drain's read of one bank
     - served by the bank's separate ports. The drain reads a slot only once it is valid and a write goes only to a slot that
       is not, so they never meet on one slot
   * - a row whose sequence number's slot has not drained
     - the dispatcher waits
   * - an interval written into the queue and a pop in one cycle
     - an interval can be popped at the earliest in the cycle after it is written
   * - a sample response with an old epoch, or in the quiet window
     - dropped, counted in top counter 0x14

Whatever order is free inside the top, positions leave on ``pos_data`` strictly in sequence order, which is the order of the
rows in their intervals and of the intervals on the link.

Ring
~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a read of a core counter while that node's core is in reset
     - reply with data 0 and the reset flag (bit 43) set. ``STATUS`` bit 0 reads 1. A read in the first ring cycles after
       the reset is asserted may still return the old snapshot value without the flag (see the last row), so every reply
       is either that value without the flag or 0 with it. The first frame that node 0 takes after a ring reset
       release is the exception given in section Ports in and just after reset
   * - a read of ``STATUS`` or a configuration register while the core is in reset
     - normal reply, reset flag clear
   * - a write to ``SNAPSHOT`` while the core is in reset
     - acknowledged. Whether a snapshot is taken when the core leaves reset is free, so software waits until ``STATUS`` bit 0
       reads 0 and writes ``SNAPSHOT`` again before it reads counters
   * - a write and a read of one register in consecutive frames
     - the read returns the written value
   * - a configuration write while ``CONTROL`` bit 0 is 1
     - not defined, see the configuration rules
   * - a read of a counter shortly after a core reset ends
     - the reset flag follows the synchronized reset state, so it may still be set for up to 3 ring cycles after the core's
       release, and it is set up to 3 ring cycles late at the start of a core reset


Test pins
---------

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 10 ns and each chain shifts on its own clock. No
chain holds more than 500 flops. Each walker has 16 chains, 15 on ``core_clk`` and one on ``ring_clk``, and the top has 16
chains of its own, so the top carries 80 ``scan_in`` and 80 ``scan_out`` pins. The walkers' root gates, the register
files' gates and every gate that synthesis infers take ``test_mode`` on their test enable, and the top's region gates,
its request, sample-catch and sample-slot gates and each walker's input gate take ``scan_en``. Every gate is therefore
open while the chains shift. In a capture cycle (``scan_en`` = 0, ``test_mode`` = 1) the gates on ``scan_en`` follow their
enables, which come from registers on the chains, and the registers behind them load only when that enable is set.

For ``bist`` mode ``mbist_en`` is raised before the resets are released and held. Every wrapper then runs March C- at speed
on its macro. ``mbist_done`` rises when every macro of both levels has been tested, and ``mbist_fail`` is high if any failed.
Both are registered and stay as they are until the next reset. In ``bist`` mode the function ports are not used, so partners
keep their valid inputs low.
