Top: sign-off 9, SIGNOFF PASS
=============================

Layout of commit f0d9b02 (each register file on a root buffer of its own), in the same clean checkout and build folder as
walker sign-off 7 and top sign-off 8: ``make signoff-top SIGNOFF_FLAGS=--record`` rebuilt the top from its clock tree
stage on, and ran ``signoff run signoff/jloc_top.toml -j 8 --record``, which wrote the top's rows of ``runs/signoff.csv``.
The walker, the RTL and the bench are those of walker sign-off 7.

.. image:: 2026-12-23-top-layout-9.png
   :width: 100%

.. code-block:: text

   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  crossings    9 of 9 items passed, 159 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  bench        15 of 15 items passed, 495 s
   PASS  parasitics   3 of 3 items passed, 522 s
   PASS  electrical   19 of 19 items passed, 524 s
   PASS  slack        63 of 63 items passed, 528 s
   PASS  corners      14 of 14 items passed, 528 s
   PASS  coverage     3 of 3 items passed, 684 s
   PASS  power        4 of 4 items passed, 754 s
   PASS  macros       15 of 15 items passed, 928 s
   PASS  lvs          7 of 7 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1402 s
   PASS  routing      6 of 6 items passed, 1622 s
   PASS  gatesim      22 of 22 items passed, 2150 s
   PASS  exceptions   3 of 3 items passed, 2166 s
   PASS  clocks       24 of 24 items passed, 2167 s
   PASS  constrained  26 of 26 items passed, 2170 s
   PASS  sdc          33 of 33 items passed, 2175 s
   PASS  mutants      2 of 2 items passed, 2862 s
   PASS  drc          3 of 3 items passed, 3601 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS jloc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  =====================  =====================
figure                          top sign-off 8         this run
==============================  =====================  =====================
die area (goal <= 122,000)      121,039 um2            121,039 um2
setup slack, SS                 +20.8 ps               +53.5 ps
hold slack, FF                  +7.1 ps                +9.3 ps
worst clock slew, TT            71.7 ps (limit 60)     24.1 ps
clock latency, SS               762 ps                 749 ps
clock skew                      56.0 ps                47.5 ps
IR drop                         1.11%                  1.11%
power, workload window          100.9 mW               100.8 mW
cell area                       7,143 um2              6,995 um2
placed instances                55,971                 54,577
synthesis cells                 17,761                 17,761
DRC violations                  0                      0
mutants killed, control         93.3%, 90.0%           93.3%, 90.0%
==============================  =====================  =====================

Flow figures of this layout: placement WNS +95.5 ps, TNS 0; global route +65.5 ps, 1,781 nets across the band's middle
cut at 63% of its usable tracks, one gcell edge near the south pins at 101% of its free tracks; ECO round +54.8 ps setup,
+9.6 ps hold, no router violation and no slew, capacitance or fanout violator. Utilization 57.4% of the core by cells,
taps, macros and walkers; channels 11.976 um.

Four mutants survive (two of all, two of the control set), the same as in top sign-off 8, and no better test has been
written for them yet (README, open items). ``make own-checks`` then ran on this layout and walker sign-off 7's in the same checkout (commit 654990a records it):
scan shift, four-state and netlist MBIST passed; idle power was 9.1% and one walker busy 45.7% of full load's (row *final
layouts* of the runs record *Power: region gates and windows*), gated flops 97.7%, SLVT 0%, utilization 52.8% and channels
11.976 um, with no enable on an idle macro. The one-walker share missed its 45% target on this layout and stood in
signoff/pending until release 1.0. The floorplan checks and flat timing of that run were not written into a record, and
the later clean rebuild of commit 654990a stopped its own checks before they ended, because release 1.0 replaced the
design.
