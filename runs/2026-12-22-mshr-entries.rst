Walker: miss entries against size
=================================

The number of miss entries moves the walker's size most, so we synthesized the walker at the three values that the plan
allows (8, 16 and 24) before the first layout, with the walker's RTL of commit e9f3e1e and the parameter overridden only in a
scratch build. The walker was synthesized whole (its units, the wrappers with their MBIST engines, the ring node, four macros and
the root clock gate) at SS with regular-threshold cells and a 1.25 ns clock.

===========  ============  ==========  ===================================
entries      cells         registers   cells from an open synthesis (same RTL)
===========  ============  ==========  ===================================
8            19,209        4,296       19,816
16           21,673        4,752       22,644
24           23,356        5,208       25,391
===========  ============  ==========  ===================================

Each entry costs about 310 cells (bucket, state, parked count, the lookup comparator and its share of the allocator). The target
is about 24,000 cells per walker, and 24 entries came nearest, so ``MSHR_ENTRIES`` is 24. At 24 entries the sustained miss rate is
24 per memory round trip, the most that the plan accepts.

The project's synthesis script, with clock gating on (715 gates) and its own list of cells not to use, later gave 19,702 cells
for the walker at 24 entries (sign-off 3 and 4). The trial above used other settings. Both counts are below 1.5 times the planned 24,000, which the size check allows. The largest units
at 24 entries were the scheduler (about 7,500 cells), the miss unit (5,600), the fill path (3,200) and the ring node (2,300).

Not run: a layout at 8 or 16 entries, or a bench run at 16. The bench's misses run was tried at 8 entries and needed about
77,000 cycles in its line-5 phase against 25,000 at 24, which is slower but not a hang.
