Walker sign-off 4: pending list brought up to date
==================================================

The fourth whole run (``signoff run signoff/jloc_walker.toml -j 8``, without
``--record``) took the same layout as sign-off 3. A rebuild from the
committed flow files into an empty build folder gave the same DEF and netlist,
byte for byte, and a GDS of the same geometry. The record check compared all
35 figures with ``signoff.csv`` and passed.

The bench list changed again between the two runs, and the mutant check now
runs and passes, with 26 of 30 mutants caught over all modules (86.7%, the bar
is 85%) and 19 of 20 in control logic. Its pending row therefore failed as
stale, and that was the only failure of the run. The gate simulation of the
MBIST run with a fault planted in walker 2's ``u_data1`` stayed open, as in
sign-off 3.

.. code-block:: text

   OPEN  gatesim      fail synth/test=mbist,mbist_fault=u_walker2.u_data1: fails from seed1, seed2,
                      seed3, ones (and the same on the final netlist) [open: ...]
   FAIL  mutants      fail pending/run: nothing fails under the pending row
                      jloc_walker:mutants:run: remove the row
   PASS  record       35 of 35 items passed
   SIGNOFF FAIL jloc_walker (not signed off): 26 passed; failed: mutants; open: gatesim

The mutant row has been removed. After this run the macro models were
changed to compare a fault name on its letters and digits without the ``u_``
prefixes, so the planted fault now reaches ``u_u_data1.u_macro`` too, and the
gate simulation row was removed as well, which leaves ``signoff/pending``
empty. Two partial runs then passed, the mutant check with only the gate
simulation row listed and the gate simulation with the changed models and no
row:

.. code-block:: text

   signoff run signoff/jloc_walker.toml --only mutants -j 4 --out build/signoff/walker_mutants_pending
   PASS  mutants      2 of 2 items passed
   signoff run signoff/jloc_walker.toml --only gatesim -j 8 --out build/signoff/walker_gatesim
   PASS  gatesim      22 of 22 items passed

No whole run has been made since, so the walker has no PASS verdict on record
yet. The bench and the macro models changed after sign-off 4, so the next
whole run must confirm bench, coverage and mutants again.

==================  ==============
figure              sign-off 4
==================  ==============
setup slack, SS     +78.3 ps
hold slack, FF      +10.4 ps
clock slew at TT    29.5 ps
clock skew          31 ps
IR drop VDD / VSS   0.61 / 0.56 %
placed cells        27,541
cell area           4,193 um2
utilization         57.2%
workload power, TT  22.8 mW
mutants caught      26 of 30, 19 of 20
==================  ==============
