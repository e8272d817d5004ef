Jabbah-LOC specification
========================

Jabbah-LOC turns suffix-array intervals into text positions. The backward-search block sends intervals of matching BWT rows.
For every row of an interval we walk the FM-index backwards with LF steps until we reach a sampled row, fetch that row's
suffix-array sample from HBM and add the number of steps taken. Positions leave in row order. The accelerator carries four
engines, one beside each HBM3 stack.

The engine is built in ASAP7 for 800 MHz as a top level (``jloc_top``) that holds four copies of one hardened walker
partition (``jloc_walker``). The top receives intervals, numbers rows, fetches samples and puts positions back in order.
Each walker keeps up to 128 walks, a 64-line cache of index buckets and its own 512-bit channel to HBM. Ports, formats and
registers as seen from outside are specified in *Interface*, and this document refers to them by name.


Data flow
---------

An interval arrives on the interval link and is written into the interval queue. The dispatcher pops one interval at a
time and expands it into the rows ``row`` to ``row + count - 1``. Each row gets the next sequence number, which is also its
reorder-buffer slot, and goes to the next walker in round-robin order that holds a walk credit. One row leaves the
dispatcher per cycle.

A walker steps one of its walks per cycle. Each step reads the 512-bit bucket that covers the walk's row from the cache.
The rank unit returns either the next row (an LF step) or, at a marked row, the sample index. On a cache miss the walker
requests the bucket from HBM and the walk sleeps until the fill wakes it. A finished walk sends its sample index, step
count, query tag and sequence number to the top's sample unit. The sample unit reads the sample from HBM, adds the step count
modulo the text length and writes the position into its reorder-buffer slot. The reorder buffer drains in sequence order
onto the position link.

As an example, take row 0x1150 with the index base at line 0x100000. Its bucket number is ``row[34:6]`` = 0x45, so it sits
in cache line 5 (``row[11:6]``) with tag 0x1 (``row[34:12]``) at offset 16 (``row[5:0]``). A miss requests line address
0x100045. If the symbol at offset 16 is G, the next row is the bucket's G count plus the number of G symbols at offsets 0 to
15. Row 0x2150 shares line 5 but has tag 0x2, so the two rows compete for one line, which is the case that sets the miss
rules below.

Completion is out of order because walks take 0 to 31 steps and may miss. At most 256 rows are in flight, one per
reorder-buffer slot, and the dispatcher issues a sequence number only when its slot is free.


Field formats
-------------

Rows are 35 bits wide, which covers a text of 32 G rows at one byte of index per row. A bucket covers 64 rows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - bits
   * - row
     - bucket ``[34:6]``, cache line ``[11:6]``, cache tag ``[34:12]``, offset ``[5:0]``
   * - interval (``ivl_data``)
     - row [34:0], count [46:35], query tag [62:47], bit 63 reserved and ignored
   * - context entry
     - row [34:0], steps [39:35], sequence [47:40], query tag [63:48]
   * - bucket, data SRAM 0 (``mem_rsp_data[255:0]``)
     - symbols [127:0] (offset i at [2i+1:2i], A = 0, C = 1, G = 2, T = 3, ``$`` stored as 0), marker bits [191:128]
       (bit 128 + i for offset i), marker rank [231:192], [255:232] zero
   * - bucket, data SRAM 1 (``mem_rsp_data[511:256]``)
     - counts of A, C, G and T in 40-bit fields at [39:0], [79:40], [119:80] and [159:120] of the upper half, each holding
       C[c] plus the occurrences of c before the bucket's first row, ``$`` not counted as A, rest zero
   * - tag entry
     - tag [22:0], valid [23], [27:24] zero (the nearest macro is 28 bits wide)
   * - walker request tag
     - epoch [5], miss entry [4:0]
   * - sample request tag
     - epoch [29], sequence [28:21], steps [20:16], query tag [15:0]
   * - sample word in HBM
     - position [34:0] of a 64-bit word, rest ignored
   * - position (``pos_data``)
     - position [34:0], query tag [50:35], [62:51] zero, error [63]

The marker rank is the number of marked rows before the bucket's first row.

Step arithmetic
~~~~~~~~~~~~~~~

Let o be the walk's offset and c the symbol at o. An LF step gives ``count[c]`` plus the number of offsets below o that hold
c. One correction applies. The ``$`` row is stored as symbol 0 and is always marked (text position 0 is always sampled), so
no walk steps from it, but rows after it in its bucket must not count it as an A. When c is A and the ``$`` row
(``DOLLAR_ROW``) lies in the same bucket at an offset below o, the result is one less.

At a marked row the sample index is the marker rank plus the number of marker bits below o, and the walk ends with that index
and the steps taken so far. A walk starts at step 0 on its own row, so a walk whose own row is marked ends with 0 steps.
Samples are taken at every 32nd text position or closer, so a walk ends within 31 steps. A walk that stands at an unmarked
row after 31 steps would need a 32nd step. It ends instead as an error completion with index 0 and 31 steps, and its
position leaves as ``{1'b1, 12'b0, qtag, 35'b0}``.

The sample unit reads the word at ``SAMPLE_BASE + index`` and forms ``sample + steps``. Because the sample is below
``TEXT_LENGTH`` and ``steps`` is at most 31, one conditional subtraction of ``TEXT_LENGTH`` gives the position.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - unit
     - job
     - storage
   * - pin stage
     - registers every fabric and link pin next to the pin
     - flops
   * - interval queue
     - 64 intervals, returns interval credits
     - ``u_queue``, 64x64 1R1W
   * - dispatcher
     - expands intervals into rows, numbers them, deals them to walkers by walk credit
     - flops
   * - engine control
     - OFF, RUN and DRAIN states, shadow configuration, ``walk_enable``, reset epoch
     - flops
   * - sample unit
     - an edge register and an 8-slot FIFO per walker, round-robin issue on the sample channel, position add and modulo
     - flops
   * - reorder buffer
     - 256 slots in two banks picked by sequence bit 0, valid bit per slot, in-order drain
     - ``u_rob0``, ``u_rob1``, 128x64 1R1W
   * - ring node 0
     - engine configuration, top counters, status
     - flops
   * - MBIST control
     - tests the top's three macros, collects the walkers' results
     - flops

The sample unit keeps no table of outstanding samples. The sample tag carries the sequence number, step count and query tag,
and the fabric echoes it with the response.

Error completions enter the same per-walker FIFO as sample requests, under the same credit. At the FIFO head a sample request
goes to the sample channel and an error completion goes to the reorder-buffer write port. Sample responses take priority at
that port because the fabric's responses are never refused. A FIFO whose head is an error completion waits there until the
port is free.

Engine states
~~~~~~~~~~~~~

The top keeps the engine state in the core domain. The ring's enable bit (``CONTROL`` bit 0) reaches the core through a
two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - change
     - when
     - action
   * - OFF to RUN
     - synchronized enable is 1
     - load the shadow ``TEXT_LENGTH`` and ``SAMPLE_BASE``, raise ``walk_enable``, return interval credits
   * - RUN to DRAIN
     - synchronized enable falls
     - stop returning interval credits, mark the queue's write pointer
   * - DRAIN to OFF
     - every interval before the mark expanded, dispatcher idle, reorder buffer empty
     - lower ``walk_enable``

Intervals queued before the fall are expanded with the old configuration. Intervals written after it stay queued until the
next RUN. A rise of the enable during DRAIN does not shorten the drain, and OFF lasts at least one cycle, so every walker
sees ``walk_enable`` fall and rise again. At each rise a walker loads its shadow ``INDEX_BASE``, ``DOLLAR_ROW`` and, from release 1.1, ``MISS_LIMIT``, sweeps
its 64 tag lines invalid, one per cycle, and then returns its initial walk credits. While ``walk_enable`` is low the
dispatcher's walk-credit counters are held at 0, so no row can reach a walker that still holds the old index.

The drain condition works because the reorder buffer is empty only when every dispatched row has come out, which means every
walk, fill and sample of the old configuration has finished.


Walker partition
----------------

The walker is one pipeline around the context table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - W0
     - the scheduler picks a walk (new walk first, then a walk woken for its replay, then the oldest ready walk, with
       every fourth ready pick in round-robin order), clears its ready bit and reads its context entry
   * - W1
     - the row leaves the context SRAM, and the tag SRAM and both data SRAMs are read at the line index
   * - W2
     - tag compare, symbol select at the offset, match and marker masks
   * - W3
     - the two popcounts, and on a miss the miss-entry lookup and allocate
   * - W4
     - the LF add or the sample-index add, step count
   * - W5
     - context writeback and ready bit, or a sample request and a freed slot, or a park on a miss entry; a finished walk
       with no sample credit goes back to ready and repeats its last pass

A hit therefore takes six cycles from context read to writeback, which is the context table's hazard window. A walk is in the
pipeline at most once, because its ready bit is cleared in W0 and set again only in W5, so no read of a context entry can
meet a write of the same entry.

A new walk from the dispatcher waits in a four-slot input buffer. It enters W0 directly, with its row taken from the buffer
instead of the context SRAM, as soon as a context slot is free, and it takes priority over ready walks. Its W5 writes its
context entry like any other step, so the context SRAM's one write port serves only the walk in W5. A walk credit stands for
an input-buffer slot and is returned when the walk enters W0, so the dispatcher can never send more than the walker can hold.

Positions leave in row order, so the reorder buffer drains only behind its oldest row, and a walker must serve its oldest
walks first. With about 30 live walks in a round-robin pick, each walk gets one pass in about 30 cycles, so the oldest
row's walk of up to 31 steps holds its reorder slot for about 1,000 cycles, the window fills and the walkers run dry. We
therefore hand out free context slots in circular order after the newest walk, so that the slots read on from the newest
one are the walks in arrival order, and the oldest ready walk is the first ready slot after it. The pick is the same
two-level search as a round robin, started from a slot register that is loaded a cycle ahead, so it still begins at
registers. A walk woken by a fill goes ahead of the oldest walk, because its replay frees the entry that older walks may
be retrying for: a strict oldest-first pick let old walks that missed at the miss limit take every W0 cycle while the
replays that would free the entry waited, and it hung. Every fourth ready pick goes round robin over all ready walks and
only those picks move the round-robin pointer, so a walk that stays ready is picked within 128 such turns (512 ready
picks), whether it waits for a sample credit, a miss entry or its replay. The age order is each walker's own and is lost
for a walk that the allocation pointer laps, which costs order only.

Miss handling
~~~~~~~~~~~~~

Misses are tracked in ``MSHR_ENTRIES`` miss entries. The parameter moves the walker's size most. Values from 8 to 24 are
allowed, the default is 24 and the first synthesis may lower it (it kept 24: runs record *Miss entries*). Entry numbers are 5 bits wide
whatever the parameter. Each entry holds a bucket number, a state (free, pending or filled) and a count of parked walks.

The W3 lookup compares the missing line index with every live entry and allocates a free one in the same cycle, so a miss in
the next cycle to the same bucket already sees the new entry and merges. Only one entry may be live for a line index, which
also pins the line against any other fill. A walk that misses in W3 takes exactly one of these paths:

- No live entry for its line and a free entry exists. It allocates the entry, queues the request and parks on the entry.
- No live entry for its line and no free entry. It goes back to ready and tries again later.
- A pending entry for its line, whatever that entry's bucket. It parks on the entry and records the entry number in its slot.
- A filled entry for its line. It goes back to ready and tries again later, and it neither parks nor counts toward the pin.

From release 1.1 the walker's ``MISS_LIMIT`` register bounds the live entries. The miss unit keeps a registered count of
entries that are not free. The count takes each allocation one cycle late from a flop, so the lookup result feeds only that
flop, and the flop is added back before the compare with the shadow copy of the limit. The compare thus works on registers
alone, and the allocate decision gains one gate. A miss with no live entry for its line
and the count at the limit takes the second path above, as if no entry were free. Merges are not limited. The count is
cleared with the entries at a core reset, and the shadow is loaded with the other configuration at each rise of
``walk_enable``.

An allocated entry's request leaves on the memory channel when the walker holds a request credit. The walker never has more
requests outstanding than entries, nor, from release 1.1, more than its limit.

A fill arrives with its entry number and passes through two registers at the walker edge. The scheduler leaves W0 empty in
each cycle in which the first register holds a fill, so W1 is empty in the next cycle and the second register always finds
the SRAMs free. That cycle is the fill cycle. In it the fill writes both data SRAMs and the tag SRAM, marks every walk parked
on the entry ready and sets the entry to filled. The entry stays live until every walk parked before the fill has replayed,
and is then freed. Back-to-back fills are therefore never lost, and a walk of another bucket that was parked on the entry
misses again, meets a filled entry and retries until the entry is free, when it allocates its own.

The park decision is taken in W3 but written in W5, so W5 checks the entry again. A walk whose entry became filled between
its lookup and W5, W5 included, goes back to ready instead of parking. This closes the window in which a walk could park on
an entry that will never be filled again.

A response is dropped and counted when its entry is not pending, when its epoch bit is not the current epoch, or when it
arrives in the quiet window after a core reset.

The tag SRAM is swept invalid, one line a cycle, after every core reset and at every rise of ``walk_enable``. The walker
returns no walk credit until the sweep ends, so a new index can never hit on an old index's buckets and no valid bit is
unknown after reset.

Protocol models
~~~~~~~~~~~~~~~

The miss, merge, fill and replay rules are the walker's own protocol, so they are model-checked at the smallest size at which
requests collide. The pipeline model holds one miss entry, one line, two buckets and three walks, advances W0 to W5 cycle by
cycle with a response free to arrive in any cycle, and has only the stall (W0 left empty for a fill) and the bypass (a new
walk's row from the buffer) stated above. The message model covers requests, responses, credits and the epoch across a core
reset. Both check that every walk finishes, that no walk finishes with another bucket's data and that nothing deadlocks.
Their sizes, results and counterexamples, and what they leave out, are in *Protocol models*.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 18 22 14 14 22

   * - level
     - use
     - macro
     - instance
     - size (um)
     - IR power
   * - top
     - interval queue
     - fakeregfile_64x64
     - ``u_queue``
     - 8.36 x 28.0
     - 0.8 mW
   * - top
     - reorder buffer
     - fakeregfile_128x64
     - ``u_rob0``, ``u_rob1``
     - 8.36 x 33.6
     - 2.0 mW each
   * - walker
     - context table
     - fakeregfile_128x64
     - ``u_context``
     - 8.36 x 33.6
     - 2.0 mW
   * - walker
     - cache data
     - fakeram7_64x256
     - ``u_data0``, ``u_data1``
     - 33.25 x 46.8
     - 2.0 mW each
   * - walker
     - cache tags
     - fakeram7_64x28
     - ``u_tag``
     - 14.63 x 6.0
     - 0.8 mW

That is 3 + 4 x 4 = 19 macros. The kit ships no usable simulation model for them, so we write our own. Each sits behind a
wrapper that holds its own March C- engine and multiplexer and keeps its enables low in every cycle in which nobody uses it.
In the register files a read and a write of one address in the same cycle return the old data, and no function relies on
anything else. The two RAMs have one port, so a read and a write never share a cycle. Read data
appears in the cycle after the enable. All four macros have their pins on one edge (the west edge in R0, on M4).

The macros have typical timing views only (218 ps clock to output, 50 ps setup and hold), so their paths carry a 10% derate
and every figure that rests on them is an estimate.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - clock
     - period
     - source
   * - ``core_clk``
     - 1.25 ns
     - west edge, HBM3 at 6.4 Gb/s divided by eight
   * - ``ring_clk``
     - 10 ns
     - west edge, asynchronous to ``core_clk``

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - mode
     - settings
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``mbist_en`` = 0
     - 1.25 ns and 10 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both at 10 ns
   * - ``bist``
     - ``mbist_en`` = 1 from reset, ``scan_en`` = 0, ``test_mode`` = 0
     - 1.25 ns and 10 ns

Each clock has its own reset, ``core_rst_n`` and ``ring_rst_n``. Each is asserted asynchronously and released through a
two-flop reset synchronizer in the top, the only flops with an asynchronous reset. The walkers receive both resets already
synchronized and add one register stage of their own. All other logic resets synchronously, so the clock must reach it during
reset. The walker's root clock gate is therefore open while it is busy (live walks, a pending fill or a queued input), while
the core reset is asserted and for 16 cycles after it, while ``mbist_en`` is high, while a counter snapshot is pending,
during the tag sweep and during the quiet window. A walk stops counting as live at the edge on which W5 frees its slot,
and the event counters take each event at its own edge, so when nothing else holds the gate open it shuts right after
the edge at which the last walk leaves. ``test_mode`` drives the gate's test enable.

What a reset of each domain alone does at the ports, the reset epoch, the quiet window and the credit restart are specified
in *Interface*. The reasons behind them are the hazards of the design review: responses that the fabric delivers after a core
reset, partners that leave reset some cycles apart, and an engine that must not change its index under live walks.

Crossings are few. The configuration registers are static while the engine is enabled, and the core copies them into shadow
registers at each RUN entry. The enable, the status bits and the counter snapshot handshake use two-flop synchronizers, and
the snapshot data is qualified by that handshake.


Floorplan and clocking
----------------------

Outline
~~~~~~~

The top outline is 616.6 by 196.3 um (121,039 um2), 3.14:1 with the long side south. The four walkers, 137.16 by
110.16 um each, stand in a row along the north edge with channels of 11.976 um between them, and the 16 um left at each
end of the row forms an end column.

.. code-block:: text

   15.984 + 4 x 137.16 + 3 x 11.976 + 16.048 = 616.6 um
   196.3 - 1.08 - 110.16 - 1.132 = 83.9 um of band below the walkers

The walker's size follows from its utilization (`Walker area`_). The first plan had 22 um end columns, which with this
walker would make the top about 123,400 um2, over its outline goal of 122,000 um2. The columns were therefore cut to
about 16 um, and the outline is 3.14:1 instead of 3:1.

The band holds the pin stage along the south edge and the top logic. The three top macros stand upright and mirrored in a row
at the west end of the band, so no macro lies under the middle of the band.
FinFET macros may take only the orientations R0, R180, MX and MY, so turning them on their side is not an option.
Coordinates, orientations and pin orders are in *Floorplan*.

Band tracks and cut counts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The band's height comes from its worst vertical cut. The return channels are interleaved byte by byte over the whole south
edge, so at the middle of the die half of every walker's 512 return bits cross. The dispatcher and sample unit sit below the
gap between walkers 1 and 2, so the walk and sample buses of two walkers cross too.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - wires across the middle cut
     - per walker
     - total
   * - return data (half of 512, four walkers)
     - 256
     - 1,024
   * - walk bus (valid, row, query tag, sequence, credit, ``walk_enable``, ``epoch``), two walkers
     - 63
     - 126
   * - sample bus (valid, index, steps, query tag, sequence, error, credit), two walkers
     - 67
     - 134
   * - request channel (valid, address, tag, credit), two walkers at most
     - 38
     - 76
   * - ring return (valid and 48 data bits)
     -
     - 49
   * - scan chains, MBIST and resets of two walkers
     - 37
     - 74
   * - total
     -
     - about 1,480

M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.4 horizontal tracks per um of band height. We plan to use half of
them for long buses and leave the rest to local routing, the pin stage and the power straps. The middle cut then needs

.. code-block:: text

   1,480 / (0.5 x 36.4) = 81 um

against 83.9 um of band, which leaves little room. The request channels cross only where the fabric's pin order puts them
on the far side of the middle, and without them the cut needs 77 um. The band height is therefore checked by global route
across the middle, and the die height follows it. The first such route is recorded in *Design review*, DR-9 and DR-18.

The global route of the current top (``make top-groute``) counts 1,772 nets across the middle cut at x 308.3 um. The
count leaves out 2 um at each edge of the band, whose tracks serve the pins and the walkers' keep-out, so it covers
y 3.1 to 83.0 um.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - layer
     - wires
     - tracks
     - usable
     - use
   * - M2
     - 685
     - 1,777
     - 1,332
     - 51%
   * - M4
     - 747
     - 1,666
     - 1,249
     - 60%
   * - M6
     - 462
     - 1,179
     - 884
     - 52%
   * - M3, M5, M7 (vertical)
     - 195, 34, 2
     -
     -
     -
   * - all
     - 2,125
     -
     - 3,465
     - 61%

Usable tracks are those left after the supply straps and the router's 25% adjustment. The total sets the short
segments on the vertical layers against the horizontal tracks too. The route counts every net that crosses, local
logic and repeaters included, so it finds more than the 1,480 bus wires planned above.

The end columns carry few wires. A cut through the west column at x = 12 um crosses about 45 return bits, the 49 ring wires
and the 160 scan wires, about 250 in all. The three register files in a row at the west end of the band block M1 to M4 over
at most 33.6 um of height, and the rest of the height still holds over 5,000 free M4 and M6 tracks.

Pins
~~~~

The top's south edge carries every wide interface in the fabric's pin order.

.. code-block:: text

   4 x (38 request + 519 response) + 160 sample + 66 interval + 66 position = 2,520 pins
   (614.41 - 2.17) / 2,519 = 0.243 um a pin

Every south pin is on M5 (48 nm pitch), the vertical layer, so one M5 track in five or six carries a pin. The west edge
carries the clocks, resets, ring and test pins, 267 in all on M4 over 196.3 um, one every 0.72 um.

The walker's south edge carries the top-facing buses, 687 pins on M5 at a pitch of 0.144 um. Its clocks, resets, test pins
and ring input are on the west edge and its ring output on the east edge, 139 pins on M4.

Walker area
~~~~~~~~~~~

The walker's macros take 2 x 1,556 + 281 + 88 = 3,481 um2. The specification's 53% utilization counts cells, taps and
macros over the core, and the core has a margin of 1.08 um on every side. With the 4,245 um2 of cells and taps of walker
sign-off 6,

.. code-block:: text

   (4,245 + 3,481) / 0.53 = 14,577 um2 of core
   core 135.0 x 108.0 um = 14,580 um2, die 137.16 x 110.16 um = 15,110 um2

which lies within the walker's outline goal of 14,800 to 15,400 um2. The first plan's outline of 118 by 102 um left
about 2,900 um2 for cells and taps, 0.12 um2 for each of 24,000 cells. Layout placed 27,541 cells in 4,193 um2 without
taps (walker sign-off 6), 0.15 um2 a cell, so the outline grew. It keeps 400 rows, so that the top keeps its band, and
the layout of release 1.0 measures 52.7% (``make measure-util``). *Floorplan*, section "Walker outline", compares the outlines
that were tried.

Clocking
~~~~~~~~

Both clocks enter on the west edge. The core clock runs as a trunk along the band to the four walkers' clock pins, which sit
on each walker's west edge, and to the pin stage, whose registers are spread along the whole south edge. The
top's tree is balanced to the walkers' insertion delay as their timing views give it, so a top register and a walker edge
register on one path see the same clock edge within the sign-off skew bound. The ring clock also runs along the band and
reaches each walker's west edge through the channel beside it. It is balanced with much less care, because every ring path
has 10 ns. Each walker has its own root clock gate next to its clock pin. Each of the top's three register files, with
its memory test engine, sits behind a clock gate that opens on a read, a write, the memory test or core reset, since
both clock pins of these macros draw their internal energy on every edge.


Power grid and IR split
-----------------------

Bumps sit on a 50 um grid over the whole block, VDD and VSS on alternate sites, about 22 of each over 552 by 184 um. The
top's grid is a mesh on M8 and M9 fed from the bumps, with M7 straps down to the walkers' M6 supply pins. The band has only
sparse M5 and M6 straps, so that most M4 and M6 tracks stay free for the buses. The walker's grid has M1 and M2 rails and M5
and M6 straps, with its supply pins on M6.

The specification allows a static drop of 3% per rail at 1.25 times full-load power. Static drop scales with current, so at
the full-load workload itself the allowance is

.. code-block:: text

   3% / 1.25 = 2.4%, split as 1.6% for the top and 0.8% for the walker

The top gets the larger share because its mesh carries every walker's current from the bumps to the M7 straps, while the
walker's current reaches an M6 supply pin within one strap pitch. Each 64x256 or 128x64 macro draws 2.0 mW in the analysis
and each smaller one 0.8 mW, which is 6.8 mW per walker and 4.8 mW at the top. The standard-cell power comes from the
full-load workload (23.86 mW of standard cells at the typical corner, ``make measure-power``), and the drops from the
analysis of each level (0.61% in the walker, walker sign-off 6; 1.13% at the top, top sign-off 7).


Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. Uncertainty is 35 ps for setup and 8 ps for hold.
Inside the top the budget of a port is what is left of the period after the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - period
     - outside
     - inside
   * - fabric inputs (``mem_`` in)
     - 1.25 ns
     - 0.50 ns
     - 0.715 ns
   * - fabric outputs (``mem_`` out)
     - 1.25 ns
     - 0.55 ns
     - 0.665 ns
   * - interval and position links (``ivl_``, ``pos_``)
     - 1.25 ns
     - 0.65 ns
     - 0.565 ns
   * - ring (``ring_in_``, ``ring_out_``)
     - 10 ns
     - 4.0 ns
     - 5.965 ns
   * - crossings and asynchronous inputs
     - 
     - 
     - 1.25 ns at most

Every top port has its register next to its pin, so each inside budget holds a buffer and a flop, not logic.

Top to walker
~~~~~~~~~~~~~

Every path between the top and a walker runs from a register to a register in one cycle. The longest is a return byte from
the far end of the south edge to the far walker. Counted pin to pin with the band's vertical run, byte 63 of walker 0 travels
about 490 um along the band and 85 um up, about 570 um of Manhattan wire, because the walker as built takes all its return
bytes on the west part of its south edge. Byte 0 of walker 3 travels about 525 um. A repeated route of 460 um costs 350 to
430 ps at SS, which is 0.76 to 0.93 ps per um, so the longer of the two takes about 430 to 530 ps. The walker's own
port budgets are derived from these paths in *Walker port budgets*.

Paths to the end columns
~~~~~~~~~~~~~~~~~~~~~~~~

The top macros sit up to 300 um from the units in the middle. A reorder-buffer read costs 218 ps plus the 10% derate, then
about 300 um of wire to the position pin register.

.. code-block:: text

   240 + 280 + 30 setup + 35 uncertainty = 585 ps of 1,250

The write side and the interval queue's paths are shorter, so every path to an end-column macro fits one cycle with its
register in the middle.

Fixed timings
~~~~~~~~~~~~~

The W3 miss-entry lookup and allocate take one cycle, so back-to-back misses to one bucket merge. A hit runs from context
read to writeback in six cycles. The clock-gate enables near each walker's root and the SRAM enables land on these paths, so
both come from registers and never straight from a port.

Reorder-buffer round trip
~~~~~~~~~~~~~~~~~~~~~~~~~

With 256 slots, one position per cycle needs every slot to come back within 256 cycles. A walk of zero steps passes about 19
register stages outside the fabric: dispatch, the walker edge, W0 to W5, the sample output, the top's edge register and
FIFO, the issue and pin
registers, the response pin register, the add, the reorder-buffer write and read, and the position pin register.

.. code-block:: text

   256 - 19 = about 237 cycles for the fabric's sample round trip

Longer walks lower the position rate through the step rate instead. A walk of S steps makes S + 1 passes through the
pipeline, and each walker makes one pass per cycle at full load, because the oldest walk goes first (Walker partition),
so four walkers deliver 4 / (S + 1) positions per cycle. Over the bench's seven full-load windows the lowest is 3,997
passes per 1,000 cycles for the four walkers (bench run workload).
The testbench's memory model states its latency against these figures: the full-load run answers every line request
after 200 cycles.

Credit counts
~~~~~~~~~~~~~

A credit loop of L cycles sustains one transfer per cycle when it has at least L credits.

.. list-table::
   :header-rows: 1
   :widths: 20 10 50 20

   * - credit
     - count
     - loop
     - rate it covers
   * - interval
     - 64
     - pin registers both ways and the sender's own delay
     - one interval per cycle for a loop of up to 64 cycles
   * - walk
     - 4
     - dispatch, walker edge, buffer, W0, credit output, top input, counter, about 6 cycles
     - 0.67 rows per cycle to one walker, against 0.25 when four share the dispatcher
   * - sample FIFO
     - 8
     - sample output, top edge register, FIFO, issue, credit output, walker edge, counter, about 7 cycles
     - more than one walk per cycle from one walker, above the sample channel's rate
   * - walker request
     - up to 32
     - fabric
     - every miss entry outstanding at once
   * - sample request and position
     - up to 64 each
     - fabric and position sink
     - one sample and one position per cycle for a loop of up to 64 cycles

Miss throughput
~~~~~~~~~~~~~~~

A walker with E miss entries and a memory round trip of R cycles sustains E / R misses per cycle. From release 1.1, E is the
walker's ``MISS_LIMIT`` where that is 1 to 23. With 24 entries and a round
trip of 200 cycles that is 0.12 misses per cycle, so a walker that misses more often than one step in eight is bound by
memory. Full load is defined with every walk hitting, so this bound does not limit the full-load figure.


Size
----

The estimates are 24,000 cells per walker and 17,000 at the top, 113,000 placed in all. Synthesis gave 19,702 per walker and
17,481 at the top, and layout 27,541 placed cells in each walker and 48,539 at the top, 158,703 in all (walker sign-off 6,
top sign-off 7). Signals stay on M1 to M6 in the walker and M1 to M7 at the top, and M8 and M9 carry power only.
SLVT cells are used only where timing needs them, at most 35% of all cells.


Clock gating and power
----------------------

Idle power is set by what still toggles when nothing happens: the free-running part of each clock tree, the flops on
it and leakage. We therefore keep that part small at both levels. Only the registers that must see a new transfer in
any cycle stay on the free-running clock, and everything behind them sits behind a gate that opens when its region has
work. Each gate is an integrated clock gate, and its enable comes straight from a register, so the path to the gate is a
register-to-gate path of one cycle that sign-off times at the gate. The region gates, the walker's input gate and the
top's request, sample-catch and sample-slot gates have ``scan_en`` on their test enable, so they are open while the chains shift and follow their scanned enable registers
in the capture cycle, which lets a stuck enable be seen by scan test. The walker's root gate, the register files'
gates and the gates that synthesis adds keep ``test_mode``.

Region gates
~~~~~~~~~~~~

An enable register is written at every edge of the free-running clock, and the gate passes the next edge exactly when
that register holds 1. A region is therefore clocked at edge e + 1 when the enable's next value was true before edge e.
The next value is the OR of three kinds of terms:

* the core reset (``core_rst_n`` at the synchronizer's output), so every region sees its reset in the first cycle of
  a reset and stays clocked through it,
* the region's own busy state, any state from which the next clock could change something, and
* the wake-up terms: the catch register that feeds the region, and, where the region must act in the cycle after the
  catch, the pin that feeds that catch register.

A region whose state is idle and whose wake-up terms are low is closed two edges later. The extra clock in between finds
the region idle and changes nothing. Any signal that leaves a region and is read by a register on another clock is
either a register of the region, which holds while the region is closed, or is qualified with the region's enable
register, so no other register can act on it in a cycle in which the region is not clocked.

Synthesis still adds its own gates on enabled register banks. Those behind a region gate sit one level below it, so
their clock pins stop with the region.

Top regions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - region
     - registers
     - enable (next value), besides the core reset
   * - channel k, one gate for each quarter of the south edge (sixteen)
     - the channel's return data pin registers in that quarter, and in the first quarter the return tag and the
       response window's timer
     - a request leaving walker k (``mem_req_valid`` at the walker's port), its pin register ``mem_w<k>_req_valid``,
       or channel k's response window
   * - queue and dispatcher
     - interval queue pointers, prefetch buffer and read control, the dispatcher's current interval, sequence number and
       walk registers
     - ``ivl_valid`` at the pin or in its pin register, any interval in the queue, a read or prefetch entry in flight,
       an interval being dealt, a walk register set
   * - reorder and sample
     - the sample FIFOs' slots and pointers, issue and response logic, the sample request pin registers, the reorder
       buffer's valid bits, drain and in-flight count, and the position pin register
     - its events only: a row that can leave the dispatcher at the next edge (an interval held or at the head, the
       engine running, a free reorder slot and a walk credit held or arriving; a dealt row takes its reorder slot at
       the edge where it leaves), ``smp_valid`` from any walker (one edge ahead of the FIFO's catch register), a
       request in a FIFO or a credit still owed to a walker, a sample result or drop in flight, a slot ready to drain
       with a position credit, a position credit in its pin register, a read or a position in its output register,
       the quiet window, ``mem_s_rsp_valid`` at the pin or in its pin register
   * - ring node
     - the top's event counters, their snapshot registers and the snapshot acknowledge
     - an event strobe, or its source one cycle ahead, or a snapshot request that has not been acknowledged, or the
       first cycle after a core reset release, in which the snapshot registers clear

On the free-running ``core_clk`` stay the reset synchronizers and stages, the engine control (state, shadow
configuration, epoch, quiet and credit wait), the pin registers of every valid and credit (``ivl_valid``,
``mem_w<k>_rsp_valid``, ``mem_w<k>_req_valid``, every ``*_credit``, ``mem_s_req_valid``, ``mem_s_rsp_valid``,
``pos_valid``), the catch registers of ``ivl_data``, ``mem_s_rsp_tag`` and ``mem_s_rsp_data``, which load on their valid,
the catch registers of the sample FIFOs, the credit counters (walk credits held by the dispatcher, sample-channel and
position credits, interval credits owed), the drain mark, the event strobes and status,
the ring node's core status and the core side of its snapshot request synchronizer, the top's memory test controller,
the register files' own gates and the region gates.

The return tags now load only while their channel's window is open, as the data does, and at the clock after the
window closes the tag register takes entry 31, which is never allocated because a walker has at most 24 miss entries.
A response outside the window reaches the walker with the valid bit and that tag, and the walker drops and counts it.
An old tag could otherwise match an entry whose request still waits for a credit.

A request leaving walker k opens channel k's gates one edge before the pin register hands it to the pin, which is the
edge at which the window's timer reloads, and the window then keeps them open for 1,024 cycles after the last
request. The request's address and tag pin registers sit behind a gate of their own that the walker's request register
opens, and each sample FIFO's catch fields and slots behind gates that the walker's ``smp_valid`` and the catch register's
valid open, so between transfers only those gates' clock pins see a clock.

The reorder and sample region is opened by its events rather than by rows in flight. A row spends most of its time in
a walker, and while it does nothing in this region changes. Because the position and sample-channel credit counts run
on the free clock and a drain or an issue is decided from them, a drain or issue is taken only in a cycle in which the
region's enable register is set, that is, a cycle whose region edge comes. The reorder buffer's valid bits load in
groups of eight, so a write or drain clocks only its group. Each of the channel's return registers lies next to its pin, so the 512 of them spread over the whole south edge.
Each quarter of the edge therefore has its own gate and enable register, all with the same terms, so no gated clock runs
the length of the band.

Walker regions
~~~~~~~~~~~~~~

The walker's root gate keeps its enable (*Clocks, resets and modes*). Two more gates and three moves take the
free-running part down to the catch registers and the control:

* The fill path's data registers (both registers' 512 data bits, and the second register's entry and bucket) move behind
  the root gate. A response can be taken only for a pending entry, and the root gate is open while any entry is live. The
  valid and tag of both fill registers stay on the free clock, so a response for an entry that is not pending is still
  seen, dropped and counted.
* The sample output's data registers and the request's address, tag and pick registers move behind the root gate,
  because they load only in W5 or from a live miss entry.
* The four input-buffer slots move behind an input gate enabled by the catch register's valid, which is the cycle in
  which a slot is written.

The sample FIFOs' edge registers at the top load only on their walker's ``smp_valid``, so their bank gate stays shut
between samples.

Clock plan
~~~~~~~~~~

The tree of each level is a short free-running trunk from the clock pin to the region gates and to the few free-running
registers, and a subtree below each gate. We place no gate by hand. The placer puts each gate near its enable register
and its subtree, and the tree builder balances the subtrees to the trunk.

Measured on the layouts of release 1.0 (``make measure-clock``, SS, OCV derates off), the insertion delays are made up
as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - level
     - core clock at SS
     - made of
   * - walker
     - 321 to 365 ps, skew 44 ps
     - the root gate beside the clock pin (31 ps) and about eight buffer stages (302 ps) with 33 ps of wire to the
       context register file, the latest sink; the registers lie 321 to 364 ps from the pin
   * - top
     - 715 to 793 ps, skew 78 ps
     - the trunk along the band to the walkers' clock pins, reached at 398 to 411 ps, then the walker's own 321 to 365 ps,
       to which every top register is balanced so that the registers on both sides of the band meet; the latest sink
       (a reorder buffer half's read clock) has 650 ps in buffers, 35 ps in its gate and 108 ps of wire

Every picosecond of this is derated on both sides of each path, but only the difference between launch and capture
counts against the period. The gating change did not shorten the top's delay: the top's registers are balanced to the
far walker's pin plus the walker's own tree, and at sign-off 7, before the region gates and with walkers 10 um narrower,
the same sinks lay at 679 to 726 ps. The region gates took the top's registers behind no gate from 1,259 to 149, so the trunk's
length now buys the walkers' pins and delay buffers for those few free-running registers and the gates. Shortening it would mean a shorter walker tree, since the top follows it, which we have not tried.

Targets
~~~~~~~

We aim for at least 90% of flops behind a gate. Idle power is then the free-running trunk, the catch registers, the ring
and leakage, aimed within 15% of full load, and one busy walker within 45%. An idle macro sees no enable activity.
Measured on the layout of top sign-off 7, before the region gates (``make measure-power``, standard cells at the typical
corner), they were 28.7% and 56.2%: the top's free-running tree and pin registers and the walkers' trees to 233 bank gates
on their free clock drew most of the idle power.


Test
----

Scan chains never mix clocks. The top has 16 chains and each walker 16 (15 on ``core_clk``, 1 on ``ring_clk``), at most 500
flops each, stitched by location after the first placement. A walker holds about 5,100 core flops, so it needs at least 11
core chains, and we use 15 so that each holds 338 flops, with 178 on the ring chain. ASAP7's scan flop has no asynchronous
reset, so only the reset synchronizers stay off the chains. In ``shift`` mode ``test_mode`` holds every clock gate open,
the ones that synthesis infers included, and the SRAM enables low.

With ``mbist_en`` held from reset, every wrapper runs March C- at speed on its macro, all 19 in parallel. March C- takes 10
operations per word, so the 128-word macros set the time at about 1,300 core cycles (1,291 cycles on the top's final netlist, ``make netlist-mbist``).

The self-checking testbench covers the following runs, each checked against the reference model. *Verification* lists
the runs as built and their results.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - run
     - what it shows
   * - sustained full load
     - LF steps per walker per cycle, positions out equal to rows in, the activity for power
   * - one walker busy, idle
     - the power workloads
   * - rows 0x1150 and 0x2150 in one walker
     - two buckets on one line finish
   * - same-bucket miss at every cycle from fill - 4 to fill + 1
     - the W5 recheck
   * - fills for one walker in consecutive cycles
     - both edge registers
   * - 32-row unmarked chain in all four walkers with sample responses every cycle
     - error completions in order
   * - two indices at different bases
     - the sweep at each enable rise
   * - enable toggled during DRAIN
     - the drain is not shortened
   * - each reset alone in mid-traffic, then an access in the first cycle after it ends
     - the reset rules of *Interface*
   * - old responses delivered after a core reset, twice in a row
     - the epoch and the quiet window
   * - partners released up to 8 cycles apart
     - the credit restart
   * - ring read of an idle walker's counters, and of any counter during a core reset
     - the snapshot and the reset flag
   * - ``bist`` with no traffic, with and without an injected macro fault
     - ``mbist_done`` and ``mbist_fail``

A four-state simulation from reset checks that no control output is unknown after reset, and a scan shift simulation runs
through every chain of the final netlists.


1.0 GHz grade
-------------

The 1.0 GHz grade is a faster speed grade of the 800 MHz release, built from the same sources: release 2.1 of release
1.2 (release 2.0 was that of release 1.1). It has the same function with the core clock at 1.0 GHz, one eighth of an
8.0 Gb/s memory fabric. The ring and scan shift clocks stay at 100 MHz. Both levels are laid out anew from the same RTL
in release 1.0's outlines (walker 137.16 x 110.16 um, top 616.6 x 196.3 um), with the top's ports, the macro places and
the walker's pins where they were, so that chip integration can take the grade as a drop-in. The 800 MHz release is
built and signed off as before, beside it. The grade has its own constraints (``constraints/1ghz``), stage scripts
(``flow/walker_1ghz``, ``flow/top_1ghz``), make include (``flow/1ghz.mk``), build folders and sign-off configurations
(``signoff/jloc_walker_1ghz.toml``, ``signoff/jloc_top_1ghz.toml``).

RTL
~~~

The grade uses the 800 MHz release's RTL without change. The fixed timings stay: the miss-merge lookup and the allocate in one
cycle, so that back-to-back misses to one bucket merge, and a cache hit from context read to writeback in six cycles.
The walker's placement at 1.0 ns met setup with regular-threshold cells alone on release 1.1's RTL (+17.0 ps at SS with
ideal clocks, before any low-threshold cell is allowed), so no path called for a pipeline change, and release 2.1's
walker signs off with +68.2 ps.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` has a period of 1.0 ns in ``func`` and ``bist``, ``ring_clk`` 10 ns, and both run at 10 ns in ``shift``.
Uncertainty (35 ps setup, 8 ps hold) and the 5% OCV derates are those of 800 MHz. The crossing bound between the two
clocks and the reset bound are one core period, 1.0 ns.

The fabric and link budgets at the top keep their share of the period.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - outside, 800 MHz
     - outside, 1.0 GHz
     - inside at 1.0 GHz
   * - ``mem_*`` inputs
     - 500 ps
     - 400 ps
     - 600 ps less uncertainty
   * - ``mem_*`` outputs
     - 550 ps
     - 440 ps
     - 560 ps less uncertainty
   * - ``ivl_*``, ``pos_*``
     - 650 ps
     - 520 ps
     - 480 ps less uncertainty
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 200 ps, 650 ps
     - 160 ps, 520 ps
     - 840 ps, 480 ps
   * - ``scan_*`` outside shift
     - 200 ps in, 450 ps out
     - 160 ps in, 360 ps out
     - 840 ps, 640 ps
   * - ``ring_*``
     - 4 ns
     - 4 ns
     - 6 ns

The walker's own budgets follow from the paths between the top's band registers and the walker's edge registers. At
800 MHz the top's side of the worst input took 581 ps at SS (launch, about 430 ps of repeated wire, derate and the band
register's distance from the mean clock arrival) and of the worst output 497 ps, and both fitted a common walker budget
of 0.75 ns, 60% of the period. The grade keeps that share: 0.6 ns each way for every core port (``walk_*``, ``smp_*``,
``mem_*``, ``mbist_*``, ``epoch``, ``core_rst_n`` and ``scan_*`` outside shift), which leaves the walker 400 ps for an
input to its first register and from its last register to an output pin. The ring ports keep 5.5 ns. The top's side of
each path is timed in full at the top against the walker's timing views, and flat timing checks both sides together.

Threshold voltage
~~~~~~~~~~~~~~~~~

Release 1.0 is regular-threshold (RVT) throughout. In the grade, synthesis maps to RVT cells only, so every flop, clock
gate and clock buffer starts as RVT. Placement repair first works with RVT cells alone, and only then may timing repair
use low- (LVT) and super-low-threshold (SLVT) cells, on the paths that still miss. Later repairs (after the tree, after
global routing and on the routed database) may use all three. The specification allows at most 35% SLVT cells over both
levels. Low-threshold leakage raises idle and one-walker power against full load, and one walker stood at 44.6% of its
45% at 800 MHz, so we keep low-threshold cells to the paths that need them rather than give the netlist a low-threshold
base.

Clock trees
~~~~~~~~~~~

The walker's tree starts at its west-edge clock pin, where the root clock gate sits, and the tree builder balances the
root gate's subtree, the 738 bank gates' subtrees and the few free-running registers. At 800 MHz the insertion was 321
to 365 ps at SS, about eight buffer stages with under 35 ps of wire, so the depth comes from the builder's binary splits
over about 200 leaf clusters rather than from the die's size. On the first grade placement we tried stronger buffers
(BUFx12f and BUFx16f only), larger leaf clusters (32 sinks within 25 um, and 48 within 40 um) and a list without the
weakest buffer. The latest clock pin after the tree moved from 368 ps with the 800 MHz settings to between 339 and
366 ps, and every variant lost 15 to 46 ps of setup slack after the tree (clustering 32 sinks lost the most), because
stronger leaf drivers load the gated branches more. The grade keeps the 800 MHz tree settings and RVT clock gates and
buffers.

The top's tree is a trunk from the west-edge clock pin along the band to the four walkers' clock pins and to the pin
stage registers along the south edge. Its registers are balanced to each walker's pin plus the walker's own insertion
delay, as the walker's timing view gives it, so that a top register and a walker edge register on one path see the same
edge. The trunk reaches the walkers' pins at about 370 to 400 ps, and the walker adds its own 305 to 340 ps.

The targets, at SS with the OCV derates off and measured on the final netlists with sign-off's parasitics
(``make measure-clock`` with the grade's settings), follow from these figures with about 15 ps to spare.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30

   * - level
     - insertion delay, latest register
     - skew between registers
   * - walker, ``core_clk``
     - 350 ps
     - 40 ps
   * - top, ``core_clk``
     - 760 ps
     - 60 ps

Sign-off also bounds the spread of the port registers' clock arrival to 5% of the period, 50 ps.

Spare cells
~~~~~~~~~~~

Both levels carry spare gates for later metal-only ECOs, about 1% of the standard cells. A group holds two each of
INVx1, NAND2x1, NOR2x1 and AO22x1 and one each of AOI21x1 and OAI21x1, all RVT, with every input on one tie-low cell
and the outputs open. The kit has no 2:1 multiplexer, so an AO22 with one of the inverters on its select stands in for
one. Every unit with at least ten named cells gets a group placed at its cells' centroid, and the rest of the groups are
shared out by the units' sizes and spread along them. The groups go in after global placement (at the start of the
walker's placement repair, so that the netlist that CI's equivalence run compares holds none) and are legalized with
the rest. They carry a dont-touch, so that repair leaves them. The walker gets 26 groups (260 gates, 0.95% of its
final standard cells) and the top 53 (530 gates, 0.97%).

We leave spare flops out. With its clock on a tie cell a flop is an unclocked register, which the flow's constraint
check rejects and sign-off's constraint check would too. A spare flop on a gated leaf would draw clock power, and one on
no scan chain would break the chain rule. A report lists each spare with its master, unit and place, and
``make check-spares`` checks a level's final DEF and netlist against it.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power targets are ratios at 1.0 GHz: idle at most 15% and one busy walker at most 45% of full load, measured like
those of 800 MHz on bench windows run at a 1.0 ns period. Dynamic power scales with the clock on both sides of each ratio,
leakage does not, so the low-threshold cells weigh more in the idle ratio.

The drop allowance is still 3% per rail at 1.25 times full-load power, 2.4% at full load. The walker's own drop grows
with its power, so the grade splits it as 0.9% for the walker and 1.5% for the top. The macros' power in the analysis is
the 800 MHz figure times 1.25: 2.5 mW for each 64x256 or 128x64 macro and 1.0 mW for each smaller one.
