Protocol models
===============

The walker's miss, merge, fill and replay rules are its own protocol, so we checked them in Murphi before the walker RTL was
written. There are two models, each at the smallest size at which requests collide.

The message model (``walker_fabric``) follows the messages between one walker's miss unit and the memory fabric: requests,
responses with their reset epoch, request credits, and core resets with responses still on their way. The pipeline model
(``walker_pipeline``) steps the walker pipeline W0 to W5 one clock per rule firing, with the context table, the ready vector,
the miss entries (free, pending, filled), the tag and data line and the two fill registers at the walker edge. It has only
the stall and the bypass that the specification states, W0 left empty for a fill and a new walk's row taken from the input
buffer.

Both models check ownership, data and order with invariants and assertions, and deadlock with a liveness property: from
every reachable state, a state in which all work is done can still be reached. A message or fill that a state does not
expect is an error.

Running them
------------

``make model`` builds and runs every model and variant with rumur, with the verifier C compiled with ``-O2 -mcx16``, four
threads and a limit of five minutes per run. It runs outside CI and takes about a minute, most of it compiling the
verifiers. Verifier sources and logs go to the build folder, never into the repository.

Results
-------

Each variant removes one fix of the design review and must fail.

.. list-table::
   :header-rows: 1
   :widths: 28 34 10 28

   * - run
     - size
     - states
     - result
   * - walker_fabric
     - 2 entries, 2 buckets, 1 credit, 2 core resets
     - 1,065
     - pass, under 1 s
   * - walker_pipeline
     - 1 entry, 1 line, 2 buckets, 3 walks of 2 steps
     - 2,139
     - pass, under 1 s
   * - walker_pipeline_wide
     - 2 entries, 2 lines, 4 buckets, 4 walks of 3 steps
     - 95,340
     - pass, about 10 s
   * - walker_pipeline_no_filled
     - as walker_pipeline, without the filled state (DR-1)
     - 2,127
     - fails as expected, liveness violated
   * - walker_pipeline_no_recheck
     - as walker_pipeline, without the check in W5 (DR-2)
     - 63
     - fails as expected, a walk parked on a filled entry
   * - walker_fabric_no_quiet
     - as walker_fabric, without the quiet window (DR-14)
     - 154
     - fails as expected, a response for a free entry
   * - walker_fabric_no_credit_wait
     - as walker_fabric, with credits returned during reset (DR-16)
     - 56
     - fails as expected, credits not conserved

The state counts of the failing runs change from run to run, because four threads search in parallel and stop at the first
error. A passing run also fails unless it reaches the cases it exists for. The pipeline runs must reach two walks parked on
one entry, a miss that meets a filled entry and retries, and a W5 that finds its entry filled, and the wide run also fills in
consecutive cycles. The message run must reach a stale response after the walker has left reset, and two requests
outstanding at once.

Counterexamples
---------------

Without the filled state (DR-1) the liveness property fails. The trace is about 20 clocks long. The fill of bucket 1 has
woken walks 0 and 1, and walk 2, of bucket 0, has just entered W0. From there walk 2 can only meet the filled entry, take it
for a live one and park on it. No request is outstanding for that entry, so no fill comes, its parked count never returns to
zero, and walk 2 never finishes.

Without the second look in W5 (DR-2), walk 1 of bucket 1 decides in W3 to park on the entry that walk 0 allocated for bucket
0. The fill wakes walk 0, and one cycle later walk 1 writes its park on the filled entry. Nothing wakes it again.

A one-bit epoch does not screen responses across two core resets. A request of epoch 0 is outstanding, two core resets
follow, and the epoch is 0 again when its response arrives, now for a free entry or for a new request of the same entry. The
quiet window makes this safe, because the fabric answers within 1,000 cycles and the window lasts 1,024. With the window the
model also passes when the epoch compare is removed (a run by hand, 1,065 states), so the epoch guards only against a fabric
that misses its stated bound.

If the fabric may return its initial credits while the walker is still in reset, the walker drops them and never regains
them. The 16-cycle credit wait after release covers partners released up to 8 cycles apart.

The first pipeline run read an undefined context entry. A new walk that missed went back to ready without a context write,
because its row had come from the input buffer. W5 therefore writes the context entry on every outcome except a finished
walk.

Decisions
---------

The models fixed these points, and the RTL follows them:

- The parked count of an entry rises when W5 writes a park and falls when a walk woken by the fill reaches W3 on its replay.
  A filled entry is freed in the cycle its count reaches zero, which is the fill cycle itself when no walk is parked.
- Each context slot keeps the entry number it parked on and a pinned flag in flops beside the ready vector, because the
  64-bit context entry is full.
- The W3 lookup reads the entry table as it stood at the start of the cycle, and an allocation is seen by the next cycle's
  lookup. The W5 check reads the entry state and also compares with the fill in the second fill register, so a fill in the
  same cycle sends the walk back to ready.
- A ready bit set in W5 reaches the scheduler in the next cycle, so a context entry is never read and written in the same
  cycle.
- A miss that finds no live entry for its line and no free entry goes back to ready and retries, like a miss that meets a
  filled entry.
- A request waits in its pending entry until a credit is there, so the fabric may grant fewer credits than there are
  entries.
- Outside the quiet window, a response of the current epoch always finds its entry pending. The model treats anything else
  as an error, and the RTL still drops and counts it.

What they leave out
-------------------

The pipeline model leaves out the LF arithmetic (each walk follows a fixed list of buckets), the sample request and its
credit, the input buffer's credits and the count of free contexts (there are as many contexts as walks), the tag sweep, the
epoch and the request credits, which are in the message model. The scheduler may pick any ready walk, round robin included,
and never idles while a walk is ready or waiting in the input buffer. A response may arrive in any cycle after its request.

The message model abstracts walks into misses and replays, allows at most two core resets, and holds two timing facts as
guards: the quiet window ends only when no stale response is left, and the initial credits come only after the walker has
left reset.

Neither model has more lines than miss entries, so neither reaches a miss that finds no live entry for its line and no free
entry (DR-19).

Liveness here means that completion can always still be reached. It does not exclude starvation under an unfair schedule.
For example, a walk that allocated an entry and meets its own fill in W5 is not pinned, so another bucket of the same line
can take the line before the walk replays.

Tests from the findings
-----------------------

Each counterexample has a bench run (*Verification*). Run misses sends rows 0x1150 and 0x2150 to one walker for the DR-1
retry and sweeps a same-bucket miss across its fill for DR-2. Run core_reset has two core resets 100 cycles apart with old responses
delivered 220 cycles after the first, inside the quiet window, and releases the partners up to 8 cycles apart for the credit
wait.
