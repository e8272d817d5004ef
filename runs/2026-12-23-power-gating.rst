Power: region gates and windows
===============================

Top sign-off 7 passed, but its own power measurement missed both partial-load targets: idle 28.7% and one walker busy
56.2% of full load's standard-cell power, against 15% and 45%. This record follows the four changes made against them,
each judged by ``make measure-power`` (typical corner, the windows of the bench, and the typical parasitics of the layout
being judged), before the sign-off run of its layout.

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
4. The root gate shuts at the last walk's W5 edge (commits 60f615a and 2a928ca, third review DR-40 to DR-43): the
   scheduler's live term leaves out the slot that W5 frees at this edge, and the event counters take each event at its
   own edge instead of from a register one edge later. A probe of the one-walker run (a count of open root-gate edges
   in a scratch copy of the RTL, not committed) gave 936 open edges of 4,000 in each quiet walker before and 802 after.

Figures
-------

===================================  =========  =========  ==========  ==========  ================================
layout and bench                     full load  idle       one walker  idle share  one-walker share
===================================  =========  =========  ==========  ==========  ================================
top sign-off 7                       23.86 mW   6.85 mW    13.41 mW    28.7%       56.2%
region gates (layout of c2fbf4c)     22.94 mW   2.13 mW    11.55 mW    9.3%        50.3%
events, layout of d6bd8c9 [#]_       21.67 mW   1.89 mW    10.17 mW    8.7%        46.9%
window on the longest walks          21.69 mW   1.99 mW    9.93 mW     9.2%        45.8%
final layouts (sign-off 7 and 9)     21.64 mW   1.98 mW    9.90 mW     9.1%        45.7%
root gate at W5 (RTL of 60f615a)     21.17 mW   2.07 mW    9.51 mW     9.8%        44.9%
release 1.0 (commit 2a928ca)         21.13 mW   1.93 mW    9.43 mW     9.1%        44.6%
===================================  =========  =========  ==========  ==========  ================================

.. [#] before the two terms of the second review

The sixth row is the first layout of change 4, made in a build of its own before the release and measured with the
sign-off command's parasitics of that layout; its scheduler still had a redundant term that the review removed before
the release (DR-41). The last row is ``make own-checks`` in the clean checkout of release 1.0 (runs record *Release
1.0*). With change 4 each quiet walker draws 0.81 mW in the one-walker window against 0.93 mW, and full load fell by 0.5
mW as well, most of it in the walkers' registers, where the nine event registers of each walker are gone and the layout
changed.

The fourth row is the layout of commit 7ff7528 (top sign-off 8) measured before that run, with the typical parasitics of
that layout. The last row is ``make own-checks`` on the final layouts of walker sign-off 7 and top sign-off 9, in the
same clean checkout.

In the one-walker window of the fourth row the busy walker draws 4.84 mW, each other walker 0.93 mW and the top 2.32 mW;
at full load each walker draws about 4.70 mW and the top 2.90 mW. An idle walker draws 0.24 mW, so each of the three
others spends about 0.68 mW on its rows: every marked row opens its root gate for seven edges (W0 to W5 and one more
while its enable register sees the last walk leave), about a quarter of the cycles. That cost, the top's free trunk (0.84
mW in every window, most of it the wires that reach the walkers' clock pins and the pin registers along the south edge)
and the walkers' free trees (0.24 mW each) are what the one-walker share still carries.

What limits it
--------------

Both shares meet their targets with release 1.0, the one-walker share by 0.4 points. What the one-walker share still
carries is the top's free trunk (about 0.8 mW in every window), each quiet walker's free tree (0.23 mW) and the six
root-gate edges of each marked row in the three quiet walkers. A change to the walkers' trees that makes them cheaper
when open would not widen the margin, because the full-load window has four busy walkers against one in the one-walker
window, and it would lower both figures.
