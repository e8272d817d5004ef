Release 1.0
===========

Release 1.0 is the design of commit 2a928ca. It was built in a clean checkout with an empty build folder by ``make
signoff SIGNOFF_FLAGS=--record`` (both levels from RTL to GDS, the sign-off command on each, then ``make own-checks``),
and the release bars were then run in the same checkout, each into a folder of its own, after runs/signoff.csv had been
committed from the first run (commit 3238fa1).

Before it, the same clean build of commit 654990a, the layouts of walker sign-off 7 and top sign-off 9, gave SIGNOFF PASS
at both levels again (walker 27 checks, top 28). Its own checks were stopped once commit 2a928ca was ready, because the
release replaced that design, and their figures for it stand in the runs record *Power: region gates and windows*.

What changed from sign-off 7 and 9
----------------------------------

Commits 60f615a and 2a928ca let the walker's root gate shut at the edge on which the last walk leaves W5 (runs record
*Power: region gates and windows*, fourth change, and DR-40 to DR-43). Commits 934bd2c and db9827f give the bench's run
short raised marker ranks, which catches the mutant of the sample unit's address bit 30 that had survived, and note in
tb/README.rst what the five remaining survivors change.

Sign-off
--------

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record, commit 2a928ca
   SIGNOFF PASS jloc_walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 897 s
           note: survivor 5 (all): rtl/common/jloc_mbist_engine.sv:126: u_tag.u_bist.drain[1] inverted in 'drain == 2'd2'
           note: survivor 15 (all): rtl/common/jloc_sram_64x28.sv:42: 'bist_read | bist_write' stuck at 1
   SIGNOFF PASS jloc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  slack        63 of 63 items passed, 274 s
   PASS  drc          3 of 3 items passed, 2266 s

   signoff run signoff/jloc_walker.toml --release -j 8 --out build/signoff/walker_release
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS jloc_walker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/jloc_top.toml --release -j 8 --out build/signoff/top_release
   PASS  drc          3 of 3 items passed, 2635 s
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS jloc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

===============================  ======================  ======================
figure                           jloc_walker             jloc_top
===============================  ======================  ======================
setup slack at SS                +81.7 ps                +32.7 ps
hold slack                       +10.2 ps                +8.6 ps
TNS                              0                       0
die                              15,110 um2              121,039 um2
cell area                        4,148.8 um2             7,123.5 um2
synthesis cells                  20,021                  17,771
placed cells (final netlist)     26,902                  53,658
utilization (final)              52.7%                   \-
router violations                0                       0
DRC (judged rules)               0                       0
static IR drop, VDD / VSS        0.66% / 0.64%           0.77% / 1.10%
power                            22.6 mW                 100.4 mW
mutants, all / control           28 of 30 / 20 of 20     29 of 30 / 18 of 20
===============================  ======================  ======================

The flow's own figures in the same build: walker placed WNS +85.6 ps and TNS 0 at 48.6% of the core, routed +74.2 ps, ECO
+74.2 ps with hold +10.7 ps; top placed +99.3 ps, global route +34.9 ps, ECO +2.8 ps with hold +9.4 ps, against sign-off's
+32.7 ps. After the top's final global route 45 gcell edges stand 46 tracks over the router's adjusted capacity and no
edge is short of real tracks; detailed routing of both levels ended with 0 violations. At the middle cut of the band 1,762
nets cross, 61% of the usable tracks of M2, M4 and M6.

Own checks
----------

Every own check passed (``make own-checks``, same checkout).

.. code-block:: text

   PASS  utilization 52.7% of the jloc_walker core (4201 um2 cells and taps, 3481 um2 macros, 14580 um2 core, 28688 cells), target 53% +- 2
   PASS  channel width 11.976 um at most, limit 12 um
   PASS  SLVT share 0.0% of 161247 cells, limit 35%
   PASS  flops behind clock gates 97.7% of 27883 flops, target at least 90%
   PASS  idle power 1.926 mW, 9.1% of full load's 21.128 mW, limit 15%
   PASS  one walker power 9.427 mW, 44.6% of full load's 21.128 mW, limit 45%
   PASS  SRAM enables in idle macros, idle window, 19 macros, 4000 edges
   PASS  SRAM enables at full load, 16 walker macros over 12000 edges, lowest 94.0% (u_walker2.u_data0.u_macro), least 90%
   PASS  VDD at 1.25x: both levels 5.30 mV (0.76%), jloc_walker 1.63 + jloc_top 3.67 mV, limit 3%
   PASS  VSS at 1.25x: both levels 7.58 mV (1.08%), jloc_walker 3.09 + jloc_top 4.49 mV, limit 3%
   PASS  SS setup: worst slack 28.2 ps, mem_w3_rsp_data[111] to gen_channel[3].gen_segment[0].rsp_segment_q[111]$_DFFE_PP_/D
   PASS  FF hold: worst slack 8.6 ps, gen_channel[0].gen_segment[1].rsp_segment_q[126]$_DFFE_PP_/QN to ...SI
   PASS  walker                   after 1287 cycles, limit 1400, fail 0
   PASS  top                      after 1291 cycles, limit 1400, fail 0

The floorplan checks, the bump feed points, the four-state runs (13 cases, 5 negatives caught), scan shift (all 96
chains, both negatives caught), netlist MBIST (with its planted fault caught) and the clock-tree report passed too. Flat
timing across both netlists gives +28.2 ps of setup at SS and +8.6 ps of hold at FF, close to the top's sign-off figures.
``make handoff`` in the same build wrote the views of both levels and read each one back with no failure, and the fast
timing view of the walker carries the fast corner's delays (``smp_valid`` rises 231 ps after the clock in the smallest
load entry, against 463 ps in the slow view).

The layout pictures of the release are ``2026-12-23-walker-layout-release.png`` and ``2026-12-23-top-layout-release.png``,
and the IR maps ``ir-LEVEL-RAIL.png`` (``make ir-pictures``).

Not covered
-----------

The SRAMs' and register files' views are typical-only, so macro timing and all macro power are estimates, as the
sign-off command notes. The kit has no antenna rules and no LVS deck, so the sign-off command traced metal and vias to the
cells' pins and extracted no devices.
