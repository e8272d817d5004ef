Release 1.1, clean checkout
===========================

The release run of 1.1, made as a new user would make it: a fresh clone of commit 036325d with an empty build folder
(a link to an empty folder outside the clone, as CI lays it out) and the locked limits beside the checkout, so that the
sign-off command's ``lock`` check compares the project's copy with them. ``signoff lock`` gave LOCK PASS (0 of 2 locked
files missing or changed) before the run. Then::

   make signoff SIGNOFF_FLAGS=--release

which rebuilt release 1.0 from its RTL to GDS and its views, ran the sign-off command on it, applied the 1.1 ECO (patched
sources, their synthesis, the ECO on the released routed walker, the top's GDS merged with the ECO walker's), ran the
sign-off command on both ECO configurations and then the own checks of the 1.1 layouts. Every sign-off run had
``--release``, so each one judged ``lock`` and compared its figures with runs/signoff.csv (``record``) in the same pass.
The run started at 09:28:53 and ended at 11:59:58 (2 hours 31 minutes) with exit status 0. No file of the clone was
changed by hand.

.. image:: 2026-12-24-top-layout-1.1.png
   :width: 100%

The 1.1 top of this build (``make eco1-pictures``, byte for byte the picture of the runs record *Release 1.1 ECO*); its
walker is ``2026-12-24-walker-layout-1.1.png``.

Verdicts
--------

.. code-block:: text

   signoff run signoff/jloc_walker.toml -j 8 --release
   PASS  lock         2 of 2 items passed
   PASS  record       36 of 36 items passed
   SIGNOFF PASS jloc_walker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/jloc_top.toml -j 8 --release
   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  levels       1 of 1 items passed
   PASS  record       36 of 36 items passed
   SIGNOFF PASS jloc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/jloc_walker_eco1.toml -j 8 --release
   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 1049 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       56 of 56 items passed
   SIGNOFF PASS jloc_walker_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/jloc_top_eco1.toml -j 8 --release
   PASS  lock         1 of 1 items passed
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed, 2393 s
   PASS  record       56 of 56 items passed
   SIGNOFF PASS jloc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The walker's ``frozen`` items are ports, pins, pin order, outline and placement (0 changes outside ``[frozen] except``)
and the check that every excepted name matches a change; its goals are the die area and the ECO's size. The 1.1 top's
``frozen`` keeps ports, netlist and clock tree against the release netlist (the sign-off command refuses the release DEF
as a start, runs record *Release 1.1 ECO*), and its ``levels`` check read the ECO walker's report of this run.

Figures
-------

From the sign-off reports of this run (``build/signoff/NAME/report.json``). Each equals the figure of the working
checkout's runs (runs records *Release 1.0* and *Release 1.1 ECO*), as the record check also found.

==============================  ==============  ==============  ==============  ==============
figure                          jloc_walker     jloc_top        walker, 1.1     top, 1.1
==============================  ==============  ==============  ==============  ==============
setup slack, SS                 +81.7 ps        +32.7 ps        +30.1 ps        +32.7 ps
hold slack, worst corner        +10.2 ps        +8.6 ps         +10.2 ps        +8.6 ps
TNS                             0               0               0               0
router violations, DRC          0, 0            0, 0            0, 0            0, 0
IR drop                         0.66%           1.10%           0.66%           1.11%
power, workload window          22.6 mW         100.4 mW        22.6 mW         100.5 mW
cell area                       4,148.8 um2     7,123.5 um2     4,187.9 um2     7,123.5 um2
synthesis cells                 20,021          17,771          20,187          17,771
mutants, all / control          28/30, 20/20    29/30, 18/20    29/30, 20/20    29/30, 18/20
cells added / removed           \-              \-              1,459 / 1,041   0 / 0
cells resized / moved           \-              \-              26 / 8          0 / 0
nets rerouted                   \-              \-              4,080           \-
==============================  ==============  ==============  ==============  ==============

The ECO stage's own timing (7_eco1.log of this build) was also the same as in the working checkout: setup +74.03 ps and
hold +10.71 ps on the release database, -427.39 ps with the patch placed, -41.33 ps after the first routed round and
+1.55 ps after the second, TNS 0, with 1,330 cells copied and 1,065 nets removed by the patch.

One mutant figure moved. In the 1.1 walker's run the tag SRAM's MBIST drain mutant (``jloc_mbist_engine.sv`` line 126,
``drain[1]`` inverted) was proved equivalent, where in release 1.0's walker run of this same checkout, and in every
earlier run, it survived without a proof; so the 1.1 walker catches 29 of 30 with 3 proved equivalent (28 of 30 with 2
in the working checkout's runs). The RTL of that unit is the same in both, so the difference lies in the sign-off
command's equivalence step, not in the design. tb/README.rst reasons that this mutant makes no difference at the ports.

Own checks
----------

``make own-checks-eco1``, as part of the same run, on the 1.1 layouts; every target passed:

==========================================  ====================================================  =======
check                                       result                                                verdict
==========================================  ====================================================  =======
miss-limit runs with the limit ignored      ``miss_limit`` and ``miss_limit_resets`` fail in       PASS
                                            both simulators
1.1 top DEF against the release's           equal, and a moved component is seen                  PASS
floorplan checks, walker and top            every item, bump feed points as generated             PASS
four-state reset runs                       13 cases (5 negatives caught)                         PASS
scan shift                                  100 cases, chains 4, 5 and 15 at 344, 342 and 183     PASS
netlist MBIST                               walker 1,287 and top 1,291 cycles, faults caught      PASS
utilization, walker                         53.0% of the core                                     PASS
channels, top                               11.976 um                                             PASS
SLVT share                                  0% of 162,919 cells                                   PASS
flops behind clock gates                    97.7% of 27,947                                       PASS
idle power / full load                      1.932 of 21.245 mW, 9.1% (limit 15%)                  PASS
one walker / full load                      9.474 of 21.245 mW, 44.6% (limit 45%)                 PASS
SRAM enables in idle macros                 0 in 19 macros (idle), 0 in the three quiet walkers   PASS
walker SRAMs at full load                   enabled on 94.0% of edges or more                     PASS
IR at 1.25x full load, both levels          VDD 0.76%, VSS 1.08% (limit 3%)                       PASS
clock trees at SS                           walker 325.6 to 365.1 ps, top 715.4 to 793.3 ps       PASS
flat timing across both netlists            setup +26.2 ps at SS, hold +8.6 ps at FF              PASS
==========================================  ====================================================  =======

Every figure equals the working checkout's own checks of 1.1 (runs record *Release 1.1 ECO*). ``make eco1-pictures``
in this build drew the walker and the top byte for byte as ``2026-12-24-walker-layout-1.1.png`` and
``2026-12-24-top-layout-1.1.png``.

Hand-off
--------

``make handoff`` then ran in the same checkout (12:00 to 12:05, exit status 0) and wrote every view of release 1.1 into
build/eco1/handoff from the ECO builds, each read back with no failure: abstracts and Liberty at three corners as the top
reads them, SPEF of three corners and SDC of the three modes in a timing session on each routed netlist (every loaded
net annotated, no warning while the constraints were read), and each GDS by KLayout (the walker places 394,757 instances
of 102 cells, the top 771,452 of 125, every master a cell). The hand-off walker GDS and netlist and the top GDS are byte
for byte the ECO build's. ``make handoff-negative`` on these views then saw each of its five bad inputs fail (a renamed
Liberty port, the clock pin moved to another layer in the abstract, a renamed net in the SPEF, a constraint on a port that
does not exist, and the walker's GDS read as the top's), exit status 0.
