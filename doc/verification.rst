Verification
============

The engine is checked by Murphi models of the walker's miss protocol, a self-checking testbench at the top's ports, and
four-state and scan shift simulations of the netlists. This page lists the runs made so far and their results. The failing cases that each run covers are those of *Design review*.

Testbench runs
--------------

The testbench drives ``jloc_top`` only through its ports, checks every position in order against the reference model and
checks the link and credit rules of *Interface* in every run. ``make bench`` builds it with the miss-limit runs applied
(flow/src.mk) and runs the twelve sign-off runs and run ``miss_limit_resets`` in both simulators, Verilator and the
simulator of the flow. All thirteen pass in both.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - run
     - main cases
     - covers
   * - ``+test=workload``
     - full load on case main, a window of 12,000 cycles without a miss, then on the six texts of ``tests/load``, each
       window at least 3,800 steps per 1,000 cycles
     - DR-3, DR-28, the oldest-first pick
   * - ``+test=idle``
     - MBIST from reset, ring registers, counter reads and ``SNAPSHOT`` writes during a core reset, the reset flag on
       counter reads alone (configuration, ``STATUS``, unimplemented reads and writes reply with it clear), snapshot of idle
       walkers, idle window, then an interval, dead-entry and old-epoch responses, credits of every kind and a ring
       snapshot in the first cycle after an idle stretch of over 5,000 cycles
     - DR-4, DR-22, DR-31, the wake-up rule
   * - ``+test=one_walker``
     - one walker stepping at 999 steps per 1,000 cycles on walks of 30 and 31 steps, the other three taking the
       marked rows that the dispatcher deals them (133 rows per 1,000 cycles in all)
     - power workload
   * - ``+test=misses``
     - same-bucket miss swept across its fill, rows 0x1150 and 0x2150 in one walker, fills back to back, all 24 miss
       entries live on other lines while eight more lines retry
     - DR-1, DR-2, DR-8, DR-19
   * - ``+test=short``
     - every row marked, at least 970 positions per 1,000 cycles
     - position rate
   * - ``+test=errors``
     - error walks in all four walkers with sample responses streaming, stale responses dropped
     - DR-6
   * - ``+test=core_reset``
     - staggered releases, mid-traffic core reset, two resets 100 cycles apart, reset after idle, a power-up with the
       ring reset released 200 ring cycles first, then a core reset alone, then 16 core resets at phases a sixteenth of
       a ring cycle apart with counter reads in every ring cycle (old value without the flag, then 0 with it)
     - DR-4, DR-5, DR-14, DR-16, DR-21, snapshot across a core reset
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
   * - ``+test=miss_limit``
     - ``MISS_LIMIT`` of 1, 2, 23 and 0, changed limits, broadcast, a core reset keeping it and a ring reset clearing it
       (``miss_limit_resets`` runs the reset parts alone)
     - miss limit

The workload run gives 3,997 steps per 1,000 cycles, the lowest of its seven windows (4,001 on case main, 3,997 to 3,998
on the six texts), counting every index bucket read as the sign-off goal of 3,800 does, and 3,759 LF steps alone on case
main (DR-28). Release 1.1's round-robin pick gave 3,787 (text 6), and 3,822 on case main.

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
fix all 96 chains shift clean on the netlists of walker sign-off 6 and top sign-off 7, and again on those of release 1.0,
and both negative cases are caught (100 cases).

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic at each level. In the
release run the top's bench runs catch 29 of 30 and 18 of 20, the walker's 28 of 30 and 20 of 20, against bars of 26 and
14. Run short serves its case with marker ranks raised by 0x7_C000_0000 and ``SAMPLE_BASE`` as much lower, so that every
sample address depends on bits 30 to 34 of the index and the add modulo 2\ :sup:`33`, which caught the mutant of the
sample unit's issue entry bit 30 that had survived. The five survivors left change nothing at the ports under any legal
use, as tb/README.rst explains case by case, and are listed as open in the README.

Open points
-----------

- The testbench holds the scan pins at 0 and sees the input-buffer credit, the tag sweep and the use of every cache macro
  only through their effect on positions and rates. Whether a region gate opens in exactly the cycle the specification
  gives is seen only through the latency and counts at the ports.
- A response that arrives after its channel's response window has closed while an entry of that walker waits for a
  request credit (DR-32) is not run, since it breaks the fabric's response rule.
- The five surviving mutants of the release run are reasoned, not shown, to be invisible at the ports.
- No scan capture pattern is run, so the capture behaviour of the gates on ``scan_en`` (DR-33) is not exercised.
- The first frame that node 0 takes after a ring reset release, which reads ``STATUS`` bits [4:0] as 0 and gets no reset
  flag (*Interface*, section Ports in and just after reset), is not checked: no bench run reads ``STATUS`` or a counter
  of node 0 in the third or fourth ring cycle after a ring reset release.
