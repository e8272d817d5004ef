Integration notes
=================

Jabbah-LOC is delivered as one hard block, ``jloc_top``, which already contains its four walker partitions. The chip places
four copies, one beside each HBM3 stack, with the south edge toward the memory fabric. This note lists what the chip must
provide and what it gets. Ports, formats and the rules at each port are specified in *Interface*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - clock
     - frequency
     - source and use
   * - ``core_clk``
     - 800 MHz
     - the HBM3 clock at 6.4 Gb/s divided by eight, the same clock as the fabric and both links
   * - ``ring_clk``
     - 100 MHz
     - the register ring, asynchronous to ``core_clk``
   * - both in ``shift``
     - 100 MHz
     - from the tester

Both clocks enter on the west edge. The block generates no clock of its own and needs no phase relation between the two. The
port budgets count from the mean arrival of each clock at the block's port registers, so the chip's tree must allow for the
block's insertion delay: 673 ps from the clock pin to the registers in top sign-off 7.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - outside delay in
     - outside delay out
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

Resets
------

``core_rst_n`` and ``ring_rst_n`` are low active. Each may be asserted at any time, without regard to its clock, and its
release is synchronized inside the block. Logic resets synchronously, so each clock must run while its reset is held.

- Hold ``core_rst_n`` low for at least 16 core cycles and ``ring_rst_n`` for at least 4 ring cycles, with both clocks running.
  The walkers see each reset one stage later than the top, and each register must see it on at least one edge.
- At power-up, assert both resets together and keep them overlapping for at least 16 core cycles. The reset epoch is cleared
  only while both are asserted.
- The interval sender, the position sink and the memory fabric share ``core_rst_n`` with the block. Their releases may differ
  from the block's by at most 8 core cycles.
- The fabric must deliver every response within 1,000 core cycles of its request. After each core reset the block sends no
  memory request for 1,024 cycles and drops whatever arrives in that time.
- A ring master waits 4 ring cycles after ``ring_rst_n`` rises before it sends a frame.

Release ordering
~~~~~~~~~~~~~~~~

The two resets may be released in either order. We suggest releasing ``ring_rst_n`` first, so that software can write the
configuration while the core is still in reset, and then ``core_rst_n``. The epoch then starts at 1 instead of 0, and no
function depends on which. After the core release the block needs a little over 1,024 core cycles (the quiet window, with the
tag sweep inside it, and the return of the first walk credits) before the first row is dispatched, and interval credits start
16 cycles after the release, as soon as the engine is enabled.

A core reset alone leaves the configuration and the ring as they are. A ring reset alone
clears the configuration and stops the engine after it drains.

Pin edges
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - edge
     - pins
     - layers
     - contents
   * - south
     - 2,520
     - M5, M7
     - the four walker channels, sample channel, interval link and position link in the fabric's pin order
   * - west
     - 267
     - M4, M6
     - clocks, resets, ring, scan and MBIST pins
   * - north, east
     - none
     -
     -

Every south pin is registered next to the pin inside the block. The return channels are interleaved byte by byte over the
whole south edge, and the block's pin order is the fabric's, so the chip's wires from the fabric run straight south.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at the slow corner). Its supply pins are the M9 mesh
under the bump sites, a 50 um grid with ``VDD`` and ``VSS`` on alternate sites. Signals use M1 to M7, so M8 and M9 carry
power only and the chip may route nothing over the block on them. The block's share of the static drop is 1.6% for the top
and 0.8% inside each walker at full-load power, 3% at 1.25 times that power. The full-load figure is
103.0 mW in the workload window at the typical corner, 98.4 mW of it in the macros and the walkers (top sign-off 7).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mode
     - pins
     - use
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``mbist_en`` = 0
     - normal operation
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns
     - scan shift through 80 chains of at most 500 flops: 338 on each walker core chain, 178 on each walker ring chain,
       and 280 to 441 on the top's own 16 chains (``make scan-shift``, layout of top sign-off 7)
   * - ``bist``
     - ``mbist_en`` = 1 from before the reset release, ``scan_en`` = 0, ``test_mode`` = 0
     - March C- on all 19 macros at speed, result on ``mbist_done`` and ``mbist_fail`` and in ``STATUS`` bits 3 and 4

In ``bist`` the function ports are not used, so the fabric and link partners keep their valid inputs low. Scan chains 0 to 15
belong to the top, and chains 16 + 16k to 31 + 16k to walker k, of which the last one of each walker is on ``ring_clk``.

Hand-off views
--------------

The Makefile builds the following for ``jloc_top``, and the same for ``jloc_walker``, which the top's own build uses. None of
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the routed layout with the walkers and the macros' layouts merged in
   * - LEF
     - the abstract: outline, pins with their layers, supply pins, obstructions
   * - Liberty
     - one timing view each for SS, TT and FF, each written in a session of its own from an SDC without driving cells
   * - netlist
     - the final Verilog netlist with scan stitched
   * - SPEF
     - the extracted parasitics of the routed layout
   * - SDC
     - one file each for ``func``, ``shift`` and ``bist``

Figures that rest on the macros' typical-only views are estimates. The sign-off state of each level is given in the README.
