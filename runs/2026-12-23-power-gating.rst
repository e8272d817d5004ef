Power: region gates and windows
===============================

Top sign-off 7 passed, but its own power measurement missed both partial-load targets: idle 28.7% and one walker busy
56.2% of full load's standard-cell power, against 15% and 45%. This record follows the three changes made against them,
each judged by ``make measure-power`` (typical corner, the windows of the bench, and the typical parasitics of the layout
being judged), before the final sign-off run.

Causes
------

With the walkers' root gates shut, the idle window still drew 6.85 mW. A walk through the netlists showed where. In each
walker, synthesis had put 233 bank gates on the free-running clock (148 of them on the fill path's 1,024 data bits and 40
on the input slots), so the walker's free tree drove about 320 clock pins in every cycle. At the top, 1,259 flops and 770
bank gates sat on the free-running clock: only the pin registers of the return data had an enable, and the sample FIFOs,
the reorder buffer's valid bits, the interval prefetch and the request pin registers were clocked in every cycle.

Changes
-------

1. Region gates (commit c2fbf4c, reviewed before its RTL, DR-30 to DR-36): at the top a gate for each quarter of each
   channel, for the queue and dispatcher, the reorder buffer and sample unit, and the ring node's counters, each with an
   enable register; the walker's fill, sample and request fields behind its root gate and the input slots behind a gate
   of their own.
2. Events instead of occupancy (commit d6bd8c9, second review DR-37 to DR-39): the reorder and sample region had stayed
   open while any row was in flight, which in the one-walker window is every cycle. It now opens on its events. The
   sample FIFOs' catch registers moved to the free clock behind gates on the walkers' ``smp_valid``, the request pin
   registers behind a gate on the walker's request valid, and the reorder valid bits load in groups of eight.
3. The one-walker window (commit 6f27ec2): the dispatcher deals every walker with a credit one row in four, so the other
   three walkers are never idle, and their load is set by the rows per cycle. The busy walker now takes the case's
   longest walks (30 and 31 steps) one every 30 cycles, 133 rows per 1,000 cycles against 149, and still steps at 999
   per 1,000 cycles.

Figures
-------

==================================  =========  =========  ==========  ==========  ================================
layout and bench                    full load  idle       one walker  idle share  one-walker share
==================================  =========  =========  ==========  ==========  ================================
top sign-off 7                      23.86 mW   6.85 mW    13.41 mW    28.7%       56.2%
region gates (layout of c2fbf4c)    22.94 mW   2.13 mW    11.55 mW    9.3%        50.3%
events, layout of d6bd8c9 [#]_      21.67 mW   1.89 mW    10.17 mW    8.7%        46.9%
window on the longest walks         21.69 mW   1.99 mW    9.93 mW     9.2%        45.8%
final layouts (sign-off 7 and 9)    21.64 mW   1.98 mW    9.90 mW     9.1%        45.7%
==================================  =========  =========  ==========  ==========  ================================

.. [#] before the two terms of the second review

The fourth row is the layout of commit 7ff7528 (top sign-off 8) measured before that run, with the typical parasitics of
that layout. The last row is ``make own-checks`` on the final layouts of walker sign-off 7 and top sign-off 9, in the
same clean checkout.

In the one-walker window of the fourth row the busy walker draws 4.84 mW, each other walker 0.93 mW and the top 2.32 mW;
at full load each walker draws about 4.70 mW and the top 2.90 mW. An idle walker draws 0.24 mW, so each of the three
others spends about 0.68 mW on its rows: every marked row opens its root gate for seven edges (W0 to W5 and one more
while its enable register sees the last walk leave), about a quarter of the cycles. That cost, the top's free trunk (0.84
mW in every window, most of it the wires that reach the walkers' clock pins and the pin registers along the south edge)
and the walkers' free trees (0.24 mW each) are what the one-walker share still carries.

What limits it and what was not tried
-------------------------------------

The one-walker share is 0.7 points over its target after these three attempts, so it stays in signoff/pending. Making
the walkers' trees cheaper when open would not help, because the full-load window carries four busy walkers against one
in the one-walker window: it lowers both figures and raises the share. What would help is a cost paid only in the
one-walker window or in every window alike. The next change we see is to let an idle walker's root gate close at the
edge where its last walk leaves W5 rather than one edge later, which needs the walker's event counters to count at the
W5 edge itself (today their strobes pass a register, and the counters take them one edge later). That is about 14% of
each row's cost in the three other walkers, and the full-load figure does not change. It was not made, because it
changes the walker's pipeline timing and would have needed both levels to be laid out and signed off again.
