Floorplan
=========

The top is a 588.8 by 196.3 um rectangle with its long side south. Four walkers stand in a row along the north edge, a band
of top logic and wide buses about 84 um high runs below them along the whole south edge, and a 22 um column at each end holds
the top's macros, the clock and reset entry and the ring's turn. The sizes and margins behind these numbers are derived in
the specification's section on the floorplan for a walker of 118 by 102 um. The walker came out at 127.17 by 110.16 um, and
the die grew with it at the same ratio of 3:1. The walker row is centred, its pitch rounded down to the 0.048 um grid. All coordinates below are in um from the lower-left corner of the level's outline, and the
floorplan scripts find every object by query and snap it to the placement grid.

Top outline
-----------

.. code-block:: text

        x = 0    22.1     149.3 161.2   288.4 300.4   427.6 439.5   566.7  588.8
  196.3 +-------+---------+----+---------+----+---------+----+---------+------+
        | west  | walker 0|chan| walker 1|chan| walker 2|chan| walker 3| east |
        | column|         | 12 |         | 12 |         | 12 |         |column|
   85.1 |       +---------+----+---------+----+---------+----+---------+      |
        | queue |                 band: top logic and buses               | rob0 |
        |       |          dispatcher, sample unit, rob control           | rob1 |
     0  +-------+---------------------------------------------------------+------+
          west pins                  south edge: fabric pin order

.. list-table::
   :header-rows: 1
   :widths: 26 22 20 12 20

   * - object
     - lower-left
     - size
     - orientation
     - pins face
   * - die
     - 0, 0
     - 588.8 x 196.3
     -
     -
   * - walker 0
     - 22.080, 85.056
     - 127.17 x 110.16
     - R0
     - south, west, east
   * - walker 1
     - 161.232, 85.056
     - 127.17 x 110.16
     - R0
     - south, west, east
   * - walker 2
     - 300.384, 85.056
     - 127.17 x 110.16
     - R0
     - south, west, east
   * - walker 3
     - 439.536, 85.056
     - 127.17 x 110.16
     - R0
     - south, west, east
   * - ``u_queue`` (64x64)
     - 7.056, 7.056
     - 8.36 x 28.0
     - MY
     - east
   * - ``u_rob0`` (128x64)
     - 27.4, 7.056
     - 8.36 x 33.6
     - MY
     - east
   * - ``u_rob1`` (128x64)
     - 47.8, 7.056
     - 8.36 x 33.6
     - MY
     - east

Macros take only R0, R180, MX and MY. The kit's macros have every pin on their west edge, so all three are mirrored (MY) and
stand in a row at the west end of the band, each pin edge facing east into a 12 um channel that opens to the band. The
reorder-buffer banks first stood unturned in the east column, and the router then left 661 violations at their pins, where
it met the macro's own M4 rails; turned, they route clean (run record *Top: clock tree, routing, ECO round and GDS*). Each
macro has a 2 um keep-out on every side.
The band reaches from the core's lower edge to the walker row at y 85.056. The first global route, made with a stand-in
walker abstract, used 59% of the horizontal tracks across the middle cut (*Design review*, DR-9), and the route on the
routed walker confirms the height or changes it. A change moves the walkers' row north and the die's north edge with it, and the die then widens by three times the change
to stay at 3:1, the extra width going to the end columns.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - region
     - extent
     - contents
   * - west column
     - x 0 to 22.1, full height
     - clock entry, reset synchronizers, top MBIST control, ring pin registers and ring node 0
       beside walker 0
   * - band
     - x 22.1 to 566.7, y 0 to 85.1
     - the three register files in a row at its west end, pin stage in a strip along the south edge, the dispatcher, engine control, sample unit and reorder-buffer control in the
       middle, return buses on M4 and M6
   * - channels
     - 11.98 um between walkers
     - the ring hop from each walker's east edge to the next one's west edge, ring clock and reset, power straps
   * - east column
     - x 566.7 to 588.8, full height
     - the ring's return register beside walker 3

The end columns stand at the die edge and separate no two blocks, so they are not channels.

Top pins
--------

The south edge holds 2,520 pins in the fabric's order on M5 and M7. The return channels are interleaved byte by byte (byte 0
of walkers 0, 1, 2 and 3, then byte 1, and so on), with each channel's valid and tag beside its byte 0. The request channels,
the sample channel, the interval link and the position link sit together in the middle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - group
     - x
     - pins
   * - return bytes 0 to 31
     - 0 to 227
     - 4 x (7 + 256)
   * - middle group
     - 227 to 325
     - 4 x 38 request, 160 sample, 66 interval, 66 position
   * - return bytes 32 to 63
     - 325 to 552
     - 4 x 256

The split of the return bytes around the middle group follows the fabric's order, and the pin script reads that order from
its list instead of from this table.

The west edge holds 267 pins on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - y
     - pins
   * - 2 to 34
     - ``scan_in[79:0]``, ``scan_out[79:0]``
   * - 36 to 48
     - ``mbist_en``, ``mbist_done``, ``mbist_fail``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``core_clk``, ``ring_clk``,
       ``ring_rst_n``
   * - 52 to 80
     - ``ring_out_valid``, ``ring_out_data[47:0]``
   * - 100 to 140
     - ``ring_in_valid``, ``ring_in_data[47:0]``

The north and east edges have no pins.

Walker outline
--------------

The walker is 127.17 by 110.16 um, whole sites and rows, sized for 53% utilization of its core by cells, taps and macros
after scan insertion. Its core has a margin of 1.08 um on every side.

.. code-block:: text

          x = 0                                                        127.2
   110.2  +---------------+-------------------------------+---------------+
          | u_data0    MY |          rank unit            | u_data1    R0 |
          |   pins ->     |                               |    <- pins    |
    62.3  +---------------+                               +---------------+
 controls |               u_context    scheduler    u_tag                 |
 clocks   |                  MY        miss unit     R0                   | ring
 ring in  |             edge registers and fill registers                 | out
       0  +---------------------------------------------------------------+
            rsp valid, tag, bytes 0 to 63       | req, walk, smp, epoch

.. list-table::
   :header-rows: 1
   :widths: 26 22 20 12 20

   * - object
     - lower-left
     - size
     - orientation
     - pins face
   * - die
     - 0, 0
     - 127.17 x 110.16
     -
     -
   * - ``u_data0`` (64x256)
     - 1.080, 62.256
     - 33.25 x 46.8
     - MY
     - east
   * - ``u_data1`` (64x256)
     - 92.826, 62.256
     - 33.25 x 46.8
     - R0
     - west
   * - ``u_context`` (128x64)
     - 40.068, 20.544
     - 8.36 x 33.6
     - MY
     - east
   * - ``u_tag`` (64x28)
     - 74.952, 30.240
     - 14.63 x 6.0
     - R0
     - west
   * - root clock gate
     - 3.240, 29.970
     -
     -
     -

The two data macros sit in the north corners with their pin edges facing each other, so both halves of a bucket meet in the
rank unit between them, 58.5 um wide. The context and tag macros face each other across the scheduler and the miss unit near
the centre. Only R0 and MY are used, and every macro origin lies on the 0.048 um pitch, so the macro pins stay on the M4
tracks. Each macro has a 2 um keep-out. The root clock gate sits beside the ``core_clk`` pin, so the whole gated tree starts
at the west edge.

Walker pins
-----------

The top-facing buses are on the south edge on M5, 687 pins at a pitch of 0.144 um, in the band's bus order so that no two
buses cross under the walker. The clocks, resets, test pins and the ring are on the side edges on M4.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - edge
     - position (um)
     - pins
   * - south
     - x 2 to 77
     - ``mem_rsp_valid``, ``mem_rsp_tag``, ``mem_rsp_data`` bytes 0 to 63
   * - south
     - x 79 to 103
     - ``mem_req_*``, ``walk_*``, ``smp_*``, ``epoch``
   * - west
     - y 8 to 16
     - ``core_rst_n``, ``ring_rst_n``, ``mbist_*``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - west
     - y 30 and 38
     - ``core_clk``, ``ring_clk``
   * - west
     - y 42 to 52
     - ``ring_in_valid``, ``ring_in_data``
   * - east
     - y 42 to 52
     - ``ring_out_valid``, ``ring_out_data``

The ring enters and leaves at the same heights, so each hop crosses its channel straight.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - layer
     - top
     - walker
   * - M1, M2
     - rails along the cell rows in the band and end columns
     - rails along the cell rows
   * - M5
     - sparse vertical straps, 0.12 um wide, one VDD and VSS pair every 10.8 um; over each register file a pair
       every 2.16 um onto its M4 supply pins
     - vertical straps, 2.7 um pitch, so that at least three pairs cross the context register file
   * - M6
     - sparse horizontal straps, 0.288 um wide, one pair every 10.8 um; over each register file a pair every 2.16 um
     - horizontal straps, 5.4 um pitch, the supply pins
   * - M7
     - vertical straps, 0.544 um wide: one pair every 10.8 um over the band, every 5.4 um over the walkers onto their
       M6 pins, every 2.16 um over the register files
     -
   * - M8, M9
     - dense mesh of alternating VDD and VSS straps, 1.6 um wide at a 5.4 um pitch (1.1 um apart)
     -

Bumps sit on a 50 um grid, VDD and VSS on alternate sites: 48 sites over the die, 24 of each, the first (VDD) at
x 19.4, y 24.0 over the register-file row. M8 and M9 carry no signals, so each is a dense mesh, and a bump's 16 um pad
lands on the two or three M9 straps of its own net under it. Sign-off feeds each pad at three points 6 um apart on
each such strap; ``make top-bump-sources`` writes those points from the floorplan, and ``make check-bump-sources``
fails when the sign-off configuration lists other ones. The band's M5 and M6 straps are kept sparse so that the buses
keep most of M4 and M6.

The first layout's grid (M8 and M9 straps 1.6 um wide, one of each net every 50 um) dropped 12.8% at a register file
in sign-off, and its feed points put a bump of each net at every crossing of its own straps, twice as many bumps as
the 50 um grid allows. The sign-off analysis joins each walker's whole current to its M6 pins along the walker's
centre line, so the top's grid over each walker has to spread that current: the denser M7 straps over the walkers
and the dense M8 and M9 mesh are what brought the walkers' points and the register files within the top's share in
trial analyses on the first layout's database (scratch runs, not committed). On the layout of top sign-off 7 the drop is 0.90% on
VDD and 1.13% on VSS, against the top's share of 1.6%.

Clock entry
-----------

Both clocks enter on the west edge at y 36 to 48 and run east through the band. The core clock reaches each walker's clock
pin on its west edge at y 30, through the channel west of the walker (the west column for walker 0), and the walker's root
clock gate sits next to that pin. The ring clock takes the same way to the walker's ``ring_clk`` pin at y 38, beside
``ring_in``.
