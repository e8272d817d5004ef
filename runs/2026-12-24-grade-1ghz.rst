1.0 GHz grade
=============

Release 2.0 is release 1.1's RTL laid out anew at a 1.0 ns core clock in release 1.0's outlines, with its own
constraints (constraints/1ghz), stage scripts (flow/walker_1ghz, flow/top_1ghz) and sign-off configurations. The runs
below were made in the working checkout; the clean-checkout run of the grade is at the end.

.. image:: 2026-12-24-top-layout-2.0.png
   :width: 100%

The walker of the grade is ``2026-12-24-walker-layout-2.0.png`` (``make g1-walker-picture``, ``g1-top-picture``).

Trial: synthesis and placement
------------------------------

Synthesis at 1.0 ns, regular threshold only, gave 20,210 cells for the walker (20,191 for 1.1 at 1.25 ns). Its slack
estimate is before any buffering and says nothing. The walker's first placement reached +92.7 ps at SS, but that run let
global placement take low-threshold cells (1,570 LVT and 741 SLVT), and the tree made 713 of 738 clock gates LVT or
SLVT. With global placement and every clock gate held to RVT, the placement stage reads:

=======================================  ============  =======
walker placement at SS, ideal clocks     WNS           TNS
=======================================  ============  =======
global placement, RVT                    -19.1 ps      -0.39 ns
after repair with RVT cells only         +17.0 ps      0
after repair with LVT and SLVT freed     +7.1 ps       0
=======================================  ============  =======

The placed WNS is within 5% of the period without any low-threshold cell, so the grade needs no RTL change. The top's
placement with RVT cells only stopped at -14.4 ps and reached +82.6 ps with low-threshold cells freed.

Clock trees
-----------

The walker's tree was built on the first placement with four settings. The figure is the latest clock pin after the
tree, clock gates included, and the setup slack after the tree's repairs.

==============================================================  ===============  ==========
tree builder settings                                           latest pin       setup WNS
==============================================================  ===============  ==========
800 MHz settings (BUFx4 to BUFx12f, clusters of 24, skew 80)    368.4 ps         +63.6 ps
BUFx12f and BUFx16f only, clusters of 24, skew 40               358.0 ps         +48.5 ps
BUFx8 to BUFx16f, clusters of 32 within 25 um, skew 40          339.0 ps         +30.1 ps
BUFx8 to BUFx16f, clusters of 48 within 40 um, skew 60          365.7 ps         +17.8 ps
BUFx6f to BUFx12f, clusters of 32, skew 80                      355.7 ps         +43.8 ps
==============================================================  ===============  ==========

About eight buffer stages with under 35 ps of wire make up the walker's insertion: the depth comes from the builder's
binary splits over about 200 leaf clusters, which stronger buffers do not remove, and every variant lost setup slack.
The grade keeps the 800 MHz settings. On the final layouts (``make own-checks-1ghz``, measure-clock, SS, derates off)
the walker's registers see the clock at 313.0 to 346.3 ps (skew 33.4 ps, target 350 and 40 ps) and the top's at 722.7
to 788.7 ps (skew 66.0 ps, target 760 and 60 ps). The top misses its targets and is listed in signoff/pending. A
top built without useful skew gave the same figures in every stage; no other top tree was tried.

Threshold voltage and leakage
-----------------------------

The one-walker ratio had 44.6% against 45% at 800 MHz, so leakage of low-threshold cells matters. Three threshold
policies were laid out on the final walker and top; leakage is the sum of the kit's typical tables over the netlist,
an estimate only.

=================================================  ==========  ========  ==============  ================
policy                                             walker WNS  top WNS   top SLVT cells  top leakage est.
=================================================  ==========  ========  ==============  ================
LVT and SLVT after RVT (kept)                      +29.4 ps    +19.0 ps  3,376           0.047 mW
LVT only at both levels                            +36.7 ps    +1.4 ps   0               0.010 mW
top: LVT first, SLVT only where LVT leaves misses  \-          +0.3 ps   1,185           0.032 mW
=================================================  ==========  ========  ==============  ================

Slack figures are the flow's after its ECO round. Only the kept policy left the top a margin for sign-off, and the
measured ratio with it meets the target (below), so the grade keeps it. A power-recovery pass on the top's routed
database was taken back by the repair itself, since it cost slack.

Sign-off runs
-------------

The first sign-off of the walker (before spares and the RVT clock gates) failed on the bench and could not find the
power workload under the name given. The first top run passed slack (63 of 63 items) and power, and was stopped
before DRC when the walker changed. The runs that record the grade's figures (``--record``):

==================================  ==================  ==================
figure                              walker              top
==================================  ==================  ==================
verdict                             OPEN, 24 passed     OPEN, 24 passed
setup at SS                         +38.7 ps            +17.1 ps
hold                                +10.2 ps            +7.9 ps
static drop (limit)                 0.82% (0.9%)        1.38% (1.5%)
DRC violations                      0                   0
cell area                           4,192.9 um2         6,946.4 um2
placed cells                        27,387              54,689
steps per 1,000 cycles              \-                  3,824
==================================  ==================  ==================

Open at both levels are the two bench runs and the checks that need every run to pass (coverage, mutants, gate-level
simulation). The bench holds a fill across a ring counter read of about 750 ns, which at 1.0 ns takes more core cycles
than the bench fabric's own 1,000-cycle limit:

.. code-block:: text

   ERROR cycle 14157 [parked walks] bench fabric of walker 0 held a response for 1065 cycles
   ERROR cycle 9471 [first limits] bench fabric of walker 0 held a response for 1142 cycles

The design's part was traced in a scratch copy of the bench. Walker 0 sends one request, 107 walks merge onto it, and
the late fill is dropped by the response window as *Interface* specifies, after which 120 positions never come. With the
fills released before the counter read, both runs pass at 1.0 ns. ``misses`` passes from a 1.095 ns period and
``miss_limit`` from 1.2325 ns (it holds a fill 992 cycles at 1.25 ns). The bench is locked for this release, so the runs
stand in signoff/pending.

Own checks
----------

On the recorded layouts (``make own-checks-1ghz``): idle 2.445 mW, 9.2% of full load's 26.565 mW; one walker 11.867
mW, 44.7%; leakage 0.127 mW at full load against 0.030 mW at 800 MHz; SLVT 2.7% of 164,237 cells; gated flops 97.7%
of 27,947; utilization 53.0%; channels 11.976 um; drop at 1.25 times full load 1.07% (VDD) and 1.12% (VSS) summed over
both levels; flat timing +28.8 ps setup at SS and +7.9 ps hold at FF; scan shift through all 16 walker and 80 top chains
(100 cases), four-state reset (13 cases), netlist MBIST (walker done at 1,287 cycles, top at 1,291, fault runs caught);
the walker's LEF pins as release 1.0's (828 pins, none moved); all six power windows run at 1.000 ns. Every negative of
these checks failed as it must. The walker's port budgets of 0.6 ns cover the top's
side of every flat path (``make walker-budgets-1ghz``, first grade layouts): 561.6 ps into a walker and 577.7 ps out of
one at worst. Spares: 260 gates in the walker (0.95%) and 530 at the top (0.97%), present and tied in the final layouts.

Clean checkout
--------------

A clean clone of commit 6ec9dcf with an empty build folder behind a link and the locked limits beside it (``signoff
lock``: LOCK PASS, no pending row off the locked list) ran ``make signoff-1ghz SIGNOFF_FLAGS=--release``. Both levels
were rebuilt from RTL, and both final DEFs are byte-identical to those of the recorded runs above. The release bars admit
nothing open, so the listed bench runs fail there.

.. code-block:: text

   SIGNOFF FAIL jloc_walker_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
   PASS  record       36 of 36 items passed
   SIGNOFF FAIL jloc_top_1ghz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels
   PASS  record       36 of 36 items passed

Every figure equals the recorded run's: walker setup +38.7 ps, hold +10.2 ps, drop 0.82%; top setup +17.1 ps, hold
+7.9 ps, drop 1.38%, 3,824 steps per 1,000 cycles; DRC 0 at both. The own checks in the same
run gave the figures of the section above, byte for byte in the power, drop and flat-timing lines, with two failures:
``measure-clock`` on the top's tree against the plan's targets (listed), and the walker pin check, which stopped on the
missing release 1.0 abstract, since a build of the grade alone makes none:

.. code-block:: text

   FAIL  [Errno 2] No such file or directory: 'build/jloc_walker/jloc_walker.lef'

The check now builds that abstract first. Run so in the same checkout at commit 425e0f8, it passed (828 pins against
828, none moved) and its negative failed as it must. The run took 1 hour 41 minutes. ``make handoff-1ghz`` ran in the
working checkout: every view of both grade levels was written and read back, and the top's abstract has release 1.1's
2,789 pins.
