Eighth full pass: the register port mend and the new spare share, at 98c873a
=============================================================================

The RTL of 98c873a differs from release 1.0 in the register port (the core
performs no access that the master has completed or abandoned after a core
reset, or after both resets) and in the event that counts ``LOOKUPS``
(registered from the compare cycle with its outcomes). The spare check now
counts spare gates and flops only, and ``flow/spares.tcl`` sizes the
clusters by that area. So A0 was laid out again from synthesis, with an
empty build folder, by ``make final CORES=12`` (15:34 to 17:41), and
``make signoff CORES=12`` followed (17:41 on), which builds A1 on the new
database beside A0's sign-off. Every stage ran at 12 threads.

.. figure:: full_pass_8.png

   A0's final database (``scripts/layout_png.py``): macros in blue,
   standard cells by density, spare cells in green.

Revision A0
-----------

.. list-table:: Stage times (the flow's elapsed times)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 2 min 49 s
   * - floorplan, placement
     - 9 min 8 s
   * - clock tree (with the project's hooks)
     - 32 min 49 s
   * - global routing (with the second hold round)
     - 10 min 41 s
   * - detailed routing
     - 59 min 32 s, 38.9 GB at most
   * - final report
     - 6 min 18 s
   * - ``signoff run signoff/rmac.toml``
     - 17:41 to about 18:10, 1,750 s

The spare step placed 291 clusters (266 in release 1.0), and the tree step
ran 33 minutes where it took 15 in the release runs, with CI's mutant runs
beside it. Global routing ended with no overflow (941,006 um), setup +3.4
ps and hold +15.0 ps against the repair margin. The detailed router began
with 25,772 markers and 3,368 after its first iteration, and ended with 0.
A0's final database has the SHA-1 ``8cc90a280df67cd2f7d7956c15d5e7045a991823``.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  slack        36 of 36 items passed, 446 s
   PASS  gatesim      24 of 24 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 1305 s
   PASS  ir           2 of 2 items passed, 1328 s
   PASS  drc          3 of 3 items passed, 1330 s
   PASS  routing      5 of 5 items passed, 1631 s
   FAIL  clocks       14 of 16 items passed, 1748 s
           fail slew/func/TT: 69.001 ps (at most 60), u_merge_s2.merged_line[3]$_DFF_P_/CLK; 6 of 12030 pins over
           fail slew/shift/TT: 69.001 ps (at most 60), u_merge_s2.merged_line[3]$_DFF_P_/CLK; 6 of 12030 pins over
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75825 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11953 wire_length_um=7.8929e+05 power_mw=142.11 period_ns=1.11 setup_slack_ns=0.012668 hold_slack_ns=0.00884 timed_endpoints=55032 exceptions=8 excepted_endpoints=1864 max_delays_ns=1.111
   SIGNOFF FAIL rmac (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size (66,999 cells, buffers and ties
aside), structure, placement, design, bench (12 runs), coverage, grid,
macros, LVS, parasitics, electrical (worst signal slew 302.1 ps at FF, 320
allowed), corners, power, rtl, exceptions, constrained, sdc and goals. The
crossings check lists the new synchronizer of the core's readiness. The
port registers stay within 55.5 ps of the mean (50.4 ps at SS, 44.3 at TT,
41.1 at FF), and static IR drop is 1.21% on VDD and 1.14% on VSS.

.. list-table:: A0 against release 1.0 (run record release_3)
   :header-rows: 1

   * - figure
     - release 1.0
     - this pass
   * - setup slack, SS
     - +6.7 ps
     - +12.7 ps
   * - hold slack, FF
     - +5.4 ps
     - +8.8 ps
   * - clock pin slew at TT
     - 43.7 ps
     - 69.0 ps on 6 pins (60 allowed)
   * - spare gates and flops
     - 248.2 um2, 2.01% (266 clusters)
     - 271.5 um2, 2.21% (291 clusters)
   * - cells in the size check
     - 66,850
     - 66,999
   * - wire
     - 785,434 um
     - 789,290 um
   * - power at TT
     - 141.9 mW
     - 142.1 mW

The project's own scripts on A0's final database:

.. code-block:: text

   PASS utilization 45.5% (cells 12293 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS scan chains: lengths [798, 799, 798, 799, 799, 798, 799, 798, 799, 799, 798, 799, 798, 799, 799, 51], 0 scan flops off chain, 0 plain flops []
   PASS spare gates and flops: 2037 in 291 clusters
   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare gates and flops 271.5 um2 are 2.21% of 12293 um2 of cells (2% wanted)
   PASS vt: RVT 73287, LVT 9135, SLVT 5571, other 0, SLVT 6.3% of 87993 cells (35% allowed)
   PASS scan shift: 16 chains, 12030 flops, 179 s
   PASS reset: no control output unknown after reset, 24 s

Clock pin slew
--------------

The six pins over the limit are merge line registers of slice 2
(``u_merge_s2.merged_line[3]``, ``[8]``, ``[12]``, ``[25]``, ``[30]``,
``[31]``), all on one leaf of that slice's gated merge clock. Its buffer,
``clkbuf_4_0__f_u_merge_s2.merge_clk`` (BUFx24), stands at (423.8, 59.4)
beside the tree builder's dummy load ``clkload569``, while its six
registers lie at x = 381 to 383 um, 42 to 53 um away. The ECO stage's sink
check lists them and finds no sibling leaf within 40 um:

.. code-block:: text

   [INFO FLW-1001] Clock siblings: u_merge_s2.merged_line\[8\]$_DFF_P_ stays on clknet_4_0__leaf_u_merge_s2.merge_clk, 53.1 um from its leaf buffer, slew 69.5 ps: no leaf within 40 um clocks near 483 ps
   [INFO FLW-1003] Clock siblings: 0 sinks to move to a nearer leaf, 18 far sinks kept

The far sink buffers of the tree step leave gated leaves alone, and no
sibling leaf is near, so nothing in the flow moved this leaf. The fix that
follows this run moves a gated leaf buffer whose farthest register lies
more than 40 um away, and which comes at least 15 um nearer to it there,
with the dummy loads on its net to the centre of its registers' box before
legalization (``clock_gated_leaf_moves`` in
``flow/cts_sinks.tcl``).

Revision A1
-----------

The same ``make signoff`` built A1 from A0's new final database beside A0's
sign-off (17:41 to 18:36): the patched sources synthesized with A0's
settings, then ``eco/a1_stage.tcl``, unchanged, with its six rounds, and the
final stage and GDS. A1's sign-off and the project's scripts on it followed
(18:42 to 19:06). The A1 patches apply to the new sources with offsets only.

.. code-block:: text

   a1_rewire: reserve uses 24 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-1045] ECO route: held nets, round 1: 11 markers at new shapes of 6 nets, 6 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 2: 5 markers at new shapes of 1 nets, 0 other nets at them.
   ...
   [INFO FLW-1045] ECO route: held nets, round 6: 5 markers at new shapes of 1 nets, 0 other nets at them.
   [WARNING FLW-1046] ECO route: 5 markers at new shapes are left after round 6, listed in .../5_4_eco_held_markers_6.rpt.
   [INFO FLW-1047] ECO route: 78 nets with new wires, 3 of them among the 6 held nets routed again.
   [INFO FLW-0983] A1: 36 spare cells used, listed in .../5_4_eco_spares.txt.

The five markers that rounds 2 to 6 left are one M2 end-of-line spot of the
A0 net ``_003313_`` at (236.69, 39.87) um beside the new wire of
``net21655``; each round routed ``net21655`` afresh and the marker stayed,
since the round takes no held net that does not itself carry a new shape.
Sign-off's routing check finds 0 rule violations, and its DRC judges no
marker (96,130 markers in the 16 rules that stock blocks also break, 14
more than A0's 96,116). The ECO stage took 42 minutes (17:46 to 18:28) where release 1.0's took
66 with four rounds.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1404 s
           fail slew/func/TT: 69.001 ps (at most 60), u_merge_s2.merged_line[3]$_DFF_P_/CLK; 6 of 12030 pins over
           fail slew/shift/TT: 69.001 ps (at most 60), u_merge_s2.merged_line[3]$_DFF_P_/CLK; 6 of 12030 pins over
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75421 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11953 wire_length_um=7.9087e+05 power_mw=142.09 period_ns=1.11 setup_slack_ns=0.012666 hold_slack_ns=0.00884 timed_endpoints=55036 exceptions=8 excepted_endpoints=1864 max_delays_ns=1.111
   SIGNOFF FAIL rmac_a1 (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

A1 fails on the same six pins as A0, since its clock tree is A0's and
``frozen`` holds it so. Every other check passes, ``frozen`` (no cell
added, removed, resized or moved; ports, tree, pins, base and power layers
unchanged), ``equiv``, routing and drc among them. The project's scripts on
A1:

.. code-block:: text

   PASS spares used by the ECO: 36 of 2037, left out below, 0 not spares []
   PASS spare gates and flops: 2001 in 291 clusters
   PASS coverage: worst point (67, 81) is 19.47 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare gates and flops 267.8 um2 are 2.18% of 12293 um2 of cells (2% wanted)
   PASS scan shift: 16 chains, 12030 flops, 151 s
   PASS reset: no control output unknown after reset, 25 s
   PASS 23 non-routing layers with shapes, 19 routing layers left out
   PASS layer XOR: 0 failures
   reserve       24     1  spare_103_inv spare_103_mux ...
   flag          10     1  spare_15_buf spare_188_mux ...
   PASS each change uses at most 30 spare gates

So A1 keeps 2.18% of cell area in spare gates and flops after its ECO (2%
wanted), where release 1.0's A1 had 1.99% by the same count.

Not run here: the hand-off views of either database. ``make signoff``
ended with status 2, from the two ``clocks`` failures.
