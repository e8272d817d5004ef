Power
=====

Jabbah-LOC draws its power in four walker partitions and the top. Each walker holds four macros (the 128x64 context
register file, two 64x256 data SRAMs and the 64x28 tag SRAM) and 26,902 leaf cells in its final netlist. The top holds
three macros (the 64x64 interval queue and the two 128x64 halves of the reorder buffer) and its own cells. The
specification sets three power targets on the standard cells (idle and one busy walker against full load), asks that
idle macros see no enable, and limits the static IR drop at 1.25 times full-load power. This page explains how we
measure each of them and gives the figures of the current build.

Every table below comes from the final layouts of release 1.0 (commit 2a928ca), measured by ``make own-checks`` in the
clean checkout of the release run (runs record *Release 1.0*). Release 1.2, whose walkers now step in every cycle of
the full-load window, gives 21.901 mW of standard-cell power at full load, 1.895 mW (8.7%) idle and 9.465 mW (43.2%)
with one walker busy, and 0.80% and 1.00% of drop on VDD and VSS at 1.25 times full load over both levels (runs record
*Release 1.2*). Each table is written one row to a line,
in the order in which the measurement prints its rows, so that a new log can be copied in directly.

Windows of the testbench
------------------------

Every power figure is an average over a window of one testbench run. The run prints the window's start and end as
``FIGURE`` lines and fails when the engine does not do what the window stands for.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - window
     - run
     - core cycles
     - what the engine does
   * - full load
     - ``+test=workload``
     - 12,000
     - Every bucket is first loaded into every walker's cache and case main is run once. The case is then queued again,
       and the window starts 4,000 cycles into this second pass. The run fails on any cache miss inside the window, so
       all four walkers hit and step (958, 965, 940 and 958 steps per 1,000 cycles, ``FIGURE
       walkerN_steps_per_kcycle``).
   * - idle
     - ``+test=idle``
     - 4,000
     - After MBIST, ring accesses and a job of 16 intervals, the engine stays enabled with both clocks running. The
       window starts 500 cycles after the job has drained, and the run fails on any link activity inside it.
   * - one walker
     - ``+test=one_walker``
     - 4,000
     - One row every 30 cycles whose walk takes 30 or 31 steps goes to one walker, and three rows that are already marked
       (no step) go to the other three, as the dispatcher deals every walker one row in four. The window starts 1,500
       cycles after the first of these rows. The run fails unless the busy walker steps at 990 or more per 1,000 cycles
       and ten times as fast as each other walker. It reports walker 0 at 999, the others at 33 at most, and 133 rows per
       1,000 cycles.

How a figure is made
--------------------

``make measure-power`` first simulates each window on the final netlists of both levels (sign-off's
``layout/final.v``). A short RTL run finds the window in nanoseconds. The netlist run then dumps the nets of the top and
of each walker over exactly that window into ``build/measure/power/WINDOW.vcd``. Because the timer annotates activity
on pins, ``scripts/vcd_pins.py`` names each net again at its driving pin (``WINDOW.pins.vcd``). The dumps are
rebuilt whenever a netlist changes. The full-load simulation takes most of the time.

OpenSTA then reads the kit's typical libraries (TT, 0.7 V), both netlists, the top's constraints in ``func`` mode and
sign-off's typical parasitics of each level (``parasitics/TT.spef``, read once for the top and once for each walker
under its instance path). It annotates 542,813 pins from each dump. The remaining 11,843 pins have no dumped net and are
left to the timer's own activity propagation. Every leaf cell is put into the group that the timer's own power report
uses:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - column
     - cells and power
   * - clock
     - internal and switching power of cells whose every output lies in a clock network (clock buffers, clock gates)
   * - registers
     - internal and switching power of the remaining sequential cells, their clock pins included
   * - combinational
     - internal and switching power of every other standard cell
   * - leakage
     - leakage of all standard cells of the level
   * - standard cells
     - the sum of the four columns before
   * - macros
     - all power of the SRAMs and register files, leakage included
   * - total
     - standard cells and macros

The script adds the groups up over both levels and fails when they differ from the timer's own report. The SRAM and
register file views of the kit are typical-only, so every macro figure on this page is an estimate.

Power by level
--------------

``make measure-power`` on the final layouts of release 1.0 with their typical parasitics and the bench of the release
commit, typical corner, in mW. ``all`` is the sum of the four walkers and the top.

.. csv-table::
   :header: window, level, clock, registers, combinational, leakage, standard cells, macros, total
   :widths: 12 10 10 10 12 10 10 10 10

   full load, walker 0, 2.477, 1.475, 0.607, 0.0048, 4.564, 11.252, 15.817
   full load, walker 1, 2.478, 1.476, 0.608, 0.0048, 4.567, 11.229, 15.796
   full load, walker 2, 2.446, 1.456, 0.601, 0.0048, 4.507, 11.127, 15.634
   full load, walker 3, 2.469, 1.472, 0.607, 0.0048, 4.552, 11.200, 15.752
   full load, top, 1.893, 0.749, 0.285, 0.0110, 2.939, 2.242, 5.181
   full load, all, 11.763, 6.629, 2.707, 0.0302, 21.129, 47.051, 68.180
   idle, walker 0, 0.142, 0.085, 0.000, 0.0051, 0.233, 0.516, 0.748
   idle, walker 1, 0.142, 0.085, 0.000, 0.0051, 0.233, 0.516, 0.748
   idle, walker 2, 0.142, 0.085, 0.000, 0.0051, 0.233, 0.516, 0.748
   idle, walker 3, 0.142, 0.085, 0.000, 0.0051, 0.233, 0.516, 0.748
   idle, top, 0.824, 0.160, 0.000, 0.0113, 0.995, 0.387, 1.382
   idle, all, 1.392, 0.502, 0.000, 0.0318, 1.926, 2.449, 4.375
   one walker, walker 0, 2.494, 1.533, 0.647, 0.0048, 4.679, 11.275, 15.954
   one walker, walker 1, 0.520, 0.253, 0.028, 0.0050, 0.807, 2.673, 3.480
   one walker, walker 2, 0.520, 0.253, 0.028, 0.0050, 0.806, 2.668, 3.473
   one walker, walker 3, 0.520, 0.253, 0.028, 0.0050, 0.807, 2.673, 3.480
   one walker, top, 1.559, 0.527, 0.232, 0.0109, 2.329, 2.304, 4.633
   one walker, all, 5.614, 2.819, 0.963, 0.0307, 9.428, 21.593, 31.021

The targets compare standard-cell power only, and both are met.

.. csv-table::
   :header: ratio, limit, measured, verdict
   :widths: 40 15 25 20

   idle / full load, 15%, 9.1% (1.926 of 21.128 mW), PASS
   one walker / full load, 45%, 44.6% (9.427 of 21.128 mW), PASS

The table shows where the power goes. Idle, each walker draws 0.23 mW in its free-running tree and registers, and the top
0.82 mW in its clock network, most of it the wires of the free trunk that reaches the walkers' clock pins and the pin
registers along the south edge. With one walker busy, the busy walker draws 4.68 mW, a little more than a walker at full
load, each of the others 0.81 mW for the marked rows that the dispatcher deals it, and the top 2.33 mW. Each of those rows
opens the quiet walker's root gate for six edges, W0 to W5, because the gate shuts at the edge on which the last walk
leaves W5. Before the region clock gates the same windows gave 28.7% and 56.2% on the layout of top sign-off 7; the runs
record *Power: region gates and windows* follows the four changes.

SRAM enables
------------

``make measure-sram-idle`` reads the dumps of the netlist runs (``WINDOW.vcd``) and samples every macro's enables just
before each rising edge of the core clock. The pins are found by their nets in both netlists. A 64x256 or 64x28 SRAM is
enabled when ``ce_in`` is high, a register file when ``ren_in`` or ``wen_in`` is high. A read is ``ce_in`` with
``we_in`` low, or ``ren_in``.

In the idle window all 19 macros are judged on all 4,000 edges. In the one-walker window the busy walker's and the top's
macros are only reported, and each of the three idle walkers is judged on the edges on which it has nothing outstanding.
A walk is outstanding from ``walk_valid`` to ``smp_valid``, a fill from ``mem_req_valid`` to ``mem_rsp_valid``, and 4
cycles after a walker's last port event and 160 cycles after ``walk_enable`` changes count as busy too.

.. csv-table::
   :header: window, macros judged, edges judged, enables high, verdict
   :widths: 30 20 20 15 15

   idle, all 19, "4,000", 0, PASS
   "one walker, walker 1 idle", 4, "2,270", 0, PASS
   "one walker, walker 2 idle", 4, "2,271", 0, PASS
   "one walker, walker 3 idle", 4, "2,271", 0, PASS

The one-walker run also gives the busy walker's step rate from the dump. Every step, an LF step or the last one at a
marked row, reads its bucket once, so we count the reads of the walker's first data SRAM. Walker 0 reads 1,000 times per
1,000 cycles against the testbench counters' 999, and no other walker reads more than 33 times. The check fails when the
two rates differ by more than 2% or another walker exceeds a tenth of the busy walker's rate. Walker 0's context
register file is read 967 times per 1,000 cycles.

The specification defines full load as every walker SRAM accessed in every cycle. The full-load window comes close. The
share of edges on which each walker SRAM is enabled is:

.. csv-table::
   :header: walker, context, data 0, data 1, tag
   :widths: 20 20 20 20 20

   0, 97.7%, 95.9%, 95.9%, 95.9%
   1, 98.0%, 96.6%, 96.6%, 96.6%
   2, 96.3%, 94.0%, 94.0%, 94.0%
   3, 97.6%, 95.9%, 95.9%, 95.9%

The measurement fails when any walker SRAM is enabled on fewer than 90% of the edges, since the window would then no
longer stand for full load. A full-load figure taken on fewer accesses than the definition's is slightly low, which
makes both ratios above slightly pessimistic. At the top the interval queue is not enabled in this window, and each
reorder buffer half is enabled on 21.5% of the edges.

IR drop
-------

``make measure-ir`` runs OpenROAD's power grid analysis on sign-off's final layout of each level (``layout/final.def``)
with the typical libraries, the typical parasitics and the full-load activity (walker 0's part of the dump for the
walker, the top's own for the top). Every standard cell draws its own power from that activity. Each 64x256 or 128x64
macro draws 2.0 mW and each smaller one 0.8 mW, as the specification asks. At the top each walker instance draws the
walker's total from its own analysis. The walker is fed at its M6 supply pins, the top at bumps on a 50 um grid with VDD
and VSS on alternate sites. The kit gives M8 and M9 no resistance, so they take 8.4 and 8.9 mOhm per square from the
extraction rules.

Each level is analysed twice in one session, once at full-load power and once with every instance's power (cells,
macros and walkers) multiplied by 1.25. The limits apply at 1.25 times full load: 0.8% for the walker, 1.6% for the top
and 3% for both levels added, per rail. The derivation of this split is in the specification's section on the power
grid and IR split.

Note that the analysis adds a power that is set for an instance to the power that it finds for that instance from the
activity. We saw this on the walker with an earlier form of the script, which set every instance to its full-load power
times the scale. Runs at 0.001, 1 and 2 times gave drops in the ratio 0.5 to 1 to 1.5 at most nodes, so every cell was
counted twice at 1x. The script therefore sets each instance to its target power less the power that the analysis finds
itself (a negative figure where a macro view's own power exceeds its analysis figure). The analysis log then shows a
total power below the real one, and the script prints the real total as ``INFO  full load``. A static analysis is linear
in its currents, so the map fails when the worst drop at 1.25x is not 1.25 times the worst drop at 1x within 2%.

``make measure-ir`` on the final layouts of release 1.0, worst static drop with its share of the 0.7 V supply:

.. csv-table::
   :header: level, rail, power at 1x, drop at 1x, drop at 1.25x, limit at 1.25x, verdict
   :widths: 16 10 16 16 16 14 12

   walker, VDD, 11.37 mW, 1.31 mV (0.19%), 1.63 mV (0.23%), 0.8%, PASS
   walker, VSS, 11.37 mW, 2.47 mV (0.35%), 3.09 mV (0.44%), 0.8%, PASS
   top, VDD, 53.19 mW, 2.93 mV (0.42%), 3.67 mV (0.52%), 1.6%, PASS
   top, VSS, 53.19 mW, 3.59 mV (0.51%), 4.49 mV (0.64%), 1.6%, PASS
   both, VDD, , 4.24 mV (0.61%), 5.30 mV (0.76%), 3%, PASS
   both, VSS, , 6.06 mV (0.87%), 7.58 mV (1.08%), 3%, PASS

The top's power at 1x is its own cells (2.93 mW), its three macros (4.8 mW) and the four walkers at 11.37 mW each. The
walker's worst VDD point lies at (100.2, 108.8) um near its north edge and its worst VSS point at (56.4, 52.4) um beside
the context register file. The top's worst points lie in the band near its west end, at (38.8, 34.3) um for VDD and
(45.1, 21.1) um for VSS. Both levels pass on each rail, and both added stay well within 3%. The sign-off command's own
static analysis, with its ideal supplies at the walker's M6 pins and at the top's bumps, gives 0.66% for the walker and
1.10% for the top at 1x (runs record *Release 1.0*).

Each map shows one rail of one level at 1.25x, binned on a grid of 160 columns, from blue (no drop) through green and
yellow to red at the level's limit, with white above it. The maps stand in ``build/measure/ir/LEVEL-RAIL.png``, and
``make ir-pictures`` copies them to ``runs/ir-LEVEL-RAIL.png`` for the records. These copies are generated files. The
four in runs/ are those of release 1.0.

Clock trees
-----------

``make measure-clock`` reports the clock trees of each level on its own, from the final netlist and sign-off's
parasitics at the slow (SS) and typical (TT) corners, with propagated clocks in ``func`` mode and the OCV derates taken
off. The sinks are the clock pins of every register and macro, and at the top also the clock pins of the four walkers,
which the top sees through the walker's timing views of its own build. The insertion delay runs from the clock port, so
its first wire stage includes the delay of the driving cell that the constraints put on the port. Each sink is also
grouped by the nearest clock gate ahead of it, and the log lists every group (``GROUP`` lines) and the stages to the
latest sink (``STAGE`` lines).

Release 1.0, register and macro sinks, in ps:

.. csv-table::
   :header: level, corner, clock, sinks, min, mean, max, skew, widest gate group skew
   :widths: 12 8 10 10 10 10 10 10 20

   walker, SS, core_clk, "5,065", 321.3, 341.9, 365.0, 43.7, 30.0 (root gate)
   walker, SS, ring_clk, 178, 181.7, 190.2, 193.9, 12.2, 0.6
   walker, TT, core_clk, "5,065", 222.0, 236.3, 253.4, 31.4, 22.2 (root gate)
   walker, TT, ring_clk, 178, 129.0, 132.8, 136.0, 7.1, 0.6
   top, SS, core_clk, "6,629", 715.4, 738.2, 793.3, 77.9, 41.4 (reorder half 0)
   top, SS, ring_clk, 282, 496.5, 504.9, 512.0, 15.5, 0.4
   top, TT, core_clk, "6,629", 514.1, 526.5, 569.1, 55.0, 27.9 (reorder half 0)
   top, TT, ring_clk, 282, 360.5, 364.8, 371.1, 10.7, 0.5

In both levels the latest core clock sink is a register file's clock pin (the top's ``u_rob0.u_macro/rclk``, 793.3 ps at
SS: 650.2 ps in buffers, 35.1 ps in one gate and 108.0 ps of wire; the walker's ``u_context.u_macro/rclk``, 365.0 ps).
The registers alone spread over 62.3 ps at the top at SS, and the three register files land up to 15.6 ps after the
latest register. At the top the walkers' clock pins are reached early (core clock 397.7 to 410.5 ps at SS), so that a
walker's own insertion delay of about 342 ps lands its registers near the top's own. Sign-off's clock check judges the
skew among the registers at each port, which is 40.4 ps at the top and 17.0 ps in the walker at SS, against 62.5 ps.

The 1.0 GHz grade
-----------------

``make own-checks-1ghz`` runs the same windows on the grade's final layouts with the core clock at 1.0 ns, on the
layouts that the runs record *1.0 GHz grade* signed with ``--record``, typical corner, in mW. Dynamic power grows by
about a quarter with the clock. Leakage grows from 0.030 mW to 0.127 mW with the grade's low-threshold cells, most of
them the top's repeaters, and it weighs on both sides of each ratio.

.. csv-table::
   :header: window, level, clock, registers, combinational, leakage, standard cells, macros, total
   :widths: 12 10 10 10 12 10 10 10 10

   full load, walker 0, 3.088, 1.894, 0.768, 0.0087, 5.759, 13.937, 19.696
   full load, walker 1, 3.089, 1.901, 0.773, 0.0087, 5.771, 13.908, 19.678
   full load, walker 2, 3.050, 1.869, 0.759, 0.0087, 5.686, 13.779, 19.465
   full load, walker 3, 3.077, 1.890, 0.770, 0.0087, 5.747, 13.871, 19.618
   full load, top, 2.229, 0.939, 0.346, 0.0924, 3.606, 2.706, 6.312
   full load, all, 14.533, 8.493, 3.416, 0.1271, 26.568, 58.202, 84.770
   idle, walker 0, 0.193, 0.106, 0.000, 0.0095, 0.309, 0.516, 0.824
   idle, walker 1, 0.193, 0.106, 0.000, 0.0094, 0.309, 0.516, 0.824
   idle, walker 2, 0.193, 0.106, 0.000, 0.0094, 0.309, 0.516, 0.824
   idle, walker 3, 0.193, 0.106, 0.000, 0.0095, 0.309, 0.516, 0.824
   idle, top, 0.919, 0.198, 0.000, 0.0936, 1.211, 0.387, 1.597
   idle, all, 1.691, 0.623, 0.000, 0.1314, 2.445, 2.449, 4.894
   one walker, walker 0, 3.110, 1.968, 0.821, 0.0088, 5.907, 13.965, 19.872
   one walker, walker 1, 0.661, 0.326, 0.034, 0.0092, 1.031, 3.212, 4.243
   one walker, walker 2, 0.661, 0.326, 0.035, 0.0092, 1.031, 3.212, 4.243
   one walker, walker 3, 0.660, 0.325, 0.035, 0.0092, 1.029, 3.202, 4.232
   one walker, top, 1.826, 0.659, 0.292, 0.0925, 2.869, 2.784, 5.653
   one walker, all, 6.918, 3.603, 1.217, 0.1289, 11.867, 26.376, 38.243

.. csv-table::
   :header: ratio, limit, measured, verdict
   :widths: 40 15 25 20

   idle / full load, 15%, 9.2% (2.445 of 26.565 mW), PASS
   one walker / full load, 45%, 44.7% (11.867 of 26.565 mW), PASS

Every idle macro saw no enable in the idle window and in the three quiet walkers of the one-walker window. The static
drop at 1.25 times full load, summed over both levels, is 1.07% on VDD (walker 0.29%, top 0.78%) and 1.12% on VSS
(walker 0.43%, top 0.68%) against 3%, with the grade's macro power of 2.5 and 1.0 mW. Sign-off's own analysis at full
load gives 0.82% in the walker and 1.38% at the top against 0.9% and 1.5%.


Running the measurements
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it runs and writes
   * - ``make measure-power``
     - the three dumps when a netlist changed, then the power table and the two ratios, ``build/measure/power.log``
       (18 minutes on the sign-off 7 build with the dumps in place)
   * - ``make measure-sram-idle``
     - enables in the idle and one-walker windows, the step rate and the full-load shares,
       ``build/measure/sram_idle.log``, ``sram_one_walker.log`` and ``sram_full_load.log`` (about 1 minute)
   * - ``make measure-ir``
     - both levels at 1x and 1.25x, the maps, ``build/measure/ir/LEVEL.log``, ``LEVEL.txt`` and ``sum.txt`` (16 minutes
       with 4 threads, most of it at the top)
   * - ``make ir-pictures``
     - copies the four maps into ``runs/``
   * - ``make measure-clock``
     - ``build/measure/clock/LEVEL_CORNER.log`` (about 3 minutes for all four)
   * - ``make measure-negative``
     - each measurement on a bad input, every one of which must fail

After a new layout the dumps are made again by ``make measure-power``, and the tables on this page are replaced from the
logs: the power rows and ratios from ``power.log``, the enables and shares from the three ``sram_*.log`` files, the drops
from ``ir/*.txt`` and ``ir/sum.txt``, and the clock trees from ``clock/*.log``, each with the name of the build it came
from.
