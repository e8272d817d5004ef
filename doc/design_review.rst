Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the plan and worked concrete cases
through it. A second review of the changed plan found DR-11 to DR-16. DR-17 to DR-24 come from our own reading while writing
the specification. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 26 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - DR-1
     - Rows 0x1150 and 0x2150 share line 5 with different buckets. The first allocates an entry and the second parks on it. The
       fill wakes both, the second misses again, finds the entry live and parks again, and no second fill ever comes.
     - serious, deadlock in ordinary miss traffic
     - Entry states free, pending and filled. A miss that meets a filled entry goes back to ready and retries, and only walks
       parked before the fill hold the line.
     - pipeline model with 1 entry, 1 line, 2 buckets and 3 walks, bench run with rows 0x1150 and 0x2150 in one walker
   * - DR-2
     - A walk reads the old tag just before the fill, or decides to park in W3 before the fill and writes the park in W5 after
       the wake-up. It parks on an entry that is never filled again.
     - serious, deadlock with misses a few cycles apart
     - W5 checks the entry again. A walk whose entry was filled after its lookup, W5 included, goes back to ready.
     - pipeline model with a response free in any cycle, bench run with a same-bucket miss at every cycle from fill - 4 to
       fill + 1
   * - DR-3
     - New walks could be written only when W5 was idle. At a job start on a warm cache dozens of walks per walker were waiting,
       the catch register was overwritten and reorder slots never filled.
     - serious, rows lost at every job start
     - New walks enter W0 from a four-slot input buffer with priority. ``walk_credit`` counts buffer slots and returns at W0.
     - sustained full-load run with an assertion that no walk arrives without a free slot, positions out equal to rows in
   * - DR-4
     - The root clock gate opened only when busy. An idle walker kept stale credit counters through a core reset, got no
       clock in ``bist`` and hung a ring snapshot.
     - serious, corrupt credits after reset, MBIST cannot pass
     - The gate is also open during core reset and 16 cycles after, with ``mbist_en``, with a pending snapshot, during the
       sweep and the quiet window, and ``test_mode`` drives its test enable.
     - four-state reset run on the walker netlist, job, idle, core reset, job with credit assertions, ``bist`` with no traffic,
       ring read of an idle walker's counters
   * - DR-5
     - After a core reset alone the fabric returned a response for entry 3 issued before the reset. Entry 3 was by then in use
       for another bucket, so old data went in under the new tag and positions came out wrong without an error.
     - serious, silent wrong positions
     - A one-bit reset epoch in every request tag, responses of another epoch dropped and counted. DR-14 adds the quiet window.
     - core reset with misses and samples outstanding and a fabric model that delivers old responses after the release
   * - DR-6
     - Error completions went straight to the reorder buffer. Two walkers erring in the cycle of a sample response lost both,
       and the drain stopped.
     - moderate, hang on the error path
     - Errors share the per-walker FIFO and credit with sample requests and go from the FIFO head to the reorder buffer.
       Sample responses keep priority.
     - index with a 32-row unmarked chain, rows in all four walkers, sample responses every cycle, every error position in order
   * - DR-7
     - Tags were never invalidated. After the index base changed a row hit on the old index's bucket, and at power-up the valid
       bits were unknown.
     - moderate, wrong positions after an index change, unknown hit after reset
     - A 64-cycle tag sweep after each core reset and each rise of ``walk_enable``, with no walk credit until it ends.
     - two indices at different bases, four-state run from reset with the tag model starting unknown
   * - DR-8
     - Fills for entries 2 and 5 came in consecutive cycles and the one edge register was overwritten before the SRAMs were
       free.
     - moderate, hang under bursts of fills
     - Two fill registers at the edge. W0 stays empty whenever the first one holds a fill.
     - fabric model returning one walker's fills in consecutive cycles
   * - DR-9
     - The 70 um band carried about 1,300 to 1,440 wires at the middle cut against 1,276 planned tracks, and fewer still under
       the upright macros.
     - serious, the band sets the outline and all south pins
     - Band about 80 um, die 552 by 184 um, walker configuration by broadcast ring frames instead of buses, band height from
       the worst cut. The turn of the top macros to R90 was withdrawn (DR-15).
     - global route of the first top placement with congestion over the middle of the band, cut count printed by the CI
       floorplan check
   * - DR-10
     - The walker had budgets for ports it does not have and none for ``walk_`` and ``smp_``, and the longest return wire was
       taken as 300 um instead of about 460 um.
     - minor, the first walker sign-off fails its constraint check
     - The walker's budgets are our own, derived from the top's paths (*Walker port budgets*). Only the top's come from the
       specification.
     - walker sign-off timing, flat timing on byte 0 of walker 3 and byte 63 of walker 0
   * - DR-11
     - After an enable rise the dispatcher still held walk credits, so rows entered walkers during their tag sweep and could hit
       the old index.
     - serious, wrong positions after a restart
     - The dispatcher's walk credits are held at 0 while ``walk_enable`` is low, and each walker returns its initial credits
       only after its sweep.
     - two indices at different bases with intervals waiting at the enable rise, assertion that no ``walk_valid`` reaches a
       walker before its first credit
   * - DR-12
     - Enabling again before the engine had drained changed the index under live walks.
     - serious, wrong positions
     - Engine states OFF, RUN and DRAIN in the top. A rise during DRAIN does not shorten it, and OFF lasts at least one cycle.
     - enable toggled during DRAIN, positions of rows before the fall checked against the old index
   * - DR-13
     - A ring reset alone cleared the epoch in use, so responses to live requests were dropped and the engine hung.
     - serious, hang after a ring reset
     - The epoch is cleared only while both resets are asserted.
     - ring reset alone in mid-traffic, every row in flight comes out
   * - DR-14
     - After two core resets the one-bit epoch was back at its old value, and a stale response from before the first reset
       matched it.
     - serious, silent wrong positions
     - A quiet window of 1,024 cycles after each core reset with no requests and every response dropped. The fabric's maximum
       response time is stated as 1,000 cycles.
     - two core resets in a row with a fabric model that answers as late as 1,000 cycles, message model with two resets
   * - DR-15
     - The plan turned the top SRAMs to R90, which a FinFET process does not allow.
     - serious, not manufacturable
     - Only R0, R180, MX and MY. The three top macros stand upright in the end columns of the band, away from the middle cut.
       The band height is set from the first global route (figure from run top_groute).
     - CI floorplan check of macro orientations and of the middle cut, global route congestion map
   * - DR-16
     - Partners left reset in different cycles, and initial credits returned in the first cycles after one release were lost
       by a partner still in reset.
     - serious, a link runs with fewer credits or none
     - Every receiver waits 16 cycles after its own release before it returns initial credits. Partners may be released at
       most 8 cycles apart.
     - releases 0 to 8 cycles apart in both directions, credit counts checked at the end of the run
   * - DR-17
     - Counted pin to pin with the band's vertical run, byte 0 of walker 3 and byte 63 of walker 0 travel about 490 um, not
       460 um, so up to 460 ps at SS.
     - minor
     - The walker budget of 0.75 ns covers this path with 150 ps to spare.
     - flat timing on those two bytes (figure from run flat_timing)
   * - DR-18
     - The middle cut still carries about 1,450 wires at worst (scan, MBIST and resets of two walkers and request channels that
       may cross included), which needs 80 um at half the M4 and M6 tracks against a band of 82 um.
     - moderate, the die height may grow
     - None yet beyond DR-15. The first global route sets the band height, and request channels stay on their own side of the
       middle where the fabric's order allows.
     - global route congestion over the middle of the band (figure from run top_groute)
   * - DR-19
     - The plan did not say what a miss does when its line has no live entry and every entry is live.
     - moderate, a stall or a lost walk depending on the RTL
     - The walk goes back to ready and retries, as with a filled entry.
     - bench run with more distinct missing lines than entries in one walker, pipeline model with 1 entry and 2 lines
   * - DR-20
     - The top stops returning interval credits outside RUN. If the credits of entries freed during a drain were dropped, the
       sender would lose some at every stop and end with none.
     - moderate, the link dies after repeated stops
     - Credits that come due outside RUN are held and returned after the next change to RUN.
     - several start and stop cycles with the link at full rate, the sender's credits back at 64 after each
   * - DR-21
     - "A core reset that happened while the ring was not in reset" can be read two ways, and the epoch after power-up depends
       on the release order.
     - minor, the testbench cannot predict request tags
     - The rule is stated on the synchronized resets in *Interface*, section Epoch. No function depends on the starting value.
     - power-up runs with each release order, tags checked against the reference model
   * - DR-22
     - A ``SNAPSHOT`` write while the core is in reset has no fixed outcome.
     - minor
     - None in hardware, because software can wait. The outcome is free, and software writes ``SNAPSHOT`` again once
       ``STATUS`` bit 0 reads 0.
     - ring test with a snapshot during a core reset, checking only the stated rule
   * - DR-23
     - The ring has no credits, so a frame sent in the first ring cycles after a ring reset is lost without a reply.
     - minor
     - None in hardware. A ring master waits 4 ring cycles after the release.
     - ring access in the first cycle after the ring reset ends (no effect, no reply) and in the fourth (taken)
   * - DR-24
     - Walker ports outside the five budgeted prefixes (``epoch``, the resets, the MBIST and scan pins) had no budget, which
       leaves inputs unconstrained at the walker's sign-off.
     - minor
     - Budgets for them on the same rule (*Walker port budgets*, section Other ports).
     - walker sign-off timing (figure from run signoff_walker_timing)
