Walker sign-off 3: M5 straps at 2.7 um
======================================

The third whole run (``signoff run signoff/jloc_walker.toml -j 8 --record``)
took the power grid with its M5 straps at a 2.7 um pitch. The drop fell to
0.61% on VDD and 0.56% on VSS, both at the tag SRAM, against the walker's
share of 0.8%. Timing stayed clean in every mode and corner, although the
denser straps took vertical tracks and setup slack fell back to 78.3 ps, now
on the ring node's 32-bit event counter.

.. code-block:: text

   PASS  ir           drop/VDD 0.61186 % (at most 0.8), 4.28 mV at u_tag.u_macro (82.267, 33.36)
                      drop/VSS 0.56 % (at most 0.8), 3.92 mV at u_tag.u_macro (82.267, 32.976)
   PASS  slack        setup/func/SS 0.078304 ns, u_node.counter[7][1] to u_node.counter[7][31]
                      hold/func/FF 0.010351 ns, u_fill.first_valid_q to u_fill.first_data_q[301]/SI
   FAIL  coverage     fail pending/branches: nothing fails under the pending row
                      jloc_walker:coverage:branches: remove the row
   ERROR mutants      error run: with no mutant on, run test=idle of jloc_tb does not pass on the
                      RTL as Yosys reads it: ERROR cycle 1507 [mbist] node 0 status 0x00000020
                      after a passing MBIST
   FAIL  gatesim      fail synth/test=mbist,mbist_fault=u_walker2.u_data1: fails from seed1, seed2,
                      seed3, ones: NOTE cycle 1383 [mbist] MBIST done after 1296 cycles, fail 0
                      (and the same on the final netlist)

The bench list grew from the workload alone to eleven runs while this run was
being prepared, which moved the three remaining failures. Coverage now reaches
100% of lines and branches, so its pending row was removed. The mutant check
stops before any mutant, because the idle run fails on the RTL as the mutant
flow reads it. The gate simulation of the MBIST run with a planted fault fails
on both netlists. The netlist copies of the walker name the macro instance
``u_u_data1.u_macro``, so the macro model's path match for
``u_walker2.u_data1`` plants nothing and MBIST passes where the bench expects
a failure. The same run with the fault in the top's ``u_rob0``, which stays
RTL, passes. Both are bench and model matters and stand in
``signoff/pending``.

==================  =============  =============
figure              sign-off 2     sign-off 3
==================  =============  =============
M5 strap pitch      5.4 um         2.7 um
IR drop VDD / VSS   0.83 / 0.75 %  0.61 / 0.56 %
setup slack, SS     +105.9 ps      +78.3 ps
hold slack, FF      +9.0 ps        +10.4 ps
clock slew at TT    29.1 ps        29.5 ps
placed cells        27,438         27,541
cell area           4,184 um2      4,193 um2
workload power, TT  22.8 mW        22.8 mW
==================  =============  =============
