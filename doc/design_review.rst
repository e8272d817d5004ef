Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the plan and worked concrete cases
through it. A second review of the changed plan found DR-11 to DR-16. DR-17 to DR-24 come from our own reading while writing
the specification, DR-25 to DR-28 from the first synthesis, scan insertion and bench runs, and DR-29 from the walker's layout
as built. Each row gives the failing case, its severity, the fix or the reason for none, and the runs that cover it with
their outcome.

Bench runs are named by their ``+test=`` argument, and each of the eleven sign-off runs passes in both simulators that the
bench script uses. Model runs are those of *Protocol models*, and the four-state runs are those of ``make four-state``
(13 cases pass, 5 of which are negatives that must be caught). *Verification* lists every run with its result.

.. list-table::
   :header-rows: 1
   :widths: 6 30 11 26 27

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering runs and result
   * - DR-1
     - Rows 0x1150 and 0x2150 share line 5 with different buckets. The first allocates an entry and the second parks on it. The
       fill wakes both, the second misses again, finds the entry live and parks again, and no second fill ever comes.
     - serious, deadlock in ordinary miss traffic
     - Entry states free, pending and filled. A miss that meets a filled entry goes back to ready and retries, and only walks
       parked before the fill hold the line.
     - Models walker_pipeline (2,139 states) and walker_pipeline_wide (95,340) pass, and walker_pipeline_no_filled, the
       plan before the fix, fails its liveness check as expected. Bench run misses passes with rows 0x1150 and 0x2150 in
       one walker.
   * - DR-2
     - A walk reads the old tag just before the fill, or decides to park in W3 before the fill and writes the park in W5 after
       the wake-up. It parks on an entry that is never filled again.
     - serious, deadlock with misses a few cycles apart
     - W5 checks the entry again. A walk whose entry was filled after its lookup, W5 included, goes back to ready.
     - Model walker_pipeline passes, and walker_pipeline_no_recheck fails as expected with a walk parked on a filled entry.
       Bench run misses passes with the fill released from 4 cycles before to 43 cycles after the second send and exactly
       one request per trial in every walker.
   * - DR-3
     - New walks could be written only when W5 was idle. At a job start on a warm cache dozens of walks per walker were waiting,
       the catch register was overwritten and reorder slots never filled.
     - serious, rows lost at every job start
     - New walks enter W0 from a four-slot input buffer with priority. ``walk_credit`` counts buffer slots and returns at W0.
     - Bench run workload passes on case main, with every position checked in order and as many positions out as rows in. A
       walk entering without a free slot is not observed directly and would show as a lost or wrong position.
   * - DR-4
     - The root clock gate opened only when busy. An idle walker kept stale credit counters through a core reset, got no
       clock in ``bist`` and hung a ring snapshot.
     - serious, corrupt credits after reset, MBIST cannot pass
     - The gate is also open during core reset and 16 cycles after, with ``mbist_en``, with a pending snapshot, during the
       sweep and the quiet window, and ``test_mode`` drives its test enable.
     - Four-state runs pass on the walker's RTL and placed netlist in ``func`` and ``bist`` (job, core reset with
       ``walk_enable`` held and low, job, credits counted), and the negative whose enable edge detector is not reset is
       caught. Bench runs idle (snapshot of idle walkers), core_reset (reset after idle, then a job) and both mbist runs
       pass.
   * - DR-5
     - After a core reset alone the fabric returned a response for entry 3 issued before the reset. Entry 3 was by then in use
       for another bucket, so old data went in under the new tag and positions came out wrong without an error.
     - serious, silent wrong positions
     - A one-bit reset epoch in every request tag, responses of another epoch dropped and counted. DR-14 adds the quiet window.
     - Bench run core_reset passes with fills and samples outstanding at a mid-traffic core reset and their responses
       delivered from the first cycle after the release. Model walker_fabric passes.
   * - DR-6
     - Error completions went straight to the reorder buffer. Two walkers erring in the cycle of a sample response lost both,
       and the drain stopped.
     - moderate, hang on the error path
     - Errors share the per-walker FIFO and credit with sample requests and go from the FIFO head to the reorder buffer.
       Sample responses keep priority.
     - Bench run errors passes with the 32 error rows of case chain in all four walkers while sample responses stream,
       every error position in order.
   * - DR-7
     - Tags were never invalidated. After the index base changed a row hit on the old index's bucket, and at power-up the valid
       bits were unknown.
     - moderate, wrong positions after an index change, unknown hit after reset
     - A 64-cycle tag sweep after each core reset and each rise of ``walk_enable``, with no walk credit until it ends.
     - Bench run switch passes with two indices that share row numbers, so a hit on the other index's tags would give a
       wrong position. Four-state runs from reset pass, and the negative without the sweep is caught with unknown outputs.
   * - DR-8
     - Fills for entries 2 and 5 came in consecutive cycles and the one edge register was overwritten before the SRAMs were
       free.
     - moderate, hang under bursts of fills
     - Two fill registers at the edge. W0 stays empty whenever the first one holds a fill.
     - Bench run misses passes with one walker's fills returned back to back in bursts. Model walker_pipeline_wide passes
       and must reach fills in consecutive cycles.
   * - DR-9
     - The 70 um band carried about 1,300 to 1,440 wires at the middle cut against 1,276 planned tracks, and fewer still under
       the upright macros.
     - serious, the band sets the outline and all south pins
     - Band about 80 um, die 552 by 184 um, walker configuration by broadcast ring frames instead of buses, band height from
       the worst cut. The turn of the top macros to R90 was withdrawn (DR-15).
     - Run top_groute, the global route of the first top placement, reports 1,600 nets across the middle cut inside the
       band, on 769 of 1,249 usable M4 tracks (62%) and 482 of 880 on M6 (55%), 59% of all horizontal tracks. It has 2
       overflow edges, both near the south pin edge at x about 436 um. The run used a stand-in walker abstract and is to be
       repeated on the routed walker. As built, the walker outline is 127.17 by 110.16 um, so the die is 588.8 by 196.3 um
       with a band of about 84 um.
   * - DR-10
     - The walker had budgets for ports it does not have and none for ``walk_`` and ``smp_``, and the longest return wire was
       taken as 300 um instead of about 460 um.
     - minor, the first walker sign-off fails its constraint check
     - The walker's budgets are our own, derived from the top's paths (*Walker port budgets*). Only the top's come from the
       specification.
     - The walker's sign-off constraints carry the budgets of *Walker port budgets*, and the walker is timed with them. In
       the walker's flow run, timing after the ECO round has no negative slack (worst setup slack 65 ps, hold 9 ps).
       Flat timing across the boundary on the layout of top sign-off 7 (``make flat-timing``): worst setup +78.3 ps at SS,
       worst hold +3.3 ps at FF.
   * - DR-11
     - After an enable rise the dispatcher still held walk credits, so rows entered walkers during their tag sweep and could hit
       the old index.
     - serious, wrong positions after a restart
     - The dispatcher's walk credits are held at 0 while ``walk_enable`` is low, and each walker returns its initial credits
       only after its sweep.
     - Bench run switch passes. The new index's intervals wait in the queue while the engine is off and leave after the
       sweeps, and a row that reached a walker during its sweep would hit the old tags and give a wrong position.
   * - DR-12
     - Enabling again before the engine had drained changed the index under live walks.
     - serious, wrong positions
     - Engine states OFF, RUN and DRAIN in the top. A rise during DRAIN does not shorten it, and OFF lasts at least one cycle.
     - Bench run switch passes with the enable falling and rising 20 ring cycles later while fills of the old index are
       outstanding, and the rows sent before the fall checked against the old index.
   * - DR-13
     - A ring reset alone cleared the epoch in use, so responses to live requests were dropped and the engine hung.
     - serious, hang after a ring reset
     - The epoch is cleared only while both resets are asserted.
     - Bench run ring_reset passes with a ring reset alone in mid-traffic at epoch 1, and every walk in flight finishes.
   * - DR-14
     - After two core resets the one-bit epoch was back at its old value, and a stale response from before the first reset
       matched it.
     - serious, silent wrong positions
     - A quiet window of 1,024 cycles after each core reset with no requests and every response dropped. The fabric's maximum
       response time is stated as 1,000 cycles.
     - Bench run core_reset passes with two core resets 100 cycles apart and old responses 220 cycles after the first,
       which carry the current epoch again. Model walker_fabric (two resets) passes, and walker_fabric_no_quiet fails as
       expected with a response for a free entry.
   * - DR-15
     - The plan turned the top SRAMs to R90, which a FinFET process does not allow.
     - serious, not manufacturable
     - Only R0, R180, MX and MY. The three top macros stand upright in the end columns of the band, away from the middle
       cut. The band height is checked by the first global route, whose cut is at 59% of the horizontal tracks (DR-9).
     - The floorplan check rejects any other orientation (``make check-floorplan-negative`` fails a turned macro, and
       ``make check-floorplan`` passes on the layout of top sign-off 7). Congestion as in DR-9.
   * - DR-16
     - Partners left reset in different cycles, and initial credits returned in the first cycles after one release were lost
       by a partner still in reset.
     - serious, a link runs with fewer credits or none
     - Every receiver waits 16 cycles after its own release before it returns initial credits. Partners may be released at
       most 8 cycles apart.
     - Bench run core_reset passes with partners released up to 8 cycles apart in three orders and every credit return
       held, and every credit given is spent. Model walker_fabric passes, and walker_fabric_no_credit_wait fails as
       expected because credits are not conserved.
   * - DR-17
     - Counted pin to pin with the band's vertical run, byte 0 of walker 3 and byte 63 of walker 0 travel about 490 um, not
       460 um, so up to 460 ps at SS.
     - minor
     - The walker budget of 0.75 ns covers this path with 150 ps to spare.
     - Flat timing on those two bytes, layout of top sign-off 7: from the band's register into the walker +310.1 ps (byte 0
       of walker 3) and +250.1 ps (byte 63 of walker 0) of setup at SS.
   * - DR-18
     - The middle cut still carries about 1,450 wires at worst (scan, MBIST and resets of two walkers and request channels that
       may cross included), which needs 80 um at half the M4 and M6 tracks against a band of 82 um.
     - moderate, the die height may grow
     - None yet beyond DR-15. The band height is checked by global route, and request channels stay on their own side of
       the middle where the fabric's order allows.
     - Run top_groute (DR-9) counts 1,600 nets across the cut instead of about 1,450, and they take 59% of the horizontal
       tracks instead of the planned half. Its only 2 overflow edges lie near the south pin edge, not at the middle. Open
       until the route on the routed walker.
   * - DR-19
     - The plan did not say what a miss does when its line has no live entry and every entry is live.
     - moderate, a stall or a lost walk depending on the RTL
     - The walk goes back to ready and retries, as with a filled entry.
     - No run is known to reach this case. The pipeline models never have more lines than entries, and no bench run counts
       it. Open.
   * - DR-20
     - The top stops returning interval credits outside RUN. If the credits of entries freed during a drain were dropped, the
       sender would lose some at every stop and end with none.
     - moderate, the link dies after repeated stops
     - Credits that come due outside RUN are held and returned after the next change to RUN.
     - Bench runs switch and ring_reset pass with intervals sent while the engine stops and starts, and every run checks
       that all 64 interval credits are back when the engine is idle.
   * - DR-21
     - "A core reset that happened while the ring was not in reset" can be read two ways, and the epoch after power-up depends
       on the release order.
     - minor, the testbench cannot predict request tags
     - The rule is stated on the synchronized resets in *Interface*, section Epoch. No function depends on the starting value.
     - Every bench run checks the epoch in every request tag and passes. Each power-up in the bench releases ``ring_rst_n``
       4 core cycles before ``core_rst_n``, and the epoch starts at 0. A power-up with the ring reset released well before
       the core's, where the epoch starts at 1, is not run.
   * - DR-22
     - A ``SNAPSHOT`` write while the core is in reset has no fixed outcome.
     - minor
     - None in hardware, because software can wait. The outcome is free, and software writes ``SNAPSHOT`` again once
       ``STATUS`` bit 0 reads 0.
     - Not covered. No run writes ``SNAPSHOT`` during a core reset. Bench run idle reads every counter during a core reset
       (0 with the reset flag) and passes.
   * - DR-23
     - The ring has no credits, so a frame sent in the first ring cycles after a ring reset is lost without a reply.
     - minor
     - None in hardware. A ring master waits 4 ring cycles after the release.
     - Bench run ring_reset passes with a read in the first ring cycle after the release, which is dropped or answered
       correctly, and later frames taken.
   * - DR-24
     - Walker ports outside the five budgeted prefixes (``epoch``, the resets, the MBIST and scan pins) had no budget, which
       leaves inputs unconstrained at the walker's sign-off.
     - minor
     - Budgets for them on the same rule (*Walker port budgets*, section Other ports).
     - The walker's constraint check finds every endpoint constrained. Walker sign-off 6: setup +78.3 ps,
       hold +10.4 ps, every endpoint constrained.
   * - DR-25
     - Seven core chains per walker would carry 723 flops each against the limit of 500.
     - serious, scan insertion cannot meet the chain limit
     - Each walker has 16 chains, 15 on ``core_clk`` and 1 on ``ring_clk``, and the top 80 scan pins (16 of its own and 16
       per walker).
     - The walker flow stitches 5,248 flops into 16 chains, 338 on each core chain and 178 on the ring chain.
   * - DR-26
     - The clock gates that synthesis infers had their test enable tied low, so in ``shift`` no gated register was clocked
       and no chain shifted. The scan shift check saw unknown values on all 96 chains (16 of the walker, 80 of the top).
     - serious, no scan test
     - Scan insertion connects the test enable of every inferred gate to ``test_mode``.
     - Scan shift check on both netlists after the fix: ``make scan-shift`` on the netlists of walker sign-off 6 and
       top sign-off 7 shifts all 96 chains clean, and its two negative cases are caught (100 cases).
   * - DR-27
     - The top's sample FIFO slots (2,068 flops) had no clock gate, because their load enable came straight from a walker
       port and clock-gate enables must come from registers. Only 88.3% of the flops were behind a gate against the aim of
       90%.
     - moderate, gated share below the aim
     - An edge register catches each walker's sample requests, and the slots load on its registered valid. The sample path
       is one cycle longer.
     - Gated share after the change: 93.8% of 27,900 flops (``make measure-cells``, netlists of top sign-off 7). Every bench run passes with the extra cycle.
   * - DR-28
     - The sign-off goal of 3,800 LF steps per 1,000 cycles is met only if the final step of each walk is counted. Run
       workload gives 3,822 with the final steps and 3,590 without. Walks in case main take 15.3 LF steps on average, so
       four walkers at one pass per cycle can give at most 4,000 x 15.3 / 16.3 = 3,755 LF steps alone.
     - moderate, throughput goal met only under the wider count
     - None in hardware, because each walker already makes one pass per cycle and the final step reads its bucket like an
       LF step. *Interface* defines the figure with the final step counted. Whether the goal means that count is open.
     - Run workload, lf_steps_per_kcycle 3,822 and lf_only_steps_per_kcycle 3,590. Open.
   * - DR-29
     - As built, the walker is 127.17 by 110.16 um and takes all 64 return bytes at x 2 to 77 of its south edge. Byte 63 of
       walker 0 then runs from the east end of the top's south edge to x about 99 um, about 570 um, up to 530 ps at SS,
       beyond the 490 um of DR-17.
     - minor
     - None needed. The walker budget of 0.75 ns still covers it, 80 + 530 + 60 ps with 80 ps to spare (*Walker port
       budgets*).
     - Flat timing on byte 63 of walker 0, layout of top sign-off 7: +250.1 ps of setup at SS into the walker.
