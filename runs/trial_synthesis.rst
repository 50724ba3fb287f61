Trial synthesis and tracker depth
=================================

The first synthesis of the full RTL sets the tracker depth, the sizing
parameter of the plan. The RTL of commit 6aef4dc was synthesized twice in
Yosys alone (generic mapping to the ASAP7 RVT SS cells, macros and clock
gates as black boxes) and once in the flow (the project's flow/config.mk,
slang front end, no ABC adder map, RVT, LVT and SLVT).

.. list-table::
   :header-rows: 1

   * - run
     - tracker depth
     - cells
     - logic cells
     - flops
   * - Yosys, generic mapping
     - 32
     - 65,426
     - 65,426
     - 12,068
   * - Yosys, generic mapping
     - 24
     - 61,174
     - 61,174
     - not recorded
   * - flow synthesis (build/flow-rmac)
     - 24
     - 78,722
     - 70,660
     - 11,604

Logic cells leave out buffers and ties (8,041 buffers and 1 tie in the flow
run). Each tracker entry costs about 530 cells against the plan's 460.

Decision
--------

Even the smallest accepted depth leaves the block above the 50,000-cell
estimate, so ``TRACKER_DEPTH`` is set to 24, the value nearest to it. The
flow's count is 41% over the estimate and well inside the specification's
ceiling of 100,000 cells. The excess against the unit estimates lies mainly in

* the epoch table, whose five read ports (lookup, sweep, and the bypass of
  the previous slot's bump) cost about 5,000 cells,
* the range comparison of every tracker entry against a flush range
  (two 42-bit magnitude compares an entry),
* the response queue's line multiplexers.

Fill-miss bandwidth scales with the depth, so 24 entries carry 24 fills in
flight. The cell count is the flow's, from ``synth_stat.txt`` of the run.
