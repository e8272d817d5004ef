Top: sign-off 8, SIGNOFF FAIL on clock slew
===========================================

The top's part of the same clean-checkout run as walker sign-off 7 (commit 7ff7528, ``make signoff
SIGNOFF_FLAGS=--record``): the top rebuilt from synthesis to GDS on that walker's views, then ``signoff run
signoff/jloc_top.toml -j 8 --record``.

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 1811 s
         fail slew/func/TT: 71.673 ps (at most 60), u_queue.u_bist.op_write$_SDFFE_PP0P_/CLK; 15 of 6908 pins over
         fail slew/shift/TT: 71.673 ps (at most 60), u_queue.u_bist.op_write$_SDFFE_PP0P_/CLK; 15 of 6908 pins over
         fail slew/bist/TT: 71.673 ps (at most 60), u_queue.u_bist.op_write$_SDFFE_PP0P_/CLK; 15 of 6908 pins over
   PASS  drc          3 of 3 items passed, 3020 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL jloc_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed, electrical included: the ECO round's slew repair of commit 7ff7528 had closed the 343 ps
bank-gate enable that a layout check of the previous layout had found.

Cause and fix
-------------

The fifteen pins over the limit are the memory test registers behind the interval queue's clock gate and the queue's two
clock pins. The flow hung each register file's clock pins on the leaf of its nearest register and made that leaf's
buffer the root buffer, which passed in top sign-off 7. With the region gates the leaf behind the queue's gate is a small
one, and the two pins' 50 fF still left 72 ps of slew at the typical corner. Commit f0d9b02 gives each register file a
root buffer of its own beside its pin edge, fed from the net that feeds the nearest register's leaf buffer, as the walker
does for its SRAMs. A clock, electrical and slack run on that layout (``--only``) passed all three, and the ECO round
moved from +22.1 ps to +54.8 ps of setup and +8.4 to +9.6 ps of hold.

==============================  =====================  =====================
figure                          top sign-off 7         this run
==============================  =====================  =====================
die                             588.8 x 196.3 um       616.6 x 196.3 um
die area (goal <= 122,000)      115,581 um2            121,039 um2
setup slack, SS                 +89.1 ps               +20.8 ps
hold slack, FF                  +10.8 ps               +7.1 ps
worst clock slew, TT            within 60 ps           71.7 ps (limit 60)
clock latency, SS               673 ps                 762 ps
clock skew                      37.1 ps                56.0 ps
IR drop                         0.90% / 1.13%          1.11%
power, workload window          103.0 mW               100.9 mW
cell area                       6,524 um2              7,143 um2
placed instances                48,539                 55,971
synthesis cells                 17,481                 17,761
DRC violations                  0                      0
mutants killed, control         96.7%, 90.0%           93.3%, 90.0%
==============================  =====================  =====================

The project's own checks started after it in the same run: the floorplan checks of both levels, the bump feed points,
the four-state reset runs (13 cases), scan shift through all 96 chains and the measurements began on this layout and were
stopped once the fix was made, so that they run on the fixed layout instead (runs record *Top: sign-off 9*).
