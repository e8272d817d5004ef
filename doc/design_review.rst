Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the plan and worked concrete cases
through it. A second review of the changed plan found DR-11 to DR-16. DR-17 to DR-24 come from our own reading while writing
the specification, DR-25 to DR-28 from the first synthesis, scan insertion and bench runs, DR-29 from the walker's layout
as built, DR-30 to DR-36 from a review of the region clock gates (*Specification*, section Clock gating and power) made before
their RTL by a reviewer who had no part in them, given the change and the specification, and DR-37 to DR-39 from a
second such review of the event-driven reorder and sample region and the gates on request and sample catch registers,
DR-40 to DR-43 from a third such review of the walker's root gate shutting at the edge on which the last walk leaves
W5, DR-44 to DR-50 from a review of release 1.1's miss limit and its ECO plan, made before the patch by a reviewer who
had no part in either, and DR-51 to DR-62 from a review of the 1.0 GHz grade's plan (*Specification*, section 1.0 GHz
grade) by a reviewer who had no part in it, made on the plan and the first trial layouts. Each row gives the failing case, its severity, the fix or the reason for none, and the runs that cover it with
their outcome.

Bench runs are named by their ``+test=`` argument, and each of the twelve sign-off runs passes in both simulators that the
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
     - The band keeps its height of about 84 um. The walker was widened rather than made taller when its outline joined
       the limits, which keeps the band, and of three outlines tried the wider walker left the middle cut with the most
       room (runs record *Outline trials*).
     - Final layout (commit f0d9b02, top sign-off 9, built in the clean checkout of the release run): the global route
       that the router follows counts 1,781 nets across the middle cut at 63% of its usable horizontal tracks (M2 46%, M4
       62%, M6 60%). One gcell edge near the south pins just east of the register files (x 54 to 56 um) has 101% of its
       free tracks,
       none at the middle, and detailed routing ends with no violation. Closed.
   * - DR-19
     - The plan did not say what a miss does when its line has no live entry and every entry is live.
     - moderate, a stall or a lost walk depending on the RTL
     - The walk goes back to ready and retries, as with a filled entry.
     - Bench run misses, phase "full miss table": with fills held, all 24 entries of each walker are live on other
       lines, and rows on eight more lines must retry (152 to 201 misses per walker counted against 32 walks) and
       finish with their right positions once the fills come, with one request per line. Passes in both simulators,
       RTL of commit c2fbf4c.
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
     - *Interface*, section Epoch, now defines a core reset alone as one that begins while the core's copy of the ring
       reset is released. A core reset that begins with the ring reset asserted, as at every power-up, leaves the epoch
       at 0 whichever reset is released first.
     - Bench run core_reset ends with a power-up whose ring reset is released 200 ring cycles before the core's, every
       request tag checked (epoch 0), then a core reset alone (epoch 1). This check first ran against the earlier
       wording, which gave 1 after such a power-up, and failed on the design, which keeps 0; the specification was
       then settled on 0. Passes in both simulators.
   * - DR-22
     - A ``SNAPSHOT`` write while the core is in reset has no fixed outcome.
     - minor
     - None in hardware, because software can wait. The outcome is free, and software writes ``SNAPSHOT`` again once
       ``STATUS`` bit 0 reads 0.
     - Bench run idle, phase "snapshot in reset": ``SNAPSHOT`` is written to every node during a core reset and again
       across its release. Every write is acknowledged, the next snapshot after the reset completes and reads 0, and
       the snapshot after the following job matches the bench's counts. Passes in both simulators.
   * - DR-23
     - The ring has no credits, so a frame sent in the first ring cycles after a ring reset is lost without a reply.
     - minor
     - None in hardware. A ring master sends its first frame in the fifth ring cycle after the release.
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
       LF step. The specification's goal counts steps as index bucket reads, so the final marker read counts, and the
       goal is the sum of counters 0x11 and 0x18. The LF-only figure is reported beside it.
     - Run workload, lf_steps_per_kcycle 3,822 and lf_only_steps_per_kcycle 3,590 (bench of the commit that closed this
       row). Closed.
   * - DR-29
     - As built, the walker is 127.17 by 110.16 um and takes all 64 return bytes at x 2 to 77 of its south edge. Byte 63 of
       walker 0 then runs from the east end of the top's south edge to x about 99 um, about 570 um, up to 530 ps at SS,
       beyond the 490 um of DR-17.
     - minor
     - None needed. The walker budget of 0.75 ns still covers it, 80 + 530 + 60 ps with 80 ps to spare (*Walker port
       budgets*).
     - Flat timing on byte 63 of walker 0, layout of top sign-off 7: +250.1 ps of setup at SS into the walker.
   * - DR-30
     - With the reorder and sample region enabled by rows in flight alone, the last position's read and output
       register are loaded at the edge after the in-flight count reaches 0, and the region then closes with
       ``pos_valid`` high. The position pin stays high with old data and no credit, counter 0x12 runs away, and DRAIN
       never ends because the reorder buffer never reads empty.
     - serious, a hang and false positions at the end of every burst
     - The region's busy term is a reorder buffer that is not empty: a row in flight, a read, or a position in the
       output register.
     - Every bench run drains its bursts through the reorder buffer with the region gated, checks that no position leaves
       without a credit and that all credits are back when the engine is idle; all 22 runs pass in both simulators (bench
       of commit 6f27ec2). The second review ran a monitor of every region register over the eleven runs and saw none
       change in a cycle whose region edge did not come.
   * - DR-31
     - If the core side of the top node's snapshot request synchronizer sat behind the node's gate, a snapshot of an
       idle top would never be taken, because the only term that opens the gate is the synchronized request itself.
     - minor as written, a hang if built that way
     - The synchronizer's core side and the core status stay on the free clock. The gate opens on the synchronized
       request that has not been acknowledged.
     - Bench run idle, phase "wake-up": a ring snapshot of every node in the first ring cycle after an idle stretch of
       over 5,000 cycles, every counter compared with the bench's counts. Passes in both simulators.
   * - DR-32
     - With return tags held outside the window, a response that comes after the window has closed (which breaks the
       fabric's 1,000-cycle rule) reaches the walker with the last tag of the window. If that tag names an entry whose
       request is still waiting for a credit, the walker takes old data as that entry's bucket.
     - minor, needs a fabric that breaks its rule
     - At the clock after the window closes, the tag register takes entry 31, which is never allocated, so such a
       response is dropped and counted.
     - Bench run errors sends responses for free entries while the engine is idle, after the window has closed, and
       they are dropped and counted. The failing case itself, a late response while an entry waits for a request
       credit, breaks the fabric's response rule and is not run.
   * - DR-33
     - With ``test_mode`` on a region gate's test enable, the gate is open in shift and capture alike, so a stuck enable
       register or gate latch passes every scan pattern and MBIST, and the region is never clocked in ``func``.
     - minor, a fault that test misses
     - The region gates and the walker's input gate take ``scan_en`` on their test enable, so they are open while the
       chains shift and follow their scanned enable registers in capture.
     - ``make scan-shift`` on the final netlists shifts all 96 chains with every gate open (100 cases pass). No capture
       pattern is run, so a stuck enable being caught is reasoned, not shown.
   * - DR-34
     - Enabled by a live walk in walker k, channel k's gate would be open for about 11 of every 24 cycles in the
       one-walker workload, where the three quiet walkers take 0-step rows and never request.
     - minor, one-walker power
     - Channel k opens on a request leaving walker k or its pin register, and stays open through the window. The request
       pin registers stay on the free clock with their own bank gate, and no count of live walks is needed.
     - ``make measure-power``: with the region gates, one walker busy fell from 56.2% to 50.3% of full load (runs record
       *Power: region gates and windows*); this row's term is one part of that change and was not measured alone.
   * - DR-35
     - The sample FIFOs' edge registers loaded in every cycle, so in the one-walker workload, with the region open, the
       three quiet walkers' 195 flops were clocked every cycle.
     - minor, one-walker power
     - The edge register loads only on its walker's ``smp_valid``.
     - As DR-34: part of the change measured in the runs record *Power: region gates and windows*, not measured alone.
   * - DR-36
     - Each channel's 512 return registers lie next to their pins along the whole south edge, so one gate per channel
       would run four gated clock spines along the band beside the free trunk, where the middle cut has few tracks
       to spare.
     - minor, clock wiring in the band
     - Each channel has one gate and enable register for each quarter of the south edge, all with the same terms.
     - The top layout of the final run places the sixteen channel gates each within its quarter of the band, and ``make
       measure-clock`` reports the top's tree with every gate group (runs record *Power: region gates and windows*).
   * - DR-37
     - With the reorder and sample region opened by its events, a position credit that arrives while slots are ready
       and the region is closed is counted on time, but the region opens one edge later, so the position leaves one
       cycle later than with the region open (6 cycles from ``pos_credit`` to ``pos_valid`` against 5), which the
       wake-up rule of *Interface* does not allow.
     - minor, latency seen at a port
     - The position credit's pin register is a term of the region's enable.
     - The second review's own case (the position sink's credits held while 100 rows queue, then released) gave 6 cycles
       from ``pos_credit`` to ``pos_valid`` against 5 before the fix. That case is not in the bench; after the fix the term
       is covered only by the position and credit checks of every run.
   * - DR-38
     - An interval held by the dispatcher while it waits for a walk credit or a free reorder slot kept the reorder and
       sample region open with nothing to do: 41% of the cycles of run misses and 18% of run one_walker.
     - minor, power
     - The term is a row that can leave at the next edge: an interval held or at the head, the engine running, a free
       reorder slot and a walk credit held or arriving.
     - ``make measure-power``: with this term and the one-walker window on the longest walks, one walker busy measured
       45.8% of full load against 46.9% before (runs record *Power: region gates and windows*).
   * - DR-39
     - The request, sample-catch and sample-slot gates take ``scan_en`` on their test enable, while *Interface*,
       section Test pins, said that every gate takes ``test_mode``. A scan set-up written from it would expect those
       registers clocked in every capture cycle.
     - minor, documents only
     - *Interface* and the specification name the gates on ``scan_en`` and what they do in a capture cycle.
     - Documents of the commit that added the gates.
   * - DR-40
     - With the root gate shut at the last walk's W5 edge, event counters that take their events from a register one edge
       later never see the last walk's events before a snapshot, so counters 0x10, 0x11, 0x15, 0x17 and 0x18 come out one
       short in each walker.
     - serious, wrong counters if the enable changes alone
     - The counters take each event at its own edge, and the event register is gone.
     - The review built the new enable with the old event register: runs idle, one_walker, misses, short and workload
       fail on the walkers' finished count. With both parts of the change every bench run passes in both simulators.
   * - DR-41
     - The scheduler's live term also held a walk taken at this edge, which the queued input already holds, so the term
       changed nothing, lengthened the enable path and would leave a mutant that no test can catch.
     - minor, redundant logic
     - The term is dropped. The queued input holds the gate in the cycle in which W0 takes a new walk.
     - Every bench run passes in both simulators after the change.
   * - DR-42
     - The specification said that the gate shuts right after the last walk leaves, but a walk that finishes on a replay
       frees its miss entry at the same edge, and the miss unit's live term keeps the gate open for one more edge, as do a
       fill in flight, a queued input or a pending snapshot.
     - minor, documents only
     - *Specification*, section Clocks, resets and modes, says the gate shuts then when nothing else holds it open.
     - Documents of the commit that made the change.
   * - DR-43
     - The enable register's input now comes from W5's slot through a 128-slot decode and reduction, and the counters'
       enables come straight from W5's and the miss unit's logic, both without a register, across the walker.
     - minor, setup at the slow corner
     - None needed, since sign-off's setup check passes on the new layout.
     - Release 1.0: walker setup +81.7 ps and top setup +32.7 ps at SS, SIGNOFF PASS at both levels (runs record
       *Release 1.0*).
   * - DR-44
     - The plan put the shadow ``miss_limit_q`` on the gated core clock, but the walker's control logic runs on the free
       clock. At an OFF-to-RUN change after a drain the root gate is shut in the ``enable_rise`` cycle, so a gated shadow
       would keep the previous run's limit in every run after the first.
     - serious, wrong limit from the second run on
     - The shadow sits in the control logic beside ``index_base_q`` on the free clock, loaded at ``enable_rise``, and the
       ECO clocks it as synthesis does, behind the gate whose enable is proved equal to its own.
     - Bench run ``miss_limit`` changes the limits between two runs and checks that the second run's limits hold and are
       reached (largest outstanding 23, 24, 1, 2), in both simulators and in sign-off's bench. Sign-off ``equiv`` of the
       1.1 walker passes (runs record *Release 1.1 ECO*).
   * - DR-45
     - Copying only the changed registers' data cones leaves out the clock gates that synthesis infers. ``bucket_q`` and
       ``parked_q`` keep their release 1.0 gate enables, without the limit term, so a refused miss overwrites the free
       entry's bucket, and a new register behind a neighbour's gate would load on that neighbour's address.
     - serious, equivalence fails and wrong register loads
     - The patch matches each gate of the new synthesis to the released gate that clocks the same registers, and copies its
       enable cone too. A new register is clocked behind a released gate only where that gate's enable is proved equal to
       the one synthesis gave it.
     - Sign-off ``equiv`` of the 1.1 walker with the patched RTL's synthesis passes, every register's next state
       (runs record *Release 1.1 ECO*).
   * - DR-46
     - Cones copied back to the registers rebuild the W3 lookup's compares a second time while the old copy stays in use,
       which doubles the load on ``bucket_q`` and lengthens the allocate path.
     - minor, timing and size
     - A copied cone stops at every net of the routed design that is proved equal to one of the new netlist, by simulation
       over every value of their common inputs where those are 16 or fewer. Other nets are copied. Matching by random
       simulation alone was tried first and matched nets that differ in one pattern of 4,096, which equivalence caught.
     - Runs record *Release 1.1 ECO*: 1,330 cells copied, 1,003 nets proved and reused, 1,041 gates swept, walker setup
       +30.1 ps at sign-off.
   * - DR-47
     - Requests sent minus responses received is not defined across a core reset, because the fabric may drop or answer a
       request in the quiet window.
     - minor, specification
     - *Interface*, section Walker nodes: the count restarts at 0 when the quiet window after a core reset ends, and
       responses in the window are not counted.
     - Bench run ``miss_limit`` counts each channel that way, with a core reset alone in mid-traffic, and passes.
   * - DR-48
     - A node-addressed configuration write followed at once by the ``CONTROL`` write reaches walker 3 after
       ``walk_enable`` has risen, so that walker copies its old limit. The hazard is as old as ``INDEX_BASE``, but per-walker
       limits make such writes usual.
     - minor, specification
     - *Interface*, section Configuration: software sets ``CONTROL`` bit 0 only after the last configuration write's reply,
       or for a broadcast the frame itself, has left ``ring_out``.
     - The bench's ring writes wait for each reply.
   * - DR-49
     - A new ring flop stitched between a synchronizer's two stages breaks the crossing rule, and the scan shift run skips
       its length check where no stitching report lies beside the netlist.
     - minor, test
     - New flops go after a register whose chain successor is no synchronizer stage, and the ECO writes its own stitching
       report, the release's lengths plus the flops that each chain took.
     - ``make scan-shift`` on the 1.1 walker netlist passes against that report (chains 4, 5 and 15 at 344, 342 and 183),
       after a first run found the ring register's copied gate with its SE still tied off; sign-off ``crossings`` passes.
   * - DR-50
     - The ECO's sign-off needs a crossing entry for ``miss_limit``, frozen exceptions for swept cells, tests of the values
       24 to 31 and of writes above bit 4, and netlist MBIST and four-state runs on the ECO netlist. A mutant of ``>=`` to
       ``==`` in the limit compare cannot be seen, because the count never passes the limit.
     - minor, configuration and tests
     - signoff/jloc_walker_eco1.toml lists the crossing and the swept and moved cells. The bench writes limits of 24 and
       31 and 0xFFFFFFFF. Own checks run on the ECO netlists. No survivor of the 1.1 mutant runs lies in the new logic,
       so no keep entry was needed.
     - Both ECO configurations pass every check but the walker's goal for rerouted nets (4,080 against 4,000), listed,
       and the top's levels check, which follows the walker's verdict; four-state, netlist MBIST and scan shift pass on
       the 1.1 netlists (runs record *Release 1.1 ECO*).
   * - DR-51
     - The walker's budgets of 0.6 ns were set as 60% of the period, but wire does not shrink with the clock. Estimated
       from the plan's 800 MHz figures, the top's side of return byte 63 into walker 0 would take 670 ps and of
       ``mbist_en`` to walker 3 about 740 ps, so a walker that used its whole allowance would pass alone and fail flat.
     - major, specification and configuration
     - The budgets are now derived from the flat paths of the grade's layouts (``make walker-budgets-1ghz``): the top's
       side takes at most 561.6 ps into a walker and 577.7 ps out of one at SS, so 0.6 ns each way covers every core
       port, ``mbist_en`` and ``core_rst_n`` included.
     - ``make walker-budgets-1ghz`` passes and fails as it must with budgets of 500 ps; flat timing at 1.0 ns.
   * - DR-52
     - The interface's limits count core cycles, so at 1.0 GHz the fabric's maximum response time, the quiet window and
       the response window are 20% shorter in time. A fabric that keeps 1.25 us would see late fills dropped and walks
       never finish.
     - major, specification
     - *Integration notes*, section The 1.0 GHz grade, gives every cycle-based rule in nanoseconds for both grades and
       states the fabric's maximum response time of 1.0 us as a requirement.
     - None by simulation beyond the bench's own fabric, which keeps 1,000 cycles.
   * - DR-53
     - Runs ``misses`` and ``miss_limit`` hold fills across a ring counter read of about 750 ns, which takes 1,065 and
       1,142 core cycles at 1.0 ns against the bench fabric's limit of 1,000.
     - major, tests
     - The bench is locked for this release, so both runs stay in signoff/pending with their figures. The design's
       part was traced: one request per walker, every other walk merged, the late fill dropped as specified. Both runs
       pass at 1.0 ns with the fills released before the counter read, in a scratch copy of the bench only.
     - Sign-off bench of both grade levels: 14 of 16 items pass, the two runs fail as listed; they pass from 1.095 ns
       and 1.2325 ns.
   * - DR-54
     - Sign-off's power and drop analysis could not find the workload run under the name given.
     - major, configuration
     - Both grade configurations name the run as sign-off lists it, ``test=workload,period_ns=1.0``.
     - Sign-off ``power`` and ``ir`` of both grade levels.
   * - DR-55
     - Low-threshold cells entered at global placement (1,570 LVT and 741 SLVT in the walker), so the RVT-only figure
       was not one, and 713 of 738 walker clock gates and 898 of 910 top clock gates became low-threshold at the tree.
     - major, flow
     - Global placement now keeps to RVT, and clock gates are barred from low threshold in every stage. The walker's
       RVT-only placement gives +17.0 ps at SS, and every clock gate of both levels is RVT.
     - Stage logs of the grade's final runs; sign-off hold at FF.
   * - DR-56
     - One walker stood at 44.6% of full load against 45% at 800 MHz, which leaves about 0.19 mW for the leakage of
       low-threshold cells at 1.0 GHz.
     - major, specification
     - Low-threshold cells only on failing paths and none in the clock network (DR-55). The ratio is measured on the
       grade's final layouts.
     - ``make own-checks-1ghz`` (measure-power).
   * - DR-57
     - The top's fabric inputs spend most of their inside budget in hold buffers, 13 on the worst path.
     - minor, flow
     - Not changed in this release. The top's setup on the ``mem_*`` ports passes sign-off at 1.0 GHz.
     - Top sign-off ``slack``.
   * - DR-58
     - The tree targets were not derived and differed between the plan and the check, and the top had none.
     - minor, specification and tests
     - One set of targets, derived from the measured trees with about 15 ps to spare, in the plan and in the check:
       walker 350 ps and 40 ps, top 760 ps and 60 ps.
     - ``make measure-clock`` with the grade's settings, and its negative with a 1 ps target.
   * - DR-59
     - A spare flop with a tied clock is an unclocked register, and one off the scan chains breaks the chain rule.
     - minor, specification
     - Spare flops are left out, and the plan says why.
     - ``make check-spares`` on both levels and its negative; sign-off ``constrained`` and ``equiv`` with the spares in.
   * - DR-60
     - The pin check compares the grade walker with the 800 MHz build, not release 1.0, and the top's ports are not
       compared.
     - minor, tests
     - The reference is the 800 MHz walker of the same build, laid out with release 1.0's pin script and outline. The
       top's pins are compared too.
     - ``make check-lef-pins-1ghz`` and its negative.
   * - DR-61
     - The test inputs' multicycle of 8 in the top's flow mode also reaches ring-clock captures, and the scan output
       comment's figures did not add up.
     - note, constraints
     - Flow mode only, where it is tighter than the 10 ns shift cycle on the core clock; sign-off holds both inputs by
       case analysis. The scan output path passes sign-off at 1.0 ns.
     - Sign-off ``exceptions`` and ``slack``.
   * - DR-62
     - The drop split is right (0.9% + 1.5% = 2.4% at full load), but the own check applies the level limits at
       1.25 times full load while the plan and sign-off apply them at full load.
     - note, specification
     - The own check keeps the specification's bar, 3% per rail summed over the levels at 1.25 times full load. Sign-off
       judges each level at full load.
     - Sign-off ``ir`` of both levels and ``make measure-ir`` with the grade's settings.
