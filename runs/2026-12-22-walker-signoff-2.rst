Walker sign-off 2: port buffers, macro clock buffers and crossings
==================================================================

The second whole run took the fixes of the first (buffers on every port, a
clock buffer of its own for each macro, the ring node's crossings and the
power window's figure names) and ran
``signoff run signoff/jloc_walker.toml -j 8 --record``. Electrical, clocks,
crossings and power now pass, and setup slack grew by 29 ps because the macros
are no longer clocked from overloaded leaves. The verdict was FAIL on
coverage, mutants and one rail of the IR drop.

.. code-block:: text

   PASS  clocks       24 of 24 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    8 of 8 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           fail drop/VDD: 0.82629 % (at most 0.8), 5.78 mV at u_tag.u_macro (82.267, 33.36)
                      (drop/VSS passed at 0.75114 %, 5.26 mV at the same macro)

The drop sits on the macros. Each one brings its supply on M4 bars, and only
the core grid's M5 straps, 0.12 um wide at a 5.4 um pitch, cross them down
from the M6 pins. The tag SRAM is 14.6 um wide and draws 3.1 mW here (its
Liberty power at the workload and the 0.8 mW that the limits add), so two or
three straps carry all of it. The context register file is only 8.4 um wide,
and it was next with 4.9 mV. The M5 straps now run at a 2.7 um pitch, which
doubles the straps and the M4 crossings over every macro and halves the
length of the bars between straps. Power straps now cover 8.9% of M5
instead of 4.4%.

======================  ==========  =============
figure                  sign-off 1  sign-off 2
======================  ==========  =============
setup slack, SS         +76.8 ps    +105.9 ps
hold slack, FF          +8.9 ps     +9.0 ps
clock slew at TT        118.4 ps    29.1 ps
clock skew              76 ps       34 ps
ports without a buffer  53          0
placed cells            29,910      27,438
cell area               4,347 um2   4,184 um2
IR drop VDD / VSS       not run     0.83 / 0.75 %
workload power, TT      not run     22.8 mW
======================  ==========  =============
