Jabbah-LOC
==========

Jabbah-LOC is a suffix-array locate engine for a read-mapping accelerator. It takes intervals of matching BWT rows, walks
each row back to a sampled row with LF steps and returns text positions in row order, one engine beside each HBM3 stack. It
is built in ASAP7 at 800 MHz as a top level, ``jloc_top``, with four copies of one hardened walker partition,
``jloc_walker``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - contents
   * - `Specification <plan.html>`__
     - the design, data flow, units, formats, pipeline, miss handling, memories, clocks and resets, floorplan and clocking,
       power grid, timing budgets and test, with the main sizes derived
   * - `Interface <interface.html>`__
     - every port of both levels, the register ring, resets and the outcome wherever requests meet
   * - `Floorplan <floorplan.html>`__
     - outlines, macro places, pin edges, channels, band and grid layers of both levels
   * - `Walker port budgets <walker_budgets.html>`__
     - the walker's own port budgets and their derivation
   * - `Integration notes <integration.html>`__
     - clocks, resets, release order, pin edges, power pins, modes and hand-off views for chip integration
   * - `Protocol models <protocol_models.html>`__
     - the Murphi models of the walker's miss protocol, their results, findings and limits
   * - `Power <power.html>`__
     - the power windows and how power is measured, power by level and group, the ratios, SRAM enables, IR drop and
       clock trees
   * - `Verification <verification.html>`__
     - the testbench, model, four-state and scan shift runs with their results and the open points
   * - `Design review <design_review.html>`__
     - the failing cases found in review of the plan and later, how each is fixed and which runs cover it
