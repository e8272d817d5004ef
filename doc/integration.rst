Integration notes
=================

Jabbah-LOC is delivered as one hard block, ``jloc_top``, a rectangle of 616.6 by 196.3 um that already contains its
four walker partitions and all 19 SRAM macros. The chip places four copies, one beside each HBM3 stack, with the south
edge toward the memory fabric. The block is built in R0, and the pin order below is the fabric's in that orientation.
Ports, formats and the rules at each port are specified in *Interface*. This note says what the chip must provide and
what it gets.

Coordinates and layout figures here come from the layout of release 1.0, which ``make signoff`` built from a clean
checkout of commit 2a928ca (runs record *Release 1.0*). The figures that still come from an earlier run name it. The chip's floorplan should read the pins from the files named below rather than from these tables.

The outline is among the locked limits. The top's 616.6 by 196.3 um (121,039 um²) must stay within 122,000 um², and
the walker's 137.16 by 110.16 um (15,110 um²) within 14,800 to 15,400 um². Both passed the goals check of release 1.0. The four walkers stand in a row along the north edge, at x = 15.984, 165.120, 314.256 and
463.392 um and y = 85.008 um, with channels of 11.976 um between them (``COMPONENTS`` of
``build/jloc_top/jloc_top.def``).


Pins
----

Every signal pin is on the south or west edge. The north and east edges have no pins. Each pin is a 0.024 by 0.084 um
shape that touches the die edge, so its centre lies 0.042 um inside the outline, and it sits on the block's own M5 or M4
tracks (0.048 um pitch, 0.012 um offset from the block's origin). The chip's tracks, on the kit's pattern, line up with
the pins when the block's origin sits on a multiple of 0.048 um. Every input and output except the clocks, resets, scan
and test pins is registered next to its pin inside the block.

``flow/top/pins.tcl`` sets the order and the spacing from the port lists and the edge margins. No make target writes a
plain pin table. The coordinates are in the ``PINS`` section of ``build/jloc_top/jloc_top.def``, which
``make top-final`` writes, and in the abstract of the hand-off views (``build/handoff/jloc_top/jloc_top.lef``). The
tables below give the pin centres along each edge, in um from the block's lower-left corner, as read from the final
build's DEF.

South edge
~~~~~~~~~~

The 2,520 south pins are all on M5, spread evenly from x 2.172 to 614.412. Most stand 0.240 um apart (five M5 tracks),
and every 15th or 16th step is 0.288 um (six tracks). From west to east they follow the memory fabric's order. The four
return channels are interleaved byte by byte, so byte 0 of walkers 0, 1, 2 and 3 comes first, then byte 1 of each, and
so on. Each return channel's valid and tag stand just west of its byte 0. The request channels, the sample channel and
the two links sit together in the middle, between bytes 31 and 32. Within each group, bits run from bit 0 in the west to
the highest bit in the east.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

   * - group
     - x (um)
     - pins
     - order, west to east
   * - return, first half
     - 2.172 to 257.628
     - 1,052
     - for k = 0 to 3, ``mem_w<k>_rsp_valid``, ``mem_w<k>_rsp_tag`` and byte 0 of ``mem_w<k>_rsp_data``, then bytes 1
       to 31 of ``mem_w0`` to ``mem_w3`` in turn
   * - walker requests
     - 257.868 to 294.540
     - 152
     - for k = 0 to 3, ``mem_w<k>_req_valid``, ``mem_w<k>_req_addr``, ``mem_w<k>_req_tag``, ``mem_w<k>_req_credit``
   * - interval link
     - 294.780 to 310.620
     - 66
     - ``ivl_valid``, ``ivl_data``, ``ivl_credit``
   * - sample request
     - 310.860 to 326.412
     - 65
     - ``mem_s_req_valid``, ``mem_s_req_addr``, ``mem_s_req_tag``, ``mem_s_req_credit``
   * - sample response
     - 326.652 to 349.500
     - 95
     - ``mem_s_rsp_valid``, ``mem_s_rsp_tag``, ``mem_s_rsp_data``
   * - position link
     - 349.740 to 365.532
     - 66
     - ``pos_valid``, ``pos_data``, ``pos_credit``
   * - return, second half
     - 365.772 to 614.412
     - 1,024
     - bytes 32 to 63 of ``mem_w0`` to ``mem_w3`` in turn, ending with ``mem_w3_rsp_data[511]``

Because the block's order is the fabric's, the chip's wires from the fabric run straight south. The whole 512-bit
return of each walker spans the full edge, which the block's band absorbs (*Floorplan*, section Regions).

West edge
~~~~~~~~~

The 267 west pins are all on M4, from y 2.172 to 194.124. They stand 0.72 um apart (15 M4 tracks), and 0.768 um
(16 tracks) at nine places.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - y (um)
     - pins, north to south
   * - 194.124 to 159.468
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[47]``
   * - 158.748 to 152.988
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``mbist_en``,
       ``mbist_done``, ``mbist_fail``
   * - 152.268 to 95.244
     - ``scan_in[0]`` to ``scan_in[79]``
   * - 94.524 to 37.548
     - ``scan_out[0]`` to ``scan_out[79]``
   * - 36.828 to 2.172
     - ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[47]``


Clocks and boundary timing
--------------------------

Both clocks enter on the west edge and are asynchronous to each other, so the chip needs no phase relation between them.
The block generates no clock of its own. Each clock must run while its reset is asserted, because all logic except the
reset synchronizers resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - pin
     - location (um)
     - frequency
     - source
   * - ``core_clk``
     - west edge, y 158.748 (M4)
     - 800 MHz, 100 MHz in ``shift``
     - the HBM3 clock at 6.4 Gb/s divided by eight, the clock of the fabric and both links
   * - ``ring_clk``
     - west edge, y 158.028 (M4)
     - 100 MHz
     - the ring master's clock, asynchronous to ``core_clk``

The port budgets count from the mean arrival of each clock at the block's registers, not from its clock pin. The chip's
tree must therefore treat each clock pin of the block as a sink with the insertion delay below, so that the partners'
registers and the block's port registers see one edge. The table's figures are from release 1.0 (``make
measure-clock`` for the mean over all registers, sign-off's clock check for the port registers and the slew).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure, release 1.0
     - value
   * - ``core_clk`` latency, pin to registers, mean
     - 738 ps at SS (0.63 V, 100 C), 527 ps at TT
   * - ``core_clk`` latency, pin to port registers, mean
     - 719 ps at SS, 514 ps at TT, 397 ps at FF
   * - ``ring_clk`` latency, pin to registers, mean
     - 505 ps at SS, 365 ps at TT
   * - ``ring_clk`` latency, pin to port registers, mean
     - 493 ps at SS, 357 ps at TT, 280 ps at FF
   * - ``core_clk`` skew over all registers and macros
     - 78 ps at SS, 55 ps at TT
   * - port registers, spread of their arrivals
     - 40 ps at SS
   * - worst clock-pin slew at TT
     - 30 ps

The outside delays below are those the block was signed off against, with 35 ps of setup and 8 ps of hold uncertainty
on each clock and 5% OCV. Every minimum delay is 0, counted from the same mean arrival. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 10 fF load, so the chip's drivers must be at least that strong and its
loads no larger.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - clock
     - outside, input
     - outside, output
   * - ``mem_*``
     - ``core_clk``
     - 0.50 ns
     - 0.55 ns
   * - ``ivl_*``, ``pos_*``
     - ``core_clk``
     - 0.65 ns
     - 0.65 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - ``core_clk``
     - 0.20 ns
     - 0.65 ns
   * - ``scan_in``, ``scan_out`` in ``func`` and ``bist``
     - the chain's clock
     - 0.20 ns (ring chains 5.0 ns)
     - 0.45 ns (ring chains 5.0 ns)
   * - ``scan_in``, ``scan_out`` in ``shift``
     - the chain's clock
     - 5.0 ns
     - 5.0 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - 1.25 ns from the pin, no hold check
     -

The ``mbist_en`` and scan budgets assume that the tester's registers sit beside the west pins. ``scan_en`` and
``test_mode`` are held constant in each mode by case analysis, so the tester must change them only while both clocks are
stopped.

Release 1.0 gave a worst setup slack of +32.7 ps at SS and a worst hold slack of +8.6 ps at FF at the top, worst over the
three modes (its figures ``setup_slack_ns`` and ``hold_slack_ns``).


Resets and start-up
-------------------

``core_rst_n`` and ``ring_rst_n`` are low active. Each may be asserted at any time, without regard to its clock, and is
released through a two-flop synchronizer in the top. The walkers take each reset one register stage later, and the top's
logic takes the same stage, so both levels leave reset in the same cycle. The specification sets no minimum pulse. The
shortest pulses that the testbench applies are 12 core cycles on ``core_rst_n`` and 4 ring cycles on ``ring_rst_n``,
both with the clocks running, and the chip should hold each reset at least that long.

While a domain is in reset its ports take nothing: no credits are returned, every request and valid output is low, and
ring frames are dropped. The rules for the partners that share ``core_rst_n`` are the following (*Interface*, section
Fabric and link partners).

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - rule
     - figure
   * - largest difference between the release of ``core_rst_n`` at the block and at any partner
     - 8 core cycles
   * - a receiver, block or partner, returns its initial credits one per cycle, starting after its own release by
     - 16 core cycles
   * - the fabric's longest time from a request at the pin to its response at the pin
     - 1,000 core cycles
   * - after each core reset release the block sends no memory request, and drops and counts every response, for
     - 1,024 core cycles
   * - each walker channel takes return data only within this time after each of its requests
     - 1,024 core cycles

The 16-cycle credit wait covers the 8-cycle release difference with room for the synchronizer and the walker's extra
stage. The 1,024-cycle quiet window catches every response to a request issued before the reset, because the fabric
answers within 1,000 cycles. A one-bit reset epoch in every request tag (bit 5 of ``mem_w<k>_req_tag``, bit 29 of
``mem_s_req_tag``) rejects the rest, since a response whose epoch is not the current one is dropped and counted.

The epoch is cleared in every core cycle in which the core reset and the top's core-clock copy of the ring reset are
both asserted. Every power-up therefore leaves the epoch at 0, whichever reset is released first, and the first
requests after power-up carry 0 in their epoch bit. A core reset alone, one that begins while the ring reset is
released, toggles the epoch at its release. If the ring reset is asserted at any time during such a core reset, the
epoch is cleared and stays 0. A ring reset alone leaves it as it was (*Interface*, section Epoch).

Power-up
~~~~~~~~

We suggest this sequence. It is the one the testbench runs, except that the release order is free.

1. Start both clocks and hold both resets low, with ``scan_en`` and ``test_mode`` low. Set ``mbist_en`` now if a memory
   test is to run, and keep it low otherwise. The resets must overlap while both clocks run, so that the epoch is
   cleared. The testbench holds them together for 48 core cycles.
2. Release ``ring_rst_n``. A ring master sends its first frame in the fifth ring cycle after ``ring_rst_n`` rises.
3. Release ``core_rst_n`` and its partners within 8 core cycles of each other. Releasing the ring first lets software
   write the configuration while the core is still in reset.
4. Write the configuration by broadcast and set ``CONTROL`` bit 0 of node 0 (see Register ring below).
5. Send intervals as interval credits arrive. They start 16 core cycles after the core release, once the engine is in
   RUN. The first row is dispatched a little over 1,024 core cycles after the release, when the quiet window has passed
   (the walkers' tag sweep runs inside it) and the walkers have returned their first walk credits.

One domain alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - what the chip sees
   * - core alone
     - every walk, queued interval and credit of the core domain is lost and gives no position. Configuration and ring
       are kept, and if ``CONTROL`` bit 0 is still 1 the engine returns to RUN after the release, with the epoch
       toggled, the quiet window and the credit restart. The partners must be reset with it
   * - ring alone
     - configuration to 0 and ``CONTROL`` bit 0 cleared, so the engine drains and stops with its old shadow values.
       Frames in the ring are lost without a reply. Epoch and core counters are kept, and software writes ``SNAPSHOT``
       again before it reads counters

The full rules, port by port, are in *Interface*, section Resets.


Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A frame enters at ``ring_in``, passes node 0 (the top) and walkers 0 to 3
(nodes 1 to 4), and leaves at ``ring_out``. Frames may enter in every ring cycle. The ring has no credits and no
back-pressure, and each frame that enters leaves exactly once, in order, after a fixed latency that no run has measured.
A ring master therefore matches replies to requests by their order.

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

Nodes are addressed by position. A read or write whose node field is 0 belongs to the first node that sees it, and every
other node decrements the field as it passes the frame on. A read comes back as a reply with the register's value and a
write as a reply with its data unchanged. A broadcast write acts on every node that has the address and comes back
unchanged. A read or write whose node field is above 4 leaves ``ring_out`` with the field reduced by five, so engines
chained on one ring are reached as node 5e + n for node n of the e-th engine downstream. No run has chained two engines.

Examples of frames as sent, in hex:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - frame
     - meaning
   * - ``4000_0000_0001``
     - write 1 to ``CONTROL`` (0x00) of node 0, which starts the engine
   * - ``8008_0010_0000``
     - broadcast write of line 0x100000 to ``INDEX_BASE`` (0x08), which reaches all four walkers
   * - ``0311_0000_0000``
     - read of counter 0x11 (LF steps) of node 3, which is walker 2

Counters are read from a snapshot. Software writes ``SNAPSHOT`` (0x0F) of a node, waits until ``STATUS`` bit 5 of that
node reads 1 and then reads the counters, which stay still until the next snapshot. The configuration registers are
written only while ``CONTROL`` bit 0 is 0. The register map is in *Interface*, section Register ring.

After ``ring_rst_n`` rises, frames in the first 3 ring cycles may be dropped, and frames from the fourth on are taken. A
frame lost this way gets no reply. The first frame that node 0 takes, in the third or fourth ring cycle, reads ``STATUS``
bits [4:0] as 0 and gets no reset flag on a counter read. That is why a ring master sends its first frame in the fifth
ring cycle.


Clock gating seen from outside
------------------------------

Inside, the block stops the clock of every region that has no work. At the top these are the sixteen return-channel
gates (one for each quarter of the south edge and walker), the queue and dispatcher, the reorder and sample region and
the ring node, together with gates on the request pin registers and the sample FIFOs. Each walker has its root gate and
an input gate. Only the registers that must see a new transfer in any cycle stay on the free-running clock: the reset
synchronizers, the engine control, the pin register of every valid and credit, the catch registers that load on a
valid, the credit counters and the gates themselves. Each region gate's enable comes straight from a register and
includes the core reset, so every region is clocked through a reset (*Specification*, section Clock gating and power).

None of this is seen at the ports. Every input may carry a transfer in any cycle, the first cycle after an idle stretch
of any length included, and is taken with the same latency as in a busy cycle. No partner sends a wake-up request or
waits for one. This holds because each catch register is clocked in every cycle, and the region behind it is clocked
from the cycle in which the catch register holds the transfer, or from the cycle before where the region must act at
once. An interval on ``ivl_valid``, for example, is taken at the pin at edge 0, which also opens the queue, and written
into the queue at edge 1, as in a busy engine. A credit is counted at the edge after its pin register, on the free
clock. The case of every input is given in *Interface*, section Idle stretches and wake-up.

The chip therefore need not gate the block's clocks itself, and every run of the project keeps both clocks running.
In test modes the gates behave as described under Test access below.


Power grid hookup
-----------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at SS and 0.77 V at FF). Its supply pins are
the vertical M9 straps of its mesh, 114 of each net, 1.6 um wide and 5.4 um apart. ``VDD`` straps are centred at
x = 1.58 + 5.4n um and ``VSS`` straps at x = 4.28 + 5.4n um (n = 0 to 113), and they run from y 0.78 (``VSS`` 1.071) to
195.219 um. M8 carries 36 horizontal straps of each net with the same width and pitch, ``VDD`` at y = 1.58 + 5.4n um and
``VSS`` at y = 4.28 + 5.4n um. These are the DEF of release 1.0 (``PINS`` and ``SPECIALNETS``), from the mesh settings
of ``flow/top/settings.tcl`` (``mesh_width``, ``mesh_pitch``, ``mesh_offset``). The block's own grid reaches down from
there (*Floorplan*, section Power grid).

The block expects flip-chip bumps on the chip's pad layer directly above it, in the pattern that its drop analysis
assumed. The sites come from ``bump_pitch``, ``bump_origin`` and ``bump_pad`` in ``flow/top/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - bump sites
     - 48 on a 50 um grid, at x = 19.4 + 50i (i = 0 to 11) and y = 24.0 + 50j (j = 0 to 3). A thirteenth column would
       lie off the block, so the pads end at x 577.4
   * - nets
     - ``VDD`` where i + j is even, ``VSS`` where it is odd, 24 of each
   * - pad
     - 16 um, landing on the M9 straps of its own net that lie wholly under it, three straps at 28 sites and two at 20
   * - feed points in sign-off
     - three points 6 um apart on each of those straps, 186 for each net (``[power]`` sources of
       ``signoff/jloc_top.toml``)

The feed points are written from the floorplan by ``make top-bump-sources`` (``build/jloc_top/bump_sources.toml``), and
``make check-bump-sources`` compares them with the sign-off configuration. In release 1.0 it passed with 186
``VDD`` and 186 ``VSS`` points as generated, and the top's drop analysis there fed each net at those 186 points.

A chip whose bump grid does not fall on these sites, or puts the nets the other way round, moves the feed points and
voids the drop figures below. The specification allows a static drop of 3% per rail at 1.25 times full-load power. Of
that, the block's limits give 1.6% to the top and 0.8% to each walker, counted from the bumps down. The drop between
the chip's supply and the bumps is the chip's own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - full-load power, workload window, TT
     - 100.38 mW (estimate)
     - release 1.0, top (``power_mw``)
   * - static drop at 1.25 times full load, top, ``VDD`` / ``VSS``
     - 0.52% / 0.64% (limit 1.6%, estimate)
     - ``make measure-ir``, release 1.0
   * - static drop at 1.25 times full load, walker, ``VDD`` / ``VSS``
     - 0.23% / 0.44% (limit 0.8%, estimate)
     - ``make measure-ir``, release 1.0
   * - static drop at 1.25 times full load, both levels, ``VDD`` / ``VSS``
     - 0.76% / 1.08% (limit 3%, estimate)
     - ``make measure-ir``, release 1.0
   * - standard-cell power, full load / idle / one walker busy, TT
     - 21.128 / 1.926 / 9.427 mW
     - ``make measure-power``, release 1.0


Layers and keep-outs
--------------------

The block uses every metal layer over its whole outline. Signals run on M1 to M7 in the top (M1 to M6 inside the
walkers), and M8 and M9 carry its power mesh only. The chip must place nothing inside the 616.6 by 196.3 um outline and
route nothing over it on M1 to M9. The abstract obstructs the outline on every layer that the block uses
(``flow/top/views.tcl`` writes it with occupied layers bloated). Only the bumps of the pattern above, on the pad layer,
may lie over the block. Chip signals reach the block only at its pins, on M5 from the south and on M4 from the west.

Inside, each walker and each of the top's three macros has a 2 um placement keep-out (``walker_halo`` and
``macro_halo``), which the chip does not see. The walkers' keep-outs reach the north edge, since the walkers end 1.132
um below it.


Test access
-----------

The block has three modes, and the chip selects them at the west pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mode
     - pins
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``mbist_en`` = 0
     - 800 MHz and 100 MHz
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both at 100 MHz (10 ns)
   * - ``bist``
     - ``mbist_en`` = 1 from before the reset release, ``scan_en`` = 0, ``test_mode`` = 0
     - 800 MHz and 100 MHz

Scan
~~~~

The block has 80 chains, each with its own ``scan_in`` and ``scan_out`` pin, and no chain mixes clocks. The lengths
below are those of the stitching reports of release 1.0 (``build/jloc_top/scan_chains.txt`` and
``build/jloc_walker/scan_chains.txt``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains (``scan_in`` / ``scan_out`` index)
     - owner
     - clock
     - flops per chain
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - top
     - ``core_clk``
     - 441
   * - 2, 4, 6, 8, 10, 12, 14
     - top
     - ``core_clk``
     - 442
   * - 15
     - top
     - ``ring_clk``
     - 280
   * - 16 + 16k to 30 + 16k
     - walker k
     - ``core_clk``
     - 337 or 338
   * - 31 + 16k
     - walker k
     - ``ring_clk``
     - 178

The longest chain has 442 flops, so one load takes 442 shift cycles, 4.42 us at 100 MHz. The chains are stitched by
location after placement, so their order and polarity change with every layout. In release 1.0, 36 of the 80 chains
invert between ``scan_in`` and ``scan_out`` (the seven top chains of 442 flops, the top's ring chain, and in each walker
the six chains of 338 flops and the ring chain), and the stitching reports give each chain's polarity. ``make
scan-shift`` shifts a random stream through every chain of the final netlists and traces each against the stitching
report, and in release 1.0 it passed for all 96 chains of both netlists, with both negative cases caught.

In ``shift`` every clock gate is open. The walkers' root gates, the register files' gates and every gate that
synthesis adds take ``test_mode`` on their test enable, and the top's region gates, its request, sample-catch and
sample-slot gates and each walker's input gate take ``scan_en``. ``test_mode`` also holds every SRAM enable low. In a
capture cycle (``scan_en`` = 0, ``test_mode`` = 1) the gates on ``scan_en`` follow their enables, which come from
registers on the chains, so the registers behind such a gate capture only when its scanned enable is set. Test patterns
must model these gates. No mode of sign-off times a capture cycle, and the project has run no capture and written no
test patterns.

Memory BIST
~~~~~~~~~~~

With ``mbist_en`` raised before the resets are released and held high, every macro wrapper runs March C- at speed on its
macro, all 19 in parallel. ``mbist_done`` rises when every macro of both levels has been tested, and ``mbist_fail`` is
high if any failed. Both are registered and hold until the next reset. The same results read as ``STATUS`` bits 3 and 4
over the ring, for the whole block at node 0 and for each walker at its own node. In ``bist`` the function ports are not
used, so the fabric and link partners keep their valid inputs low.

On the top's netlist of release 1.0, ``mbist_done`` rose 1,291 core cycles after the reset release, about 1.6 us at
800 MHz, and on the walker's 1,287 cycles (``make netlist-mbist``, which also checks that an injected macro fault raises
``mbist_fail``).


Hand-off views
--------------

``make handoff`` builds the views of the current release, 1.2, in ``build/handoff/jloc_top/`` from the final
databases, without rerunning any stage of the flow, and those of its 1.0 GHz grade in ``build/1ghz/handoff/``. It writes
the same views for the walker in ``build/handoff/jloc_walker/``, but the walkers are already inside the top's, so the
chip needs only the top's. Every view is read back once by a tool
that would consume it, and the target fails on any failed read. The read-back reports are in the ``check/`` folder
beside the views. None of the views is committed.

.. list-table::
   :header-rows: 1
   :widths: 16 26 32 26

   * - view
     - file
     - contents
     - use in the chip
   * - GDS
     - ``jloc_top.gds``
     - the sign-off GDS, the routed layout with the kit's cells and the walkers' layouts merged in, and an empty cell
       for each kit macro
     - the chip's GDS merge, DRC and LVS
   * - LEF
     - ``jloc_top.lef``
     - the abstract with size, signal pins on their layers, the M9 supply pins and obstructions by layer
     - floorplan, pin access and routing around the block
   * - Liberty
     - ``jloc_top_slow.lib``, ``jloc_top_typical.lib``, ``jloc_top_fast.lib``
     - one timing view each for SS, TT and FF, each written in a session of its own
     - chip timing with the block as one cell
   * - routed netlist
     - ``jloc_top.v``
     - the final netlist of the flow, with scan stitched
     - chip timing with parasitics, gate-level simulation, test patterns
   * - power-aware netlist
     - ``jloc_top_pg.v``
     - the same netlist with the ``VDD`` and ``VSS`` connections of every cell and macro, without fill, decap and tap
       cells, as LVS reads it
     - chip LVS and power-aware simulation
   * - SPEF
     - ``jloc_top_slow.spef``, ``jloc_top_typical.spef``, ``jloc_top_fast.spef``
     - the extracted parasitics of the routed layout, one file for each extraction corner of sign-off
     - chip timing through the block with the routed netlist
   * - SDC
     - ``jloc_top_func.sdc``, ``jloc_top_shift.sdc``, ``jloc_top_bist.sdc``
     - each mode's constraints as sign-off reads them, with the port budgets' reference registers resolved
     - the block's constraints in chip timing, and the record of the boundary budgets

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics, and the corners differ only
through the cell libraries. The hand-off target in the build of release 1.0 wrote every view of both levels and read
each one back without a failure (runs record *Release 1.0*), and so did the one of release 1.1 (runs record *Release 1.1
ECO*).


The 1.0 GHz grade
-----------------

The 1.0 GHz grade (release 2.1 of release 1.2's sources, release 2.0 of release 1.1's) is the same block with the core
clock at 1.0 GHz, for a memory fabric at 8.0 Gb/s divided by eight. It keeps release 1.0's outlines, pins, pin order,
macro places, supply pins and keep-outs, so the chip's floorplan, grid hookup and routing take it without change, and
only the views below differ from the 800 MHz release's.

- **Clock.** ``core_clk`` runs at 1.0 GHz in ``func`` and ``bist``, and ``ring_clk`` and the scan shift clock stay at
  100 MHz.
- **Timing views.** Each grade has its own Liberty files. The grade's are written in ``build/1ghz/handoff/`` by
  ``make handoff`` (target ``handoff-1ghz``), beside the 800 MHz release's, with the same names. The abstract's pins are
  the 800 MHz walker's (``make check-lef-pins-1ghz`` compares them), so the LEF of either grade serves the chip's
  floorplan.
- **GDS and netlists.** Both levels are laid out anew, so the GDS, netlists and parasitics are the grade's own. The
  grade's cells include low- and super-low-threshold cells, whose implant layers the GDS carries, and spare gates.
- **Fabric budgets.** The outside delays that the block allows its partners keep their share of the period: 400 ps
  for a fabric input, 440 ps for a fabric output and 520 ps each way for the links, against 500, 550 and 650 ps at
  800 MHz. The fabric's and the links' own paths must meet these.
- **Limits counted in core cycles.** Every rule of *Interface* that counts core cycles keeps its count, so it is 20%
  shorter in time. The table gives them in nanoseconds for both grades. A fabric whose maximum response time is fixed
  in nanoseconds above 1.0 us cannot serve the 1.0 GHz grade: a later response falls outside the channel's response
  window and is dropped, and the walks parked on it never finish.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - rule
     - core cycles
     - 800 MHz
     - 1.0 GHz
   * - fabric's maximum response time
     - 1,000
     - 1.25 us
     - 1.0 us
   * - quiet window after a core reset, and a channel's response window
     - 1,024
     - 1.28 us
     - 1.024 us
   * - partners' reset releases apart, at most
     - 8
     - 10 ns
     - 8 ns
   * - first credit after a receiver's release
     - 16
     - 20 ns
     - 16 ns

The workload run counts the fabric's round trip in core cycles: every line response comes 200 core cycles after its
request and every sample response 80 cycles after. At 1.0 GHz these are 200 and 80 ns, 20% shorter than at 800 MHz, so
the grade's steps per 1,000 cycles (the full-load figure) assume a fabric that is 20% faster in time. Full load has every
walk hitting, so the figure does not depend on the round trip. A walker's sustained miss rate is its miss entries per
round trip. If the round trip stays at 250 ns, as at 800 MHz, it is 250 cycles at 1.0 GHz, and a walker with 24 entries
sustains 24 / 250 = 0.096 misses per cycle, 96 million per second, which is exactly its rate at 800 MHz (24 / 200 cycles
= 0.12 per cycle at 800 MHz). Miss-bound traffic therefore gains nothing from the faster clock, and hit traffic gains
the full 25%.

What is not signed off or only estimated
----------------------------------------

Both levels gave SIGNOFF PASS on the layouts of release 1.0, in ``make signoff`` and in the release runs, and every
target that the project measures itself is met, the partial-load power shares among them (idle 9.1% and one walker busy
44.6% of full load's standard-cell power). What stays estimated or unchecked is the following.

- The macros have typical timing and power views only. Their paths carry a 10% derate, and every figure that rests on
  them is an estimate, including the macros' share of the full-load power and the drop analysis that uses it.
- The kit has no layout for the macros, so the GDS holds empty cells in their place. DRC and LVS inside the macros are
  not checked, and real macro layouts must be merged in before tape-out.
- The kit has no antenna rules, so antennas are not judged.
- Flat timing across both levels (``make flat-timing``, release 1.0: +28.2 ps setup and +22.5 ps hold at SS,
  +343.5 ps setup and +8.6 ps hold at FF) times the pin paths against the mean arrival of the walkers' and the top's
  registers together, not the top's alone as sign-off does.
