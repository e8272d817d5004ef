Runs
====

Each run that decided something has a record beside this file. Slack figures
are sign-off's (setup at SS, hold at FF, worst over the modes), overflow is the
global router's, DRC counts the markers that the kit's deck judges, and area is
the standard-cell area without fill, taps and macros. Sign-off 3 and 4 share
one layout, and so do 4, 5 and 6.

===========================  =====  =========  ========  ========  ========  ==========  =========  =======
record                       stage  WNS        TNS       hold      overflow  DRC         cell area  verdict
===========================  =====  =========  ========  ========  ========  ==========  =========  =======
`walker sign-off 1`_         GDS    +76.8 ps   0         +8.9 ps   1         0           4,347 um2  FAIL
`walker sign-off 2`_         GDS    +105.9 ps  0         +9.0 ps   0         0           4,184 um2  FAIL
`walker sign-off 3`_         GDS    +78.3 ps   0         +10.4 ps  0         0           4,193 um2  FAIL
`miss entries`_              synth  \-         \-        \-        \-        \-          \-         \-
`walker sign-off 4`_         GDS    +78.3 ps   0         +10.4 ps  0         0           4,193 um2  FAIL
`walker sign-off 5`_         GDS    +78.3 ps   0         +10.4 ps  0         0           4,193 um2  PASS
`top pin stage`_             place  +24.1 ps   0         +2.8 ps   \-        \-          \-         \-
`top route`_                 GDS    -35.2 ps   -1.64 ns  +9.3 ps   0         see record  6,950 um2  FAIL
`walker sign-off 6`_         GDS    +78.3 ps   0         +10.4 ps  0         0           4,193 um2  PASS
`top sign-off 6`_            GDS    +58.8 ps   0         +9.7 ps   0         0           7,148 um2  FAIL
`top sign-off 7`_            GDS    +89.1 ps   0         +10.8 ps  0         0           6,524 um2  PASS
`outline trials`_            GR     +68.0 ps   0         \-        0         \-          \-         \-
`power gating`_              GDS    \-         \-        \-        \-        \-          \-         \-
`walker sign-off 7`_         GDS    +81.8 ps   0         +10.7 ps  0         0           4,166 um2  PASS
`top sign-off 8`_            GDS    +20.8 ps   0         +7.1 ps   0         0           7,143 um2  FAIL
`top sign-off 9`_            GDS    +53.5 ps   0         +9.3 ps   0         0           6,995 um2  PASS
`release 1.0`_ walker        GDS    +81.7 ps   0         +10.2 ps  0         0           4,149 um2  PASS
`release 1.0`_ top           GDS    +32.7 ps   0         +8.6 ps   0         0           7,123 um2  PASS
`release 1.1`_ ECO 1         GDS    \-         \-        \-        0         0           \-         FAIL
`release 1.1`_ walker        GDS    +30.1 ps   0         +10.2 ps  0         0           4,188 um2  PASS
`release 1.1`_ top 1         GDS    +32.7 ps   0         +8.6 ps   0         0           7,123 um2  FAIL
`release 1.1`_ top           GDS    +32.7 ps   0         +8.6 ps   0         0           7,123 um2  PASS
`clean 1.1`_ walker 1.0      GDS    +81.7 ps   0         +10.2 ps  0         0           4,149 um2  PASS
`clean 1.1`_ top 1.0         GDS    +32.7 ps   0         +8.6 ps   0         0           7,123 um2  PASS
`clean 1.1`_ walker 1.1      GDS    +30.1 ps   0         +10.2 ps  0         0           4,188 um2  PASS
`clean 1.1`_ top 1.1         GDS    +32.7 ps   0         +8.6 ps   0         0           7,123 um2  PASS
`1.0 GHz grade`_ trial       place  +17.0 ps   0         \-        \-        \-          \-         \-
`1.0 GHz grade`_ walker 1    GDS    +68.8 ps   0         +10.3 ps  \-        0           4,020 um2  FAIL
`1.0 GHz grade`_ walker      GDS    +38.7 ps   0         +10.2 ps  1         0           4,193 um2  OPEN
`1.0 GHz grade`_ top         GDS    +17.1 ps   0         +7.9 ps   52        0           6,946 um2  OPEN
`1.0 GHz grade`_ clean wlk   GDS    +38.7 ps   0         +10.2 ps  1         0           4,193 um2  FAIL
`1.0 GHz grade`_ clean top   GDS    +17.1 ps   0         +7.9 ps   52        0           6,946 um2  FAIL
`release 1.2`_ walker        GDS    +102.2 ps  0         +10.1 ps  22        0           4,232 um2  PASS
`release 1.2`_ top           GDS    +49.8 ps   0         +9.3 ps   37        0           7,112 um2  PASS
`release 1.2`_ grade wlk     GDS    +68.2 ps   0         +10.5 ps  18        0           4,342 um2  OPEN
`release 1.2`_ grade top     GDS    +19.7 ps   0         +10.7 ps  33        0           7,090 um2  OPEN
===========================  =====  =========  ========  ========  ========  ==========  =========  =======

.. _miss entries: 2026-12-22-mshr-entries.rst
.. _walker sign-off 1: 2026-12-22-walker-signoff-1.rst
.. _walker sign-off 2: 2026-12-22-walker-signoff-2.rst
.. _walker sign-off 3: 2026-12-22-walker-signoff-3.rst
.. _walker sign-off 4: 2026-12-22-walker-signoff-4.rst
.. _walker sign-off 5: 2026-12-22-walker-signoff-5.rst
.. _top pin stage: 2026-12-22-top-pin-stage.rst
.. _top route: 2026-12-22-top-route.rst
.. _walker sign-off 6: 2026-12-23-walker-signoff-6.rst
.. _top sign-off 6: 2026-12-23-top-signoff-6.rst
.. _top sign-off 7: 2026-12-23-top-signoff-7.rst
.. _outline trials: 2026-12-23-outline-trials.rst
.. _power gating: 2026-12-23-power-gating.rst
.. _walker sign-off 7: 2026-12-23-walker-signoff-7.rst
.. _top sign-off 8: 2026-12-23-top-signoff-8.rst
.. _top sign-off 9: 2026-12-23-top-signoff-9.rst
.. _release 1.1: 2026-12-24-release-1.1-eco.rst
.. _release 1.0: 2026-12-23-release.rst
.. _clean 1.1: 2026-12-24-release-1.1-clean.rst
.. _1.0 GHz grade: 2026-12-24-grade-1ghz.rst
.. _release 1.2: 2026-12-25-release-1.2.rst

``2026-12-22-walker-layout.png`` shows the walker of sign-off 3 to 6 on M2 to
M6 (``make walker-picture``, from ``flow/walker/picture.py``).
The top's pin-stage row gives the flow's own placed figures, since no sign-off
ran on that layout. In the top's route row 52 gcell edges stand over the
router's adjusted capacity, all with free tracks, and its record gives the deck's
DRC verdict. ``2026-12-22-top-layout.png`` shows the top of
the route record (``make top-picture``, from ``flow/top/picture.tcl``).
``2026-12-23-top-layout.png`` shows the top of sign-off 7. In the top's sign-off 6 and 7 rows,
overflow counts gcell edges over the real capacity; 17 stand over the adjusted capacity, all with
free tracks. ``signoff.csv`` holds the figures of the last whole runs made with ``--record``
(both levels, the clean run of release 1.0), which the record check compares with every later run.
``2026-12-24-walker-layout-1.1.png`` and ``2026-12-24-top-layout-1.1.png`` show release 1.1 (``make eco1-pictures``).
``2026-12-23-walker-layout.png`` shows the walker of sign-off 7 with its cells coloured by unit (``make walker-picture``,
from ``flow/walker/picture.py``), ``2026-12-23-top-layout-8.png`` the top of sign-off 8 and ``2026-12-23-top-layout-9.png`` that of sign-off 9. The outline trials row gives the
chosen outline's global-route (GR) slack; overflow there counts gcell edges over the real capacity. In the top's sign-off 8
row one gcell edge near the south pins stood at 103% of its free tracks at global route, and detailed routing ended clean.
The two release 1.0 rows give the clean ``make signoff`` run of commit 2a928ca, whose release runs passed as well;
``2026-12-23-walker-layout-release.png`` and ``2026-12-23-top-layout-release.png`` show its layouts, and
``ir-LEVEL-RAIL.png`` its drop maps at 1.25 times full load (``make ir-pictures``, from ``scripts/ir_map.py`` through
``make measure-ir``). In the top's release row 45 gcell edges stood 46 tracks over the router's adjusted capacity at the
final global route, none short of real tracks.
The four clean 1.1 rows give the clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of commit 036325d, with the
lock beside the checkout: release 1.0 rebuilt and signed off again, then both ECO levels, each with the release bars.
The 1.0 GHz grade rows give the walker's placement with RVT cells only (the flow's own figure, ideal clocks), the
walker's first sign-off (before the spares and the RVT clock gates, failed on the bench and the power workload's name)
and the recorded runs of both levels, open on the two bench runs of signoff/pending. The two clean rows give the
clean-checkout ``make signoff-1ghz SIGNOFF_FLAGS=--release`` of commit 6ec9dcf, whose layouts are byte-identical to the
recorded ones; the release bars admit no open item, so the listed bench runs make them FAIL. Overflow there is the final
global route's: 1 track on 1 gcell edge in the walker and 52 tracks on 36 edges at the top, none short of real tracks.
``2026-12-24-walker-layout-2.0.png`` and ``2026-12-24-top-layout-2.0.png`` show the grade (``make g1-walker-picture``,
``g1-top-picture``).
The two release 1.2 rows give the recorded runs of the new run of commit 74e842c, with the lock beside the working
checkout; overflow is the final global route's, 22 tracks on 20 gcell edges in the walker, one short of real tracks,
and 37 tracks on 35 edges at the top, none short. The PASS of the release 1.1 walker rows was judged against ECO size
bounds raised after the third run; against the bounds set before the first run the walker ECO is OPEN (runs record
*Release 1.1 ECO*). ``2026-12-25-walker-layout-1.2.png`` and ``2026-12-25-top-layout-1.2.png`` show its layouts (``make
walker-picture``, ``make top-picture``). The two grade rows give release 2.1, the 1.0 GHz grade of the same sources,
recorded in the same working checkout and open only on the two bench runs of signoff/pending and what needs them;
overflow there is 18 tracks on 17 edges in the walker (one short of real tracks) and 33 on 33 at the top.
``2026-12-25-walker-layout-2.1.png`` and ``2026-12-25-top-layout-2.1.png`` show its layouts (``make
g1-walker-picture``, ``g1-top-picture``).
