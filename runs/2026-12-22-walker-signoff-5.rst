Walker: sign-off 5, SIGNOFF PASS
================================

Sign-off 4 failed only on a pending row that no longer covered a failure, and left gate simulation open: the netlist copies that
the sign-off simulates name the macro instances ``u_u_data1.u_macro``, so the fault name ``u_walker2.u_data1`` planted no fault
and the bench's MBIST fault run saw a pass. The macro models now compare a fault name on its letters and digits alone, with every
``u_`` taken out, which finds the macro in the RTL and in a flattened netlist alike (commit c441120). The pending list was emptied.

This run (``signoff run signoff/jloc_walker.toml -j 6``, layout of sign-off 3 and 4, RTL and bench of commit 7ba0c91) passed
every check:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       35 of 35 items passed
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
router violations        0
=======================  =============

Not judged here: antenna (the kit has no antenna rules), goals (the walker has none), and the figures that rest on the SRAMs'
typical-only views, which are estimates. The DRC deck ran on 36 of the die's 156 windows.
