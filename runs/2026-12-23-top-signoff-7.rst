Top: sign-off 7, SIGNOFF PASS
=============================

Layout of commit a62d244 (``make top-gds``: the tree built without cloned clock gates, and each leaf that takes a register
file's clock pins driven by the root buffer type), RTL and bench of the same commit, walker of walker sign-off 6. Run:
``signoff run signoff/jloc_top.toml -j 8 --record``, which also wrote the top's rows of ``runs/signoff.csv``.

.. image:: 2026-12-23-top-layout.png
   :width: 100%

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  crossings    9 of 9 items passed, 150 s
   PASS  grid         7 of 7 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  rtl          6 of 6 items passed, 246 s
   PASS  bench        15 of 15 items passed, 439 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  macros       15 of 15 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 628 s
   PASS  electrical   19 of 19 items passed, 631 s
   PASS  corners      14 of 14 items passed, 639 s
   PASS  slack        63 of 63 items passed, 640 s
   PASS  power        4 of 4 items passed, 885 s
   PASS  lvs          7 of 7 items passed, 1028 s
   PASS  gatesim      22 of 22 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  routing      6 of 6 items passed, 1634 s
   PASS  exceptions   3 of 3 items passed, 2181 s
   PASS  clocks       24 of 24 items passed, 2182 s
   PASS  constrained  26 of 26 items passed, 2182 s
   PASS  sdc          33 of 33 items passed, 2187 s
   PASS  mutants      2 of 2 items passed, 2881 s
   PASS  drc          3 of 3 items passed, 3885 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS jloc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  =====================  =====================
figure                          top sign-off 6         this run
==============================  =====================  =====================
setup slack, SS (func, bist)    +58.8 ps               +89.1 ps
hold slack, FF                  +9.7 ps                +10.8 ps
worst clock slew, TT            148.8 ps (limit 60)    within 60 ps
clock skew                      \-                     37.1 ps
clock latency                   \-                     673 ps
IR drop, VDD / VSS              1.09% / 1.40%          0.90% / 1.13%
clock power, workload window    5.03 mW                2.93 mW
power, workload window          105.1 mW               103.0 mW (98.4 mW macros and walkers)
cell area                       7,148 um2              6,524 um2
placed instances                53,391                 48,539
utilization                     56.4%                  55.9%
DRC violations                  0                      0
mutants killed, control         passed                 96.7%, 90.0%
==============================  =====================  =====================

Flow figures of this layout: placement WNS +83.1 ps, TNS 0 (``3_place``); global route with no gcell edge over its real
capacity and 17 over the adjusted capacity, all with free tracks, and 1,851 nets across the band's middle cut at 67% of
its usable tracks (``5_1_groute``); ECO round +75.5 ps setup, +10.8 ps hold, 0 router violations (``6_eco``). Die
588.8 x 196.3 um.

Own measurements on this run's netlist and typical parasitics (``make measure-power``): standard-cell power 23.86 mW at full
load, 6.85 mW idle (28.7%, limit 15%) and 13.41 mW with one walker busy (56.2%, limit 45%), both still missed. Of the idle
figure the top's free-running clock buffers take 2.56 mW (4.36 mW with the cloned gates of sign-off 6), the
walkers' clock buffers 2.12 mW and the top's flops 1.29 mW. ``make measure-sram-idle``: no enable of an idle macro was high
or unknown in the 4,000 idle cycles.

Flat timing of this layout (``make flat-timing``, both levels' netlists and parasitics): SS +78.3 ps setup and +25.2 ps hold,
FF +362.8 ps setup and +3.3 ps hold. Its first run read the constraints ahead of the parasitics, so the port budgets'
mean clock arrival was taken without wires, and gave -7.2 ps of hold at FF on ``mem_w3_rsp_data[397]`` to
``rsp_data_q[1933]``; with the parasitics read first (commit d14a8f3) the same path has +3.3 ps. The flat session's mean
still counts the walkers' registers, so its pin paths use another reference register than sign-off's. Scan shift
(100 cases), the four-state reset runs (13 cases) and netlist MBIST (4 cases, top done after 1,291 cycles) pass on the
netlists of this layout, and the floorplan check passes with its negative cases caught.

Not judged here: antenna (the kit has no antenna rules), faults (none listed), and figures that rest on the register files'
typical-only timing views, which are estimates.
