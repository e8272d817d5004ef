Floorplan
=========

The top is a 616.6 by 196.3 um rectangle (121,039 um2, 3.14:1) with its long side south. Four walkers of 137.16 by
110.16 um stand in a row along the north edge, and a band of top logic and wide buses, 83.9 um high, runs below them
along the whole south edge. A column of about 16 um at each end of the walker row holds the clock and reset entry and
the ring pin registers (west) or only repeaters (east). The walker's size is derived below in `Walker outline`_, and
the top's follows from it. All coordinates are in um from the lower-left corner of the level's outline and are taken
from the final layouts that ``make walker-gds`` and ``make top-gds`` build. The floorplan scripts find every object by
query and snap it to the placement grid.

Top outline
-----------

.. code-block:: text

        x = 0  16.0    153.1 165.1   302.3 314.3   451.4 463.4   600.6 616.6
  196.3 +-----+---------+-----+---------+-----+---------+-----+---------+-----+
        |west | walker 0|chan | walker 1|chan | walker 2|chan | walker 3|east |
        |col. |         | 12  |         | 12  |         | 12  |         |col. |
   85.0 +-----+---------+-----+---------+-----+---------+-----+---------+-----+
        | queue rob0 rob1      band: pin stage, top logic and buses           |
        |                 dispatcher, sample unit, engine control             |
     0  +---------------------------------------------------------------------+
          west pins               south edge: fabric pin order

The width is the walker row and its two end columns. The height is the core margin, the band, the walker and the
1.132 um left above the row (the core margin and the rounding to rows and to the grid):

.. code-block:: text

   15.984 + 4 x 137.16 + 3 x 11.976 + 16.048 = 616.6 um
   1.08 + 83.928 + 110.16 + 1.132 = 196.3 um

The walker pitch is 137.16 + 12 um rounded down to the 0.048 um grid, 149.136 um, so each channel is 11.976 um wide.
The row is centred and its origin rounded down to the same grid, which leaves 15.984 um at the west end and 16.048 um at
the east end. The row's origin is the core's top edge less the walker's height, rounded down to the grid, which
gives y 85.008.

The first plan had 22 um end columns. With the wider walker they would make the die 628.6 um wide and about
123,400 um2, over the top's outline goal of 122,000 um2, so they were cut to about 16 um. The die is therefore 3.14:1
instead of 3:1. An exact 3:1 at this height would be 588.9 um wide and leave 2.2 um for each end column.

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
     - 616.6 x 196.3
     -
     -
   * - walker 0
     - 15.984, 85.008
     - 137.16 x 110.16
     - R0
     - south, west, east
   * - walker 1
     - 165.120, 85.008
     - 137.16 x 110.16
     - R0
     - south, west, east
   * - walker 2
     - 314.256, 85.008
     - 137.16 x 110.16
     - R0
     - south, west, east
   * - walker 3
     - 463.392, 85.008
     - 137.16 x 110.16
     - R0
     - south, west, east
   * - ``u_queue`` (64x64)
     - 7.056, 7.056
     - 8.36 x 28.0
     - MY
     - east
   * - ``u_rob0`` (128x64)
     - 27.408, 7.056
     - 8.36 x 33.6
     - MY
     - east
   * - ``u_rob1`` (128x64)
     - 47.760, 7.056
     - 8.36 x 33.6
     - MY
     - east

Macros take only R0, R180, MX and MY. The kit's macros have every pin on their west edge, so all three are mirrored (MY)
and stand in a row at the west end of the band, each pin edge facing east into a 12 um channel that opens to the band.
The reorder-buffer banks first stood unturned in the east column, and the router then left 661 violations at their
pins, where it met the macro's own M4 rails. Turned, they route clean (run record *Top: clock tree, routing, ECO round
and GDS*). Each macro has a 2 um keep-out on every side, and so has each walker.

The first global route, made with a stand-in walker abstract, used 59% of the horizontal tracks across the middle cut
(*Design review*, DR-9). The global route of the current top (``make top-groute``) counts 1,772 nets across the cut
at x 308.3 um, which take 61% of the usable tracks there. The figures by layer are in *Jabbah-LOC specification*,
section "Band tracks and cut counts".

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - region
     - extent
     - contents in the final layout
   * - band
     - x 0 to 616.6, y 0 to 85.0
     - the three register files in a row at its west end (x 7.1 to 56.1), the reorder-buffer control beside them, the
       pin stage in a strip along the south edge, and the interval queue logic, dispatcher, engine control and sample
       unit between x 34 and 405
   * - west column
     - x 0 to 16.0, y 85.0 to 196.3
     - the ring input's pin registers, the reset synchronizers, part of ring node 0, the clocks' root buffers and
       walker 0's clock leaf buffers, 1,111 cells in all, most of them hold and repeater buffers
   * - channels
     - 11.976 um between walkers
     - the clock leaf buffers of walkers 1 to 3, the ring hop from each walker's east edge to the next one's west edge,
       repeaters (75 cells in all three), power straps
   * - east column
     - x 600.6 to 616.6, y 85.0 to 196.3
     - 44 repeaters and no registers. Walker 3's ring output turns south here into the band, which carries it back
       west.

The end columns stand at the die edge and separate no two blocks, so they are not channels.

Top pins
--------

The south edge holds 2,520 pins in the fabric's order, all on M5, spread evenly from x 2.17 to 614.41 at a pitch of
0.240 or 0.288 um (every fifth or sixth M5 track). The return channels are interleaved byte by byte (byte 0 of walkers
0, 1, 2 and 3, then byte 1, and so on), with each channel's valid and tag just ahead of its byte 0. The narrow channels
sit together in the middle.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - group
     - x
     - pins
   * - return bytes 0 to 31
     - 2.17 to 257.63
     - 4 x (7 + 256)
   * - walker requests
     - 257.87 to 294.54
     - 4 x 38, walker 0 first
   * - interval link
     - 294.78 to 310.62
     - 66
   * - sample request
     - 310.86 to 326.41
     - 65
   * - sample response
     - 326.65 to 349.50
     - 95
   * - position link
     - 349.74 to 365.53
     - 66
   * - return bytes 32 to 63
     - 365.77 to 614.41
     - 4 x 256

The pin script builds this order from the port lists and reads none of it from this table.

The west edge holds 267 pins, all on M4, from y 2.17 to 194.12 at a pitch of 0.72 um. They are listed here from south
to north.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - y
     - pins
   * - 2.17 to 36.83
     - ``ring_out_data[47:0]`` (bit 47 southmost), ``ring_out_valid``
   * - 37.55 to 94.52
     - ``scan_out[79:0]`` (bit 79 southmost)
   * - 95.24 to 152.27
     - ``scan_in[79:0]`` (bit 79 southmost)
   * - 152.99 to 157.31
     - ``mbist_fail``, ``mbist_done``, ``mbist_en``, ``scan_en``, ``test_mode``, ``ring_rst_n``, ``core_rst_n``
   * - 158.03, 158.75
     - ``ring_clk``, ``core_clk``
   * - 159.47 to 194.12
     - ``ring_in_data[47:0]`` (bit 47 southmost), ``ring_in_valid``

The clocks, resets and ring input therefore enter beside the walker row, and the ring output and scan pins face the
band. The north and east edges have no pins.

Walker outline
--------------

The walker's outline goal is a die of 14,800 to 15,400 um2, sized so that cells, taps and macros fill 53% of the core
on the final layout, with a core margin of 1.08 um on every side. Walker sign-off 6 measured 4,245 um2 of cells and
taps on the final layout (4,193 um2 without taps), and the four macros take 2 x 1,556 + 281 + 88 = 3,481 um2. On the
previous outline of 127.17 by 110.16 um (core 125.01 by 108.0 um) these areas filled 57% of the core. The core they
need is

.. code-block:: text

   (4,245 + 3,481) / 0.53 = 14,577 um2 of core
   core 135.0 x 108.0 um = 14,580 um2 (2,500 sites of 0.054 um, 400 rows of 0.27 um)
   die 137.16 x 110.16 um = 15,110 um2

We kept the 400 rows and widened the walker, so that the top keeps its die height and its band. The final layout
measures 52.7% in release 1.0 (``make measure-util``: 4,201 um2 of cells and taps and 3,481 um2 of macros over 14,580
um2), and measured 52.8% at walker sign-off 7.

Three outlines of about the same core area were compared at the top's global route. These were layout trials, each
with a walker abstract from its own floorplan and the netlists of that time, and no run record keeps them. The last
row is the global route of the current top (``make top-groute``) on the final walker.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 13 11 13 15

   * - walker (um)
     - top (um)
     - top area (um2)
     - nets across middle cut
     - use of usable tracks
     - gcell edges over adjusted capacity
     - setup slack at global route
   * - 137.16 x 110.16 (wider)
     - 616.6 x 196.3
     - 121,039
     - 1,845
     - 65%
     - 19
     - +68.0 ps
   * - 127.17 x 118.80 (taller)
     - 588.8 x 204.94
     - 120,669
     - 1,839
     - 67%
     - 40
     - +90.3 ps
   * - 132.03 x 114.48 (between)
     - 604.0 x 200.62
     - 121,174
     - 1,884
     - 69%
     - 14
     - +12.1 ps
   * - 137.16 x 110.16, current top
     - 616.6 x 196.3
     - 121,039
     - 1,772
     - 61%
     - 23
     - +9.7 ps

The wider walker used the least of the middle cut and kept the band's height, so we chose it. The taller one had more
setup slack but twice as many gcell edges over capacity and a taller top.

.. code-block:: text

          x = 0   34.3                                        102.8   137.2
   110.2  +--------+----------------------------------------------+--------+
          | u_data0|            scheduler, rank unit              | u_data1|
          | MY   ->|                                              |<-   R0 |
    62.3  +--------+                                              +--------+
 controls |           u_context ->   pipeline   <- u_tag    miss unit      |
 clocks   |              MY                        R0                      | ring
 ring in  |        input buffer, fill registers, ring node, sample out     | out
       0  +----------------------------------------------------------------+
            rsp valid, tag, bytes 0 to 63  | req, walk, smp, epoch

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
     - 137.16 x 110.16
     -
     -
   * - ``u_data0`` (64x256)
     - 1.080, 62.256
     - 33.25 x 46.8
     - MY
     - east
   * - ``u_data1`` (64x256)
     - 102.816, 62.256
     - 33.25 x 46.8
     - R0
     - west
   * - ``u_context`` (128x64)
     - 45.072, 20.544
     - 8.36 x 33.6
     - MY
     - east
   * - ``u_tag`` (64x28)
     - 79.968, 30.240
     - 14.63 x 6.0
     - R0
     - west
   * - root clock gate
     - 3.240, 29.970
     -
     -
     -

The two data macros sit in the north corners with their pin edges facing each other, so both halves of a bucket meet in
the 68.5 um between them, where the scheduler and the rank unit are placed. The context and tag macros face each other
across the pipeline stages near the centre, 26.5 um apart, and the miss unit lies east of the tag macro. With the wider
core, ``u_data1`` moved east with the core's edge (by 9.99 um) and ``u_context`` and ``u_tag`` by about 5 um, so they
stay near the centre. ``u_data0`` did not move. Only R0 and MY are used, and every macro origin lies on the 0.048 um
pitch, so the macro pins stay on the M4 tracks. Each macro has a 2 um keep-out. The root clock gate sits beside the
``core_clk`` pin, so the whole gated tree starts at the west edge.

Walker pins
-----------

The top-facing buses are on the south edge on M5, 687 pins at a pitch of 0.144 um (every third track), in the band's
bus order so that no two buses cross under the walker. The rows start at the west corner, so the east 34 um of the
south edge carry no pins. The clocks, resets, test pins and the ring are on the side edges on M4, at a pitch of
0.192 um within each group.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - edge
     - position (um)
     - pins
   * - south
     - x 1.98 to 76.57
     - ``mem_rsp_valid``, ``mem_rsp_tag``, ``mem_rsp_data`` bytes 0 to 63 (519)
   * - south
     - x 78.73 to 102.78
     - ``mem_req_*``, ``walk_*``, ``smp_*``, ``epoch`` (168)
   * - west
     - y 7.98 to 15.28
     - ``core_rst_n``, ``ring_rst_n``, ``mbist_*``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - west
     - y 30.01 and 37.98
     - ``core_clk``, ``ring_clk``
   * - west
     - y 42.01 to 51.23
     - ``ring_in_valid``, ``ring_in_data``
   * - east
     - y 42.01 to 51.23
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

Bumps sit on a 50 um grid, VDD and VSS on alternate sites. The current top has 48 sites (``make top-bump-sources``),
24 of each, the first (VDD) at x 19.4, y 24.0 beside the register-file row. M8 and M9 carry no signals, so each is a dense mesh, and a bump's 16 um pad
lands on the two or three M9 straps of its own net under it. Sign-off feeds each pad at three points 6 um apart on each
such strap. ``make top-bump-sources`` writes those points from the floorplan, and ``make check-bump-sources`` fails when
the sign-off configuration lists other ones. The band's M5 and M6 straps are kept sparse so that the buses keep most of
M4 and M6.

The first layout's grid (M8 and M9 straps 1.6 um wide, one of each net every 50 um) dropped 12.8% at a register file
in sign-off, and its feed points put a bump of each net at every crossing of its own straps, twice as many bumps as
the 50 um grid allows. The sign-off analysis joins each walker's whole current to its M6 pins along the walker's
centre line, so the top's grid over each walker has to spread that current. The denser M7 straps over the walkers and
the dense M8 and M9 mesh are what brought the walkers' points and the register files within the top's share in trial
analyses on the first layout's database (scratch runs, not committed). On the layout of top sign-off 7, which still had
the previous outline of 588.8 by 196.3 um, the drop is 0.90% on VDD and 1.13% on VSS, against the top's share of 1.6%.

Clock entry
-----------

Both clocks enter on the west edge beside the walker row, ``ring_clk`` at y 158.03 and ``core_clk`` at y 158.75. Their
root buffers sit in the west column next to the pins, and the trunks drop into the band and run east along it. The core
clock reaches each walker's ``core_clk`` pin on its west edge at y 115.02 (30.01 in the walker) from a leaf buffer in the
channel west of that walker, or in the west column for walker 0, and the walker's root clock gate sits next to that pin.
The ring clock takes the same way to the walker's ``ring_clk`` pin at y 122.99 (37.98 in the walker), beside
``ring_in``.
