Top: sign-off 6, timing and drop met, clock slew and levels open
=================================================================

Changes since the top route record (commit 1b0be7d for RTL, grid and configuration):

- RTL (b5fe3b7): each walker channel's 512 return-data pin registers load while a response window is open, enabled from a
  register. Sign-off of the route record had missed setup by 35.2 ps on 94 clock-gate enables driven straight from the
  ``mem_w<k>_rsp_valid`` pins across the 580 um south edge.
- RTL (c3e2a50): each register file and its test engine behind a clock gate. Sign-off power had given each register file
  4.3 mW, all from its two clock pins toggling every cycle.
- Grid (1b0be7d): bumps on a 50 um grid with alternating nets (the old feed points had twice the bumps the grid allows),
  dense M8 and M9 mesh (1.6 um straps at a 5.4 um pitch), M7 at 5.4 um over the walkers, M6 and M7 at 2.16 um over the
  register files. The drop analysis joins each walker's whole current to its 20 M6 pins along the walker's centre line,
  which the old 50 um mesh could not spread: trial analyses on the old database put the walkers' points at 17 to 34 mV
  whatever the register files drew.

Run: ``signoff run signoff/jloc_top.toml -j 8 --record``, layout from ``make top-gds`` at commit 1b0be7d.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 325 s
   FAIL  slack        63 of 65 items passed, 440 s
           fail pending/setup/func/SS: nothing fails under the pending row jloc_top:slack:setup/func/SS: remove the row
           fail pending/setup/bist/SS: nothing fails under the pending row jloc_top:slack:setup/bist/SS: remove the row
   PASS  power        4 of 4 items passed, 816 s
   PASS  gatesim      22 of 22 items passed, 1626 s
   FAIL  ir           2 of 4 items passed, 1824 s
           fail pending/drop/VDD: nothing fails under the pending row jloc_top:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row jloc_top:ir:drop/VSS: remove the row
   FAIL  clocks       21 of 24 items passed, 2109 s
           fail slew/func/TT: 148.79 ps (at most 60), u_rob1.u_bist.op_write$_SDFFE_PP0P_/CLK; 19 of 6889 pins over
   PASS  mutants      2 of 2 items passed, 2782 s
   PASS  drc          3 of 3 items passed, 3582 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail jloc_walker: build/signoff/jloc_walker/report.json says PASS, but changed since: rtl/top/jloc_top.sv
   SIGNOFF FAIL jloc_top (not signed off): 25 passed; failed: ir, slack, clocks, levels

==========================  ======================  ======================
figure                      top route record        this run
==========================  ======================  ======================
setup slack, SS             -35.2 ps                +58.8 ps
hold slack, FF              +9.3 ps                 +9.7 ps
IR drop VDD / VSS           12.8% / 4.0%            1.09% / 1.40%
register file power         4.4 mW each             0.13 to 1.06 mW
power, workload window      \-                      105.1 mW (98.4 mW macros and walkers)
cell area                   6,950 um2               7,148 um2
utilization                 \-                      56.4%
DRC violations              not run                 0
==========================  ======================  ======================

Diagnosis and fixes (commit a62d244):

- Clock slew: the register file's two clock pins (about 50 fF) were hung on a leaf of the small tree behind its new gate,
  driven by a BUFx4. Each leaf that takes register-file clock pins now gets the root buffer type.
- Levels: the walker's bench is the top's, so a top RTL change needs a new walker run (walker sign-off 6).
- The pending rows of the closed setup and drop misses were removed.

Own measurements on this layout (sign-off's netlists and typical parasitics): flat timing across the hierarchy
(``make flat-timing``) +76.4 ps setup and +26.6 ps hold at SS, +345.5 ps and +2.5 ps at FF, all passing; standard-cell power
(``make measure-power``) 26.05 mW at full load, 9.07 mW idle (34.8%, limit 15%) and 15.59 mW with one walker busy (59.9%,
limit 45%). Of the idle figure, the top's free-running clock buffers took 4.36 mW, its 6,889 flops 1.29 mW, its clock
gates 0.65 mW and the four walkers 2.76 mW. The tree builder had cloned synthesis's 810 clock gates into 2,228, each a sink
of the free-running tree, so the next layout builds the tree without cloning (commit a62d244).
