Top: scan port budgets and the pin stage at its pins
=====================================================

The committed top flow had been timed against a stand-in walker abstract. With the
walker's own views from its flow (slow and fast, written from its final database), the
first placement of the top missed by 106 ps. The worst ends were the walkers' scan ports:

.. code-block:: text

   u_walker3/scan_en (jloc_walker)       570.89  677.15 -106.25 (VIOLATED)
   scan_out[77] (output)                 565.00  630.39  -65.39 (VIOLATED)
   u_walker2/scan_en (jloc_walker)       569.90  626.22  -56.32 (VIOLATED)
   scan_out[67] (output)                 565.00  589.10  -24.10 (VIOLATED)

Outside shift a scan output carries the last flop of its chain, and only the tester's
capture flop beside the west pins reads it. Walker 3's chains end inside walker 3 and
run about 560 um to the west edge, which takes some 650 ps at SS after the walker's
clock to output, so the 650 ps outside share that the constraints gave every scan
output could not fit. The scan ports have no budget in the specification. We now give
them 0.45 ns outside in func and bist (0.2 ns for scan inputs), with the reason in the
constraints and in the sign-off configuration, and keep half of the 10 ns period in
shift. In the flow's own mode scan_en and test_mode are timed over a shift cycle (eight
core periods), because sign-off holds them by case analysis in every mode and the
walkers' internal scan-enable trees take 380 ps of setup that no 1.25 ns cycle has to
carry.

The pin registers had been left to the placer, which put them a median of 42 um from
their pins. The placement script now finds each port's pin stage (its port buffer, the
inverters and buffers on the way and the registers that the pin feeds or that drive it)
and puts these cells on the free sites nearest the pin, two sites apart, before global
placement. They stay fixed through global placement, and the registers are then kept
from being sized or moved by timing repair, which otherwise pulled some of them (the
MBIST enable register, the ring reset synchronizer) hundreds of microns towards their
loads. The distances come from ``3_place_pins.rpt`` and, for the same pairs after hold
repair, ``6_eco_pins.rpt``:

.. list-table::
   :header-rows: 1

   * - run
     - pin registers
     - median
     - 90%
     - largest
   * - before (stand-in walker)
     - about 2,600
     - 42 um
     - not measured
     - not measured
   * - placed, pin stage placed by script
     - 2,622
     - 2.99 um
     - 3.89 um
     - 59.9 um

The largest distances belong to the top's 15 core scan flops. Each is both the register
behind a ``scan_in`` pin and the last flop of a chain behind a ``scan_out`` pin, and the
two pins sit 60 um apart on the west edge, so the flop stands beside its ``scan_in`` pin.

Placed timing after both changes, in the flow's mode on placement estimates: WNS
+24.1 ps, TNS 0, worst hold +2.8 ps (``3_place.log``).
