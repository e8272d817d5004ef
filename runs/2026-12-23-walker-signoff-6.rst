Walker: sign-off 6, SIGNOFF PASS
================================

The walker is tested where it stands, by the top's bench, so its sign-off covers the top's RTL too. After the top's
RTL changes of commits b5fe3b7 (return-data response window) and c3e2a50 (register-file clock gates), the top's
check ``levels`` failed on the walker's sign-off 5 report ("changed since: rtl/top/jloc_top.sv"). The walker's own RTL,
layout and views did not change, so this run (``signoff run signoff/jloc_walker.toml -j 8``, layout of sign-off 3 to 5,
RTL and bench of commit a62d244) judges the same layout against the new bench:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 260 s
   PASS  drc          3 of 3 items passed, 1324 s
   PASS  gatesim      22 of 22 items passed, 1338 s
   PASS  ir           2 of 2 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 1506 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS jloc_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=======================  =============
figure                   value
=======================  =============
setup slack              +78.3 ps
hold slack               +10.4 ps
clock skew               31.4 ps
clock latency            301 ps
power, workload window   22.8 mW
IR drop                  0.61%
cell area                4,193 um2
placed cells             27,541
mutants killed           86.7%, control 95.0%
router violations        0
=======================  =============

Every figure equals sign-off 5's, as the record check confirms.
