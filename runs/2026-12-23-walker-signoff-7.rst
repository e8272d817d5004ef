Walker: sign-off 7, SIGNOFF PASS
================================

First whole run on the new outline (137.16 x 110.16 um) and the region-gated RTL, run by ``make signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit 7ff7528 with an empty build folder, which rebuilt the walker from
synthesis to GDS and then ran ``signoff run signoff/jloc_walker.toml -j 8 --record``. The walker's RTL, constraints and
flow have not changed since that commit, and the later commits change only the top's ECO and clock scripts and the
documents. The run wrote the walker's rows of ``runs/signoff.csv``.

.. image:: 2026-12-23-walker-layout.png
   :width: 100%

.. code-block:: text

   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 109 s
   PASS  crossings    8 of 8 items passed, 126 s
   PASS  routing      6 of 6 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 327 s
   PASS  corners      14 of 14 items passed, 327 s
   PASS  slack        54 of 54 items passed, 328 s
   PASS  coverage     3 of 3 items passed, 626 s
   PASS  rtl          7 of 7 items passed, 822 s
   PASS  drc          3 of 3 items passed, 963 s
   PASS  macros       15 of 15 items passed, 963 s
   PASS  bench        15 of 15 items passed, 982 s
   PASS  power        4 of 4 items passed, 987 s
   PASS  exceptions   3 of 3 items passed, 1008 s
   PASS  clocks       24 of 24 items passed, 1008 s
   PASS  constrained  26 of 26 items passed, 1008 s
   PASS  sdc          33 of 33 items passed, 1010 s
   PASS  gatesim      22 of 22 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS jloc_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean checkout, which has no locked copy beside it; ``signoff lock`` in the
working repository passes with both limits files equal.

==============================  =====================  =====================
figure                          walker sign-off 6      this run
==============================  =====================  =====================
die                             127.17 x 110.16 um     137.16 x 110.16 um
die area (goal 14,800-15,400)   14,009 um2             15,110 um2
utilization, final layout       57.2%                  52.8%
setup slack, SS                 +78.3 ps               +81.8 ps
hold slack, FF                  +10.4 ps               +10.7 ps
cell area                       4,193 um2              4,166 um2
placed cells                    27,541                 27,102
synthesis cells                 19,702                 19,824
clock latency, SS               \-                     314 ps
clock skew                      \-                     25.3 ps
IR drop                         0.61%                  0.66%
power, workload window          22.8 mW                22.8 mW
DRC violations                  0                      0
mutants killed, control         86.7%, 95.0%           93.3%, 100%
==============================  =====================  =====================

Flow figures of this build: placement WNS +85.2 ps, TNS 0; ECO round +70.4 ps setup, +10.7 ps hold, no router
violation. The walker's own floorplan check of the placed walker passed in the same run (utilization 48.6% at placement,
target 45 to 55%).
