Floorplan
=========

The top is a 552 by 184 um rectangle with its long side south. Four walkers stand in a row along the north edge, a band of
top logic and wide buses runs below them along the whole south edge, and a 22 um column at each end holds the top's macros,
the clock and reset entry and the ring's turn. The sizes and margins behind these numbers are derived in the specification's
section on the floorplan. All coordinates below are in um from the lower-left corner of the level's outline, and the
floorplan scripts find every object by query and snap it to the placement grid.

Top outline
-----------

.. code-block:: text

        x = 0    22       140  152      270  282      400  412      530    552
   184  +-------+---------+----+---------+----+---------+----+---------+------+
        | west  | walker 0|chan| walker 1|chan| walker 2|chan| walker 3| east |
        | column|         | 12 |         | 12 |         | 12 |         |column|
    82  |       +---------+----+---------+----+---------+----+---------+      |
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
   * - die and core
     - 0, 0
     - 552 x 184
     -
     -
   * - walker 0
     - 22, 82
     - 118 x 102
     - R0
     - south, west, east
   * - walker 1
     - 152, 82
     - 118 x 102
     - R0
     - south, west, east
   * - walker 2
     - 282, 82
     - 118 x 102
     - R0
     - south, west, east
   * - walker 3
     - 412, 82
     - 118 x 102
     - R0
     - south, west, east
   * - ``u_queue`` (64x64)
     - 6.8, 30.0
     - 8.36 x 28.0
     - MY
     - east
   * - ``u_rob0`` (128x64)
     - 536.8, 10.0
     - 8.36 x 33.6
     - R0
     - west
   * - ``u_rob1`` (128x64)
     - 536.8, 46.0
     - 8.36 x 33.6
     - R0
     - west

Macros take only R0, R180, MX and MY. The kit's macros have every pin on their west edge, so the queue is mirrored (MY) to
face east along the band and the reorder-buffer banks stay in R0 to face west. Each macro has a 2 um keep-out on every side.
The band's height of 82 um is the planned value, and the first global route sets the final one (figure from run top_groute).
A change moves the walkers' row north and the die's north edge with it, and the die then widens by three times the change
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
     - x 0 to 22, full height
     - clock entry, reset synchronizers, top MBIST control and ``u_queue`` in the band part, ring pin registers and ring node 0
       beside walker 0
   * - band
     - x 22 to 530, y 0 to 82
     - pin stage in a strip along the south edge, the dispatcher, engine control, sample unit and reorder-buffer control in the
       middle (x about 230 to 320), return buses on M4 and M6
   * - channels
     - 12 um between walkers
     - the ring hop from each walker's east edge to the next one's west edge, ring clock and reset, power straps
   * - east column
     - x 530 to 552, full height
     - ``u_rob0`` and ``u_rob1`` in the band part, the ring's return register beside walker 3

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

The west edge holds 203 pins on M4 and M6.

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

.. code-block:: text

        x = 0                                                  118
   102  +-------------+---------------------------+-------------+
        | u_data0  MY |        rank unit          | u_data1  R0 |
        |   pins ->   |                           |   <- pins   |
    53  +-------------+                           +-------------+
   ring |             u_context   scheduler   u_tag             | ring
    in  |                MY      miss unit      R0              | out
        |           edge registers and fill registers           |
     0  +-------------------------------------------------------+
          rsp bytes 0 to 31 | control group | rsp bytes 32 to 63

.. list-table::
   :header-rows: 1
   :widths: 26 22 20 12 20

   * - object
     - lower-left
     - size
     - orientation
     - pins face
   * - die and core
     - 0, 0
     - 118 x 102
     -
     -
   * - ``u_data0`` (64x256)
     - 2.0, 53.2
     - 33.25 x 46.8
     - MY
     - east
   * - ``u_data1`` (64x256)
     - 82.75, 53.2
     - 33.25 x 46.8
     - R0
     - west
   * - ``u_context`` (128x64)
     - 42.0, 14.0
     - 8.36 x 33.6
     - MY
     - east
   * - ``u_tag`` (64x28)
     - 64.0, 36.0
     - 14.63 x 6.0
     - R0
     - west

The two data macros sit in the north corners with their pin edges facing each other, so both halves of a bucket meet in the
rank unit between them, 47.5 um wide. The context and tag macros face each other across the scheduler and the miss unit near
the centre. Each macro has a 2 um keep-out.

Walker pins
-----------

Every top-facing pin is on the south edge on M5, about 710 in all, in the band's bus order so that no two buses cross under
the walker.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - x
     - pins
   * - 2 to 45
     - ``mem_rsp_valid``, ``mem_rsp_tag``, ``mem_rsp_data`` bytes 0 to 31
   * - 45 to 73
     - control group: ``mem_req_*``, ``walk_*``, ``epoch``, ``smp_*``, ``core_clk``, ``core_rst_n``, ``mbist_*``, ``scan_*``,
       ``test_mode``
   * - 73 to 116
     - ``mem_rsp_data`` bytes 32 to 63

The ring enters on the west edge (``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``) and leaves on the east
edge (``ring_out_valid``, ``ring_out_data``), both at y 40 to 62 on M4 and M6, so each hop crosses its channel straight.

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
     - sparse vertical straps in the band, one VDD and VSS pair every 50 um
     - vertical straps, 12 um pitch
   * - M6
     - sparse horizontal straps in the band, two VDD and VSS pairs
     - horizontal straps, 12 um pitch, the supply pins
   * - M7
     - vertical straps onto the walkers' M6 pins and the band's M6 straps
     -
   * - M8, M9
     - mesh at 25 um pitch, every bump site on a strap
     -

Bumps sit on a 50 um grid, VDD and VSS on alternate sites. The band's straps are kept sparse so that the buses keep most of
M4 and M6. The pitches are the planned ones, and the drop analysis of each level confirms them (figure from run ir_walker),
(figure from run ir_top).

Clock entry
-----------

Both clocks enter on the west edge at y 36 to 48 and run east through the band. The core clock reaches each walker's clock
pin in the control group of its south edge, and the walker's root clock gate sits next to that pin. The ring clock leaves the
band through each channel to the walker's west edge beside ``ring_in``.
