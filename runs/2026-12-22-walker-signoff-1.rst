Walker sign-off 1: the flow as first committed
===============================================

The first whole sign-off run of ``jloc_walker`` took the flow as it was first
committed through GDS and timing views (``make walker-gds walker-views``) and
ran ``signoff run signoff/jloc_walker.toml -j 8`` on it. Timing itself was
clean at every mode and corner, with 76.8 ps of setup slack at SS and 8.9 ps of
hold slack at FF. The verdict was FAIL on eight checks.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 53 ports meet logic with no buffer or pad between:
                      mem_req_credit, ring_in_data[0], ring_in_data[10], ...
   FAIL  crossings    fail unlisted/func: 360 crossings with no [[crossing]] entry
   FAIL  clocks       fail slew/func/TT: 118.37 ps (at most 60),
                      u_scheduler.free_q[118]$_SDFF_PP1_/CLK; 51 of 5248 pins over
   ERROR power        power.from_ns must be a time within the run's 71564 ns,
                      or the name of a FIGURE that the run prints
   ERROR ir           (the same)
   FAIL  coverage     fail branches: 86.742 % (at least 90), 229 of 264 covered
   FAIL  mutants      fail all: 56.667 %, 17 of 30 caught; fail control: 45 %, 9 of 20 caught
   ERROR record       runs/signoff.csv has no row for jloc_walker

Causes and fixes
----------------

Port buffers. Repair had buffered the ports with long or heavily loaded nets
only, so the ring input bus and a few single-bit inputs reached their first
register straight from the pin. Placement repair now puts a buffer on every
input and output before ``repair_design``.

Clock slew. The four macros' clock pins were left out of the tree and then hung
on the leaf net of their nearest register. Each macro clock pin carries 25 fF,
and the context register file has two, so the leaf buffers that took them
(a BUFx6f with 27 sinks for the context table) drove up to 118 ps at TT. After
the tree each macro now gets a BUFx12f of its own, fed from the net that feeds
its nearest register's leaf buffer and placed beside its clock pin. The macros
stay at the registers' depth, which also took about 2,400 hold buffers
out of the final netlist.

Crossings. The configuration didn't list the ring node's crossings yet. The
run's drafts showed five groups, which now have entries: the snapshot request
and acknowledge (synchronizers), the core status bits (synchronizers), the
snapshot registers read by the ring (qualified by the synchronized
acknowledge) and the index base and ``$`` row (static, copied at the rise of
``walk_enable``).

Power window. The configuration named the bench figure by sign-off's name
(``bench_window_start_ns``); it wants the name that the bench prints
(``window_start_ns``).

Coverage and mutants are the bench's and stay open, with rows in
``signoff/pending``. Every missed branch is in the MBIST engine or the
wrappers' MBIST multiplexers, because the walker's bench list runs only the
workload. The record check needed a first ``--record`` run.
