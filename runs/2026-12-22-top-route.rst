Top: clock tree, routing, ECO round and GDS
===========================================

The top now runs from placement through its clock tree, a global route with repairs,
detailed routing on M2 to M7, an ECO round on the routed database and a final database
with fillers, and its GDS is merged with the walker's. Every stage saves its database
(``4_cts``, ``5_1_groute``, ``5_route``, ``6_eco``, ``7_final``). The top works on its own copy
of the walker's hand-off files, so that a walker rebuilt during a top run cannot mix two
walkers in one layout, and writes the walker's typical view, which the walker flow does
not, from that copy.

.. image:: 2026-12-22-top-layout.png
   :width: 100%

Clock tree
----------

The register files' clock pins leave the tree builder's view and are hung afterwards on
the leaf net of the nearest register that shared their clock net. The walkers stay on the
tree as sinks, and the tree builder clocks each walker pin earlier by the latency in the
walker's model (332 ps at SS), so that the registers on both sides of the band meet. The
price is a deep tree: the top's registers sit 540 to 900 ps behind the clock pin at SS,
and the 5% derates on that latency cost about 100 ps of hold at every input pin register
(input delay -min 0 from the mean arrival). Hold repair put in about 17,700 buffers, most
of them behind the south pins.

A first version hung each register file on the nearest register of the same clock port,
which could be one behind a clock gate. Sign-off's timing run on that layout showed it as
a 0.80 ns slew at the ``u_engine`` shadow registers and a pulse-width miss of 131 ps:

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst u_engine.text_length_shadow[6]$_DFFE_PP_/CLK 0.8049 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst clockgate$_750/GCLK 52.92 fF (at most 46.08)
   fail pulse_width/func/SS: -0.13059 ns (at least 0), u_engine.text_length_shadow[6]$_DFFE_PP_/CLK

The register files' clocks had moved behind clock gates, which also changes the function.
The script now takes only registers on the macro pin's own net.

Routing
-------

The first detailed route left 6,205 router markers. 5,544 of them were the port pins,
drawn twice the layer's width, which breaks the M4 and M5 width tables (and leaves a
wire of too small an area once the pins are taken away). The pins now take the layer's own
pin size. The other 661 sat at the pins of the two reorder-buffer banks, which stood
unturned (R0) in an east column: the router met the macro's own M4 rails at every pin,
while the turned (MY) queue routed clean. All three register files now stand turned in a
row at the west end of the band, each pin edge facing a 12 um channel that opens to the
band. The route then closed with no marker.

The middle cut, read from the final global route, carries 1,870 nets, 70% of the usable
M2, M4 and M6 tracks (it was 1,606 and 56% before the clock tree and hold buffers). 52
gcell edges exceed the 25% adjusted capacity, all with free tracks left.

Figures
-------

Flow reports, flow mode, both corners in one session:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - DRC
     - area (um2)
   * - placement
     - +73.7
     - 0
     - +3.0
     - not routed
     - 61,604
   * - clock tree
     - -135.8
     - -10,509
     - +10.0
     - not routed
     - 63,626
   * - global route
     - -143.0
     - -13,745
     - +8.6
     - not routed
     - 64,012
   * - detailed route
     - -7.5
     - -14.9
     - +8.9
     - 0
     - 64,012
   * - ECO round
     - +0.04
     - 0
     - +8.9
     - 0
     - 64,044

Setup reads far worse on global routes than once extracted. The worst paths before
routing all run from a ``mem_w<k>_rsp_valid`` pin to the clock gates of that channel's
return-data pin registers: the RTL enables those 512 registers with the raw pin, whose
pin stands by byte 0 at the west end, so the enable crosses the whole 580 um edge in the
cycle that the fabric's 500 ps input budget leaves, to clock gates that sit early in the
tree. Sign-off's timing run on the previous layout showed 1.1 ps of setup missed there
(``mem_w2_rsp_valid`` to ``clockgate$_419/ENA``), and the whole run on this layout 35 ps.
No layout change closes this for good: the RTL has to enable those registers from the
registered valid, one cycle later, or load them on every cycle.

Sign-off
--------

``signoff run signoff/jloc_top.toml -j 4 --out build/signoff/jloc_top`` (the whole run,
started at 23:47) gave, as far as it had come when this record was written:

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, crossings, rtl, lvs, coverage,
         parasitics, electrical, corners, bench, macros
   FAIL  slack        61 of 63 items passed
         fail setup/func/SS: -0.035244 ns (at least 0), mem_w1_rsp_valid to clockgate$_164/ENA;
              94 of 18640 endpoints miss, by 1.643 ns in all
         fail setup/bist/SS: the same
   ERROR power, ir    power.from_ns must be a time within the run's 71763 ns, or the name
                      of a FIGURE that the run prints

The power window named ``bench_window_start_ns`` and ``bench_window_end_ns``, where the
top's bench prints ``window_start_ns`` and ``window_end_ns``. With that mended, ``--only
power,ir`` (``build/signoff/top_power1``) passed power and failed the drop, with the
worst points on the register files at the west end:

.. code-block:: text

   fail drop/VDD: 12.804 % (at most 1.6), 89.6 mV at u_queue.u_macro (11.236, 20.976)
   fail drop/VSS: 4.023 % (at most 1.6), 28.2 mV at u_rob1.u_macro (51.94, 23.616)

Clocks, sdc, constrained, exceptions, equivalence, gate simulation, mutants and the
deck's DRC had not reported when this record was written. Worst hold over every mode is
+9.3 ps at FF. ``--only placement,macros,grid,routing,antenna,levels`` on the same
layout passed routing and failed levels, because the walker's own whole run says FAIL.

Pin registers after the ECO round, for the same pairs that placement found: 2,622, median
3.19 um from their pin, 90% within 4.39 um, largest 59.8 um (``6_eco_pins.rpt``).

What was not run or failed is listed with the sign-off verdicts in the project's pending
list.
