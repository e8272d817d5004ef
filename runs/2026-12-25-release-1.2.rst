Release 1.2
===========

Release 1.2 is release 1.1's RTL with three repairs, laid out in a new run of the release 1.0 flow (commit 74e842c)
and signed off with ``--record`` in the working checkout, with the lock beside it.

.. image:: 2026-12-25-top-layout-1.2.png
   :width: 100%

The walker is ``2026-12-25-walker-layout-1.2.png`` (``make walker-picture``, ``make top-picture``).

Faults and repairs
------------------

The bench gained three checks, each first run on release 1.1's RTL, where all three failed in both simulators:

- Run idle, replies during a core reset: every reply carried the reset flag, so six reads and two writes failed, for
  instance ``frame 0x000100000000 came back as 0xc80100000021``. The ring stage put the flag on every local reply and
  both nodes drove it with the synchronized core-in-reset bit alone. The nodes now qualify it with a read of an
  implemented counter, and the stage never sets it on a write's reply.
- Run core_reset, counter reads across 16 core resets: each node gave one reply of 0 without the flag between its
  snapshot value and the first flagged reply (``node 0 read 17 17 0 0F 0F``). The snapshot registers were cleared at
  the first core edges of the reset, while the ring still read them through the synchronized ready and reset bits.
  They are now kept through a core reset alone and cleared at the first core edge after the release; the handshake is
  reset by a core copy of the ring reset instead of the core reset. With the top node's busy term removed from its
  region gate a probe read the old value after the release, so that term is needed for the clearing edge.
- Run workload, six texts of 4,000 characters at full load: texts 2, 3 and 6 gave 3,797, 3,798 and 3,787 steps per
  1,000 cycles. The reorder window was full behind its oldest row, whose walk got one pass in about 30 cycles from the
  round-robin pick. The W0 pick now serves the oldest ready walk, with a replay preference and a fair turn every fourth
  pick. A strict oldest-first trial hung in all 18 cold warm-ups at miss limits of 1, 2 and 4: the oldest walks, missing
  at the limit, took every W0 cycle while the replays that would free their entry waited.

=====================================  ==================  ==================
full-load window, steps / kcycle       release 1.1 RTL     release 1.2 RTL
=====================================  ==================  ==================
case main                              3,822               4,001
texts 1 to 6                           3,787 to 3,898      3,997 to 3,998
lowest (the goal's figure)             3,787               3,997
=====================================  ==================  ==================

Over twelve texts with 35,000-cycle windows in a scratch bench, the 1.1 pick gave 3,731 to 3,891 and the 1.2 pick 3,936
to 4,000. The new pick adds 17 flops and about 720 cells to a walker at synthesis; the miss-merge lookup and the
six-cycle hit are unchanged.

Sign-off
--------

The first walker run was stopped at its crossing check, which found the nodes' new synchronizer unlisted
(``ring_rst_n_q (ring_clk) to u_node.u_ring_reset_sync.stage1 (core_clk)``); both levels now declare it as a reset
crossing. The second runs passed:

.. code-block:: text

   SIGNOFF PASS jloc_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        54 of 54 items passed, 165 s
   PASS  bench        16 of 16 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 953 s
   PASS  ir           2 of 2 items passed, 978 s

   SIGNOFF PASS jloc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
           mutants all 96.667 % (at least 85), 29 of 30 caught
           ir drop/VSS 1.1143 % (at most 1.6), 7.8 mV at u_walker2 (382.836, 137.901)
           levels jloc_walker build/signoff/jloc_walker/report.json says PASS

==============================  ==================  ==================  ==================  ==================
figure                          walker 1.1 (ECO)    walker 1.2          top 1.1             top 1.2
==============================  ==================  ==================  ==================  ==================
setup at SS                     +30.1 ps            +102.2 ps           +32.7 ps            +49.8 ps
hold                            +10.2 ps            +10.1 ps            +8.6 ps             +9.3 ps
drop                            0.66%               0.66%               1.11%               1.11%
cell area                       4,187.9 um2         4,231.7 um2         7,123 um2           7,112.4 um2
synthesis cells                 20,187              20,774              17,771              17,828
mutants, all / control          29/30, 20/20        28/30, 20/20        29/30, 18/20        29/30, 18/20
DRC                             0                   0                   0                   0
==============================  ==================  ==================  ==================  ==================

The flow's own figures were +89.8 ps and +36.1 ps of setup and +10.2 and +10.4 ps of hold at its last repair, and
+55.5 and +55.6 ps after placement. The walker's final global route left 22 tracks over on 20 gcell edges, one short
of real tracks, and detailed routing ended clean. The mutant survivors are the five of the earlier releases
(tb/README.rst, *What the bench does not see*).

Own checks
----------

``make own-checks`` on the same layouts passed every check: the miss-limit runs fail with the limit ignored, the
floorplan checks of both levels with their negatives, the feed points, four-state (13 cases, the negatives caught),
scan shift through all 16 walker and 80 top chains with both negatives caught, netlist MBIST (done after 1,287 and 1,291
cycles, both injected faults caught), and the measurements:

==============================================  ==================  ==================
figure (typical parasitics, TT power)           release 1.1         release 1.2
==============================================  ==================  ==================
walker utilization                              53.0%               53.3%
top channels                                    11.976 um           11.976 um
SLVT share                                      0%                  0% of 165,811
flops behind clock gates                        97.7% of 27,947     97.7% of 28,030
idle power / full load                          9.1%                8.7% (1.895 of 21.901 mW)
one walker / full load                          44.6%               43.2% (9.465 mW)
drop at 1.25x, both levels, VDD / VSS           0.76% / 1.08%       0.80% / 1.00%
flat timing, setup SS / hold FF                 +26.2 / +8.6 ps     +49.8 / +5.6 ps
walker tree, latest register / skew, SS         365 / 44 ps         343.4 / 32.0 ps
top tree, latest register / skew, SS            793 / 78 ps         790.7 / 41.0 ps
walker SRAMs enabled at full load, lowest       94.0%               100.0%
==============================================  ==================  ==================

Full load now keeps every walker SRAM busy in every cycle of the window, so full-load power is the same or higher and
both partial-load shares fall. Flat hold at FF is 3 ps lower than release 1.1's, on a scan input into a walker's fill
register.

1.0 GHz grade
-------------

Release 2.1 is the grade's flow (flow/1ghz.mk) on release 1.2's sources, run after the 800 MHz levels. Its layouts
are ``2026-12-25-walker-layout-2.1.png`` and ``2026-12-25-top-layout-2.1.png``. Before the
whole top run, ``signoff run signoff/jloc_top_1ghz.toml --only slack,electrical`` on the flow's layout, whose own last
repair read +1.9 ps, gave +19.7 ps of setup and +10.7 ps of hold, so no change was made. The recorded runs:

.. code-block:: text

   SIGNOFF OPEN jloc_walker_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
           fail run/test=misses,period_ns=1.0: ... bench fabric of walker 0 held a response for 1065 cycles
           fail run/test=miss_limit,period_ns=1.0: ... bench fabric of walker 0 held a response for 1142 cycles
   SIGNOFF OPEN jloc_top_1ghz (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

==============================  ==================  ==================  ==================  ==================
figure                          walker 2.0          walker 2.1          top 2.0             top 2.1
==============================  ==================  ==================  ==================  ==================
setup at SS                     +38.7 ps            +68.2 ps            +17.1 ps            +19.7 ps
hold                            +10.2 ps            +10.5 ps            +7.9 ps             +10.7 ps
drop (limit 0.9% / 1.5%)        0.82%               0.82%               1.38%               1.40%
cell area                       4,192.9 um2         4,341.8 um2         6,946 um2           7,090.4 um2
synthesis cells                 20,210              21,131              \-                  18,174
steps / kcycle at 1.0 ns        3,824               3,999               3,824               3,999
latest register / skew, SS      346.3 / 33.4 ps     359.6 / 32.4 ps     788.7 / 66.0 ps     835.2 / 54.2 ps
==============================  ==================  ==================  ==================  ==================

Both trees now miss the plan's latest-register targets of 350 and 760 ps (signoff/pending); the walker's holds about
900 more cells from the new pick, and the top's trunk follows the walkers. No tree attempt was made in this record.
The own checks (``make own-checks-1ghz``) passed but for those two targets: the walker's pins against the 800 MHz
walker's abstract (828, none moved, negative caught), four-state, scan shift, netlist MBIST, utilization 54.0%, SLVT
5.2% of 170,549 cells, idle 9.1% and one walker 43.4% of 28.699 mW, drop 1.10% and 1.16% at 1.25 times full load, flat
timing +35.7 ps at SS and +8.8 ps hold at FF, and spares 280 and 540 (``make check-spares``, 0.97% and 0.98%). The
grade's hand-off (``make handoff-1ghz``) was not run on these layouts.

Not run
-------

A clean-checkout ``make signoff`` of release 1.2 and 2.1 together was not run; every run above is of the working
checkout with an empty build folder made at the start of the work, the lock beside it. The hand-off views of the 1.2
layouts were written and each read back without a failure (``make handoff-read-back``, the 800 MHz part of ``make
handoff``); the grade's part, ``make handoff-1ghz``, was not run.
