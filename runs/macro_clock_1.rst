Macro clock buffers
===================

The clock tree step and global routing of the second full pass, run again
from that pass's placement with one change: each macro clock pin gets a
buffer of its own. ``make cts CORES=4`` and then the flow's ``grt`` target
at 4 threads, in a separate build folder fed with the second pass's
synthesis, floorplan and placement (commit 773ca7a for every input but
``flow/post_cts.tcl``). The change landed in the commit that adds this
record. Detailed routing and sign-off were not run on it.

Cause
-----

The second pass joined each macro clock pin straight to the input net of
the tree buffer that drives the leaf nearest the macro. That net can run
far: ``clknet_5_29__leaf_core_clk_regs`` is driven at x = 379 um, and three
data macros at x = 421, 528 and 548 um were joined to it. Global-routing
repair then split it with ``max_length22371``, whose net of 116 fF ended
at the macros with a fast-corner slew of 642 to 660 ps. A probe of
``5_1_grt.odb`` of that pass (OpenROAD, global-route parasitics, the
flow's SDC with the tree built) read:

.. code-block:: text

   u_data_w2_s3.u_macro   (528.0,116.0) net net22305 driver max_length22371 (387.7,126.5) slew_max 641.7
   u_data_w3_s3.u_macro   (548.0,116.0) net net22305 driver max_length22371 (387.7,126.5) slew_max 660.0
   u_data_w0_s0.u_macro   (30.9,116.0)  net net22303 driver wire22369 (139.5,132.2)       slew_max 594.9

The leaf buffers on those nets came late with them: the worst hold path
of that pass, into ``spare_60_flop/SI`` (-120.1 ps), is captured through
``clkbuf_leaf_184_core_clk_regs``, clocked at 623.6 ps against a launch at
329.6 ps. Four data macros were clocked at 681 to 806 ps, against a mean
of 504 ps for the registers.

Change
------

``flow/post_cts.tcl`` now places a ``BUFx12_ASAP7_75t_SL`` for each macro
at the driver of the nearest leaf, fed from that driver's input net, and
joins the macro clock pin to the new buffer's output alone. The upstream
net gains one buffer input at a point it already reaches.

Result
------

Arrivals at the slow corner after the tree and its repair (placement
parasitics), from the same probe on each ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (773ca7a)
     - own macro buffers
   * - ``core_clk`` registers: mean, 5th to 95th percentile, max (ps)
     - 504.2; 476.8 to 554.4; 773.1
     - 493.4; 461.6 to 509.5; 593.6
   * - registers more than 100 ps after the mean
     - 8
     - 1
   * - spare flops: min, median, max (ps)
     - 480.2, 545.5, 906.8
     - 480.2, 542.9, 609.6
   * - data and tag macros, earliest and latest (ps)
     - 327.9, 806.3
     - 338.9, 604.6

The flow's repair:

.. code-block:: text

   clock tree repair, second pass:   setup -131.1 -> +0.557 ps; hold -388.2 -> -238.96 ps (TNS -7.8 ns)
   clock tree repair, macro buffers: setup -125.9 -> +0.770 ps; hold -156.6 -> -1.123 ps (one endpoint)
   [INFO RSZ-0032] Inserted 13 hold buffers.

   global route, second pass:   0 overflow, 942,334 um; setup +0.184 ps; hold -206.1 -> -121.3 ps (TNS -2.8 ns)
   global route, macro buffers: 0 overflow, 933,164 um; setup +0.479 ps; hold -16.5 -> +15.0 ps (TNS 0)
   5_1_grt                         1570           3334

Setup in these lines is the flow's report after setup repair, which runs
before hold repair. Read after hold repair, by a probe of each
``5_1_grt.odb`` with the slow corner alone (``func`` mode, global-route
parasitics):

.. code-block:: text

   second pass:   worst slack max -235.4   tns max -5418.1   worst u_data_w2_s0.u_macro/wd_in[8]
   macro buffers: worst slack max  -21.7   tns max   -29.7   2 endpoints: u_merge_s3.u_wt_gate.u_icg/ENA,
                                                             u_slice_s3.u_fill_gate.u_icg/ENA (-7.9)

The second pass's setup misses at the macro write inputs, which sign-off
read at -284.7 ps (full_pass_2.rst), are gone; two clock-gate enables
remain 21.7 and 7.9 ps short.

The global-route step took 26 minutes at 4 threads, against 42.5 at 8 in
the second pass. Utilization by ``scripts/check_floorplan.py`` on the new
``5_1_grt.odb`` is 45.4% (12,177 um2 of cells). The figures are the flow's
estimates at the flow's corners, not sign-off's.

Port registers
--------------

A probe of the new ``5_1_grt.odb`` with one corner loaded at a time
(functional mode, global-route parasitics) took as port registers those
that a timed path from a data input reaches or that start a timed path to
an output, clocks, resets and scan ports left out. This is an estimate of
what sign-off's port skew check judges, not that check:

.. code-block:: text

   corner slow: registers 11707 mean 500.8; port registers 2596, from -37.1 to +102.0 of the mean; 5 beyond 55 ps
   corner fast: registers 11707 mean 340.5; port registers 2596, from -29.0 to +86.8 of the mean; 4 beyond 55 ps

The registers beyond 55 ps are ``u_slice_s3.read_pointer[0..2]``,
``u_slice_s3.out_from_store`` and, at the slow corner,
``u_lookup.ev_write_through``.

What is left
------------

Four data macros still hang below tree nets that the tree builder itself
drew long (``net22303``, ``net22305``), and are clocked at 581 to 605 ps,
about 100 ps after the register mean; their inputs' hold is then met by
repair. Eight others are clocked at 339 to 399 ps, 94 to 155 ps before
the register mean. The port skew that sign-off measures was not read here.
