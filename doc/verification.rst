Verification
============

The engine is checked by Murphi models of the walker's miss protocol, a self-checking testbench at the top's ports, and
four-state and scan shift simulations of the netlists. This page lists the runs made so far and their results. The failing cases that each run covers are those of *Design review*.

Testbench runs
--------------

The testbench drives ``jloc_top`` only through its ports, checks every position in order against the reference model and
checks the link and credit rules of *Interface* in every run. ``make bench`` builds it and runs all eleven sign-off runs in
both simulators, Verilator and the simulator of the flow. All eleven pass in both.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - run
     - main cases
     - covers
   * - ``+test=workload``
     - full load on case main, a window of 12,000 cycles without a miss
     - DR-3, DR-28
   * - ``+test=idle``
     - MBIST from reset, ring registers, counter reads during a core reset, snapshot of idle walkers, idle window
     - DR-4, DR-22 in part
   * - ``+test=one_walker``
     - one walker stepping at full rate while the others are idle
     - power workload
   * - ``+test=misses``
     - same-bucket miss swept across its fill, rows 0x1150 and 0x2150 in one walker, fills back to back
     - DR-1, DR-2, DR-8
   * - ``+test=short``
     - every row marked, at least 970 positions per 1,000 cycles
     - position rate
   * - ``+test=errors``
     - error walks in all four walkers with sample responses streaming, stale responses dropped
     - DR-6
   * - ``+test=core_reset``
     - staggered releases, mid-traffic core reset, two resets 100 cycles apart, reset after idle
     - DR-4, DR-5, DR-14, DR-16
   * - ``+test=ring_reset``
     - ring reset alone in mid-traffic, a read in the first ring cycle after it
     - DR-13, DR-20, DR-23
   * - ``+test=switch``
     - index change from off, enable toggled during the drain
     - DR-7, DR-11, DR-12, DR-20
   * - ``+test=mbist +mbist_fault=u_walker2.u_data1``
     - a faulty walker cache macro
     - MBIST result
   * - ``+test=mbist +mbist_fault=u_rob0``
     - a faulty top macro
     - MBIST result

The workload run gives 3,822 steps per 1,000 cycles with the final step of each walk counted and 3,590 without it. The
sign-off goal is 3,800, which is met only under the first count (DR-28).

Protocol models
---------------

``make model`` runs three passing models and four variants that each remove one fix and must fail. All seven give the
expected result. Sizes, state counts and findings are in *Protocol models*.

Four-state and scan shift runs
------------------------------

``make four-state`` simulates the walker and the top in four-state logic from power-up, as RTL and as placed
netlists, in ``func`` and ``bist``. The walker runs include a job, a core reset with ``walk_enable`` held high and held low,
and a second job, with the walk credits counted (DR-4), and walks checked after the tag sweep (DR-7). The check fails on an
unknown control output after reset. Five negatives change the design on purpose (a walker or top reset cut off, the sweep
removed, the credit restart broken, the reset pin cut in the placed walker) and must be caught. All 13 cases pass, the five
negatives caught.

``make scan-shift`` shifts a random stream through every chain of the stitched netlists, 16 of the walker and 80 of the
top, and traces each chain against the stitching report. Its first run found no chain shifting (DR-26). After the
fix all 96 chains shift clean on the netlists of walker sign-off 6 and top sign-off 7, and both negative cases are
caught (100 cases).

Open points
-----------

- The throughput goal holds only with the final step of each walk counted (DR-28).
- No run is known to reach a miss that finds no live entry for its line and no free entry (DR-19).
- No run writes ``SNAPSHOT`` during a core reset (DR-22).
- No run powers up with the ring reset released well before the core reset, where the epoch starts at 1 (DR-21).
- The middle-cut figures come from a global route with a stand-in walker abstract and are to be repeated on the routed
  walker (DR-9, DR-18).
- The testbench holds the scan pins at 0 and sees the input-buffer credit, the tag sweep and the use of every cache macro
  only through their effect on positions and rates.
