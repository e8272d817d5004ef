Walker port budgets
===================

The walker is signed off on its own, so each of its ports needs an outside delay. The top's budgets come from the
specification. The walker's are ours, and we derive them from the paths that the top builds around each walker. Every such
path runs from a register in the top to a register at the walker edge, or back, in one cycle.

Figures used
------------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - figure
     - value
     - source
   * - core period, ring period (``func`` and ``bist``)
     - 1.25 ns, 10 ns
     - specification
   * - setup and hold uncertainty
     - 35 ps, 8 ps
     - specification
   * - top flop clock to output at SS, small load
     - 80 ps
     - kit's SS Liberty, DFFHQNx1 (69 to 90 ps)
   * - top flop setup at SS
     - 30 ps
     - kit's SS Liberty, DFFHQNx1 (12 to 25 ps)
   * - repeated wire at SS
     - 0.76 to 0.93 ps per um
     - 350 to 430 ps for 460 um
   * - clock allowance between a top register and a walker register, core
     - 60 ps
     - our allowance for the residual skew after the top balances to the walker's insertion delay, and OCV on the
       unshared branches
   * - the same on the ring clock
     - 100 ps
     - the ring tree is balanced with less care

Wire lengths
------------

The return data is the long case. A return byte is registered at its pin on the south edge and again at the walker's south
edge. The walker takes all 64 return bytes at x 2 to 77 of its own south edge, west of its other buses (*Floorplan*, Walker
pins). Byte 63 of walker 0 has its pin near the east end of the top's south edge and enters walker 0 near x = 99 um, so it
travels about 490 um along the band and 85 um up, about 570 um, which costs up to 530 ps at the slow end of the wire figure.
Byte 0 of walker 3 runs from the west end to x = 442 um, about 525 um in all. Every other top-facing bus starts or ends in
the middle of the band, either in the dispatcher and sample unit or in the pin registers of the request channels, which sit
in the middle of the south edge. It reaches a walker's channel pins at x 79 to 103 of the walker within about 370 um (up to
345 ps), the worst being walker 3's request channel if the fabric puts it at the west end of the middle group. Ring hops are
short: from the top node to walker 0, from one walker's east edge across a 12 um channel to the next walker's west edge, and
from walker 3 to the return register, each under 60 um (up to 56 ps).

Derivation
----------

For an input, the outside delay is the top flop's clock to output, the wire and the clock allowance. For an output it is the
wire, the top flop's setup and the clock allowance. The walker keeps what is left of the period after the budget and the
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 14 14 14

   * - ports
     - clock
     - longest outside path
     - outside delay
     - budget
     - walker keeps
   * - ``mem_rsp_*`` in
     - core
     - 80 + 530 + 60 ps
     - 670 ps
     - 0.75 ns
     - 0.465 ns
   * - ``mem_req_credit`` in
     - core
     - 80 + 345 + 60 ps
     - 485 ps
     - 0.75 ns
     - 0.465 ns
   * - ``mem_req_*`` out
     - core
     - 345 + 30 + 60 ps
     - 435 ps
     - 0.75 ns
     - 0.465 ns
   * - ``walk_*`` in (``walk_valid``, ``walk_row``, ``walk_qtag``, ``walk_seq``, ``walk_enable``)
     - core
     - 80 + 345 + 60 ps
     - 485 ps
     - 0.75 ns
     - 0.465 ns
   * - ``walk_credit`` out
     - core
     - 345 + 30 + 60 ps
     - 435 ps
     - 0.75 ns
     - 0.465 ns
   * - ``smp_*`` out
     - core
     - 345 + 30 + 60 ps
     - 435 ps
     - 0.75 ns
     - 0.465 ns
   * - ``smp_credit`` in
     - core
     - 80 + 345 + 60 ps
     - 485 ps
     - 0.75 ns
     - 0.465 ns
   * - ``ring_in_*`` in
     - ring
     - 80 + 56 + 100 ps
     - 236 ps
     - 5.5 ns
     - 4.465 ns
   * - ``ring_out_*`` out
     - ring
     - 56 + 30 + 100 ps
     - 186 ps
     - 5.5 ns
     - 4.465 ns

Every core-domain prefix gets one budget of 0.75 ns in both directions. It covers the worst return byte with 80 ps to spare
and the other buses with at least 265 ps, so a pin that moves along the edge never needs a new budget. The 0.465 ns that the
walker keeps is far more than a register next to the pin needs (a buffer and a flop's setup, about 100 ps), and the spare
stays with the top, whose long wires carry the risk.

The ring budget follows from the walker-to-walker hops, which are the only paths with a walker port at both ends. For both
walkers to meet their budgets and the flat path still to close,

.. code-block:: text

   (P - O - u) + wire + (P - I - u) <= P - u,  so  I + O >= P - u + wire = 10 - 0.035 + 0.056 = 10.02 ns

With 5.5 ns each way, I + O = 11 ns and the hop keeps almost 1 ns over that bound, while 5.5 ns is still far above the 236 ps
that the outside really takes. For the core-domain ports no such bound arises, because the top is timed against the walker's
own timing view and so sees the walker's real inside delay.

The lower budgets (``-min``) are 0 for every port in both directions, so the walker meets hold even against a top register
right next to its pin.

Other ports
-----------

The walker has ports outside the five prefixes above. They get budgets on the same rule.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - ports
     - budget
     - reason
   * - ``epoch`` in
     - 0.75 ns
     - from the engine control register in the middle of the band, as ``walk_enable``
   * - ``core_rst_n`` in
     - 0.75 ns
     - from the reset synchronizer in the west column, up to 500 um to walker 3 (80 + 465 + 60 ps)
   * - ``ring_rst_n`` in
     - 5.5 ns
     - ring clock, from the west column
   * - ``mbist_en`` in, ``mbist_done`` and ``mbist_fail`` out
     - 0.75 ns
     - registered at the walker, core clock in ``bist``
   * - ``scan_in`` in, ``scan_out`` out
     - 5.0 ns
     - ``shift`` mode at 10 ns, half the period each side
   * - ``scan_en``, ``test_mode``
     - none
     - held by case analysis in every mode

In ``shift`` mode both clocks run at 10 ns and the budgets above keep their absolute values, which hold with ease at that
period.

Checks
------

The walker's own sign-off holds its netlist to these budgets (walker sign-off 6: setup +78.3 ps, hold +10.4 ps). Flat timing across the
top and the walkers checks the sum on the far return bytes, byte 0 of walker 3 and byte 63 of walker 0, and on the ring hops
(``make flat-timing`` on the layout of top sign-off 7: +310.1 ps and +250.1 ps of setup at SS from the band's register
into walker 3 and walker 0, and every path of the flat design within +78.3 ps setup and +3.3 ps hold).
