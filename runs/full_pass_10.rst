Tenth full pass: high-fanout nets split before global routing, at 6582291
========================================================================

The ninth full pass (run record full_pass_9) failed only signal slew at
FF: 327.7 ps on 18 of the 113 inputs of ``net16626``, driven by the
placement repair buffer ``place16677`` (BUFx10), 320 ps allowed. At
6582291 the global routing step first clones the driver of every signal
net of more than 100 loads (``flow/grt_fanout.tcl``), and the ECO stage
reads its extracted parasitics at each corner. This pass kept the ninth
pass's synthesis, floorplan, placement and clock tree, whose inputs are
unchanged, and ran global routing, detailed routing, the ECO stage and the
final stage with ``make final CORES=12`` (01:04 to 02:14), then A0's
sign-off with ``signoff run signoff/rmac.toml --record`` (02:34 on) beside
A1's build (``make a1 CORES=12``).

.. figure:: full_pass_10.png

   A0's final database (``scripts/layout_png.py``): macros in blue,
   standard cells by density, spare cells in green.

Why the repair before detailed routing
--------------------------------------

Probes of the ninth pass's databases, with the flow's libraries and the
project's SDC:

* On the final database with sign-off's parasitics, ``net16626`` has a
  bounding box of only 17 x 19 um, 25 fF of wire and 45 to 64 fF of pin
  load; its driver switches in 106 ps, while the far inputs read up to
  327.7 ps at FF. The routed tree runs on M2 and M3 through the whole
  group of loads.
* On the globally routed database, with global-route parasitics, no input
  of ``net16626`` is above 224 ps at either corner; 43 other nets are, the
  worst at 255.8 ps. So no slew margin of the flow's repair after global
  routing would have picked this net out.
* The ECO stage's judgement on the routed database counted no slew miss,
  where sign-off found 18: it read its SPEF once without a corner, which
  left the fast corner without parasitics. Read for each corner (now), its
  figures equal sign-off's (hold 4.3 ps at FF on the ninth pass's
  database, 18 slew misses).

Two repairs on the routed database were tried on the ninth pass's database
and are not part of the flow: cloning the driver into three groups and
routing the three changed nets (and the driver's input net) by the held-net
routing of the A1 ECO left 39 corner spacing markers at the new wires after
its first round and 26 shorts and end-of-line markers against held nets
after its second, so it stopped; routing them in the database itself
(``eco/eco_route.tcl``, mode cells) stopped after 27 minutes, at 39 GB,
with DRT-1231 on the scan input of a register 180 um away that the edit
did not touch. The clone-and-split is therefore made before global
routing, where the flow's own repair, legalization and routing take the
copies.

Revision A0
-----------

.. code-block:: text

   [INFO FLW-1060] Fanout split: fanout_split_1 copies place16677 (BUFx10_ASAP7_75t_L) for 38 of the 113 loads of net16626, centred at (247.9, 97.0)
   [INFO FLW-1060] Fanout split: fanout_split_2 copies place16677 (BUFx10_ASAP7_75t_L) for 38 of the 113 loads of net16626, centred at (250.9, 103.6)
   ...
   [INFO FLW-1062] Fanout split: 7 nets of more than 100 loads split by 16 driver copies, 0 left.
   [INFO FLW-1011] Second hold round: 3 cells added, worst hold 15.0 ps, worst setup 0.1 ps
   [INFO FLW-0950] ECO before slow: setup 6.5 ps (0 endpoints below 0), hold 42.8 ps (0 endpoints below 0)
   [INFO FLW-0950] ECO before fast: setup 315.1 ps (0 endpoints below 0), hold 4.2 ps (0 endpoints below 0)
   [INFO FLW-0961] ECO func: 0 slew and 0 capacitance violations
   [INFO FLW-0963] ECO: nothing to repair, the routed database is kept.

The seven nets (113 to 147 loads, BUFx5 to BUFx10 drivers) got two or
three copies each. Global routing ended with no overflow (939,842 um).

.. list-table:: Stage times (the flow's elapsed times, 12 threads)
   :header-rows: 1

   * - stage
     - time
   * - global routing (with the split and the second hold round)
     - 9 min 58 s
   * - detailed routing (25,344 markers after the first iteration, 3,462 after the second, 0 at the end)
     - 45 min 10 s, 39.6 GB at most
   * - final report
     - 5 min 9 s

A0's final database has the SHA-1
``4aa702dc66024a1557f2c6da4bcd777773d81cbb``.

Sign-off of A0, with ``signoff/pending`` empty (02:34 to 03:04):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 540 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  routing      5 of 5 items passed, 1642 s
   PASS  clocks       16 of 16 items passed, 1806 s
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75825 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11955 wire_length_um=7.8817e+05 power_mw=142.11 period_ns=1.11 setup_slack_ns=0.006527 hold_slack_ns=0.004243 timed_endpoints=55032 exceptions=8 excepted_endpoints=1864 max_delays_ns=1.111
   SIGNOFF PASS rmac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size (66,999 cells, buffers and ties aside),
structure, design, placement, crossings (8 of 8), bench (16 of 16),
coverage, equiv, grid, macros, lvs, parasitics, electrical, corners, slack,
power, gatesim (24 of 24), mutants, ir, drc, rtl, routing, clocks,
constrained, sdc and goals.

.. list-table:: A0 against the ninth pass (run record full_pass_9)
   :header-rows: 1

   * - figure
     - ninth pass
     - this pass
   * - setup slack, SS
     - +1.5 ps
     - +6.5 ps
   * - hold slack, FF
     - +4.3 ps
     - +4.2 ps
   * - worst signal slew
     - 327.7 ps at FF on 18 pins (320 allowed)
     - 292.8 ps at SS, 259.3 ps at FF
   * - clock pin slew at TT
     - 44.5 ps
     - 52.1 ps (``spare_38_flop``; 60 allowed)
   * - port registers from the mean, SS / TT / FF
     - 46.8 / 38.3 / 36.2 ps
     - 44.8 / 35.7 / 35.6 ps (55.5 allowed)
   * - static IR drop, VDD / VSS
     - -
     - 1.20% / 1.15% (3% allowed)
   * - DRC markers in the rules that are not judged
     - -
     - 95,993 in 16 rules
   * - wire
     - 788,080 um
     - 788,170 um
   * - power at TT
     - 142.1 mW
     - 142.1 mW
   * - placed cells
     - -
     - 88,011

The project's own scripts on A0's final database (``check_floorplan.py``,
``check_spares.py`` and ``check_vt.tcl`` from the ``make signoff`` that
was stopped, see below; the scan shift and reset simulations run alone
afterwards):

.. code-block:: text

   PASS utilization 45.5% (cells 12295 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS scan chains: lengths [798, 799, 798, 799, 799, 798, 799, 798, 799, 799, 798, 799, 798, 799, 799, 51], 0 scan flops off chain, 0 plain flops []
   PASS spare gates and flops: 2037 in 291 clusters
   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare gates and flops 271.5 um2 are 2.21% of 12295 um2 of cells (2% wanted)
   PASS spare connections: 0 inputs not tied, clocked or stitched []
   PASS vt: RVT 73312, LVT 9141, SLVT 5558, other 0, SLVT 6.3% of 88011 cells (35% allowed)
   PASS scan shift: 16 chains, 12030 flops, 205 s
   PASS reset: no control output unknown after reset, 33 s

The first ``make signoff CORES=12`` (02:15) ran A0's sign-off with the
ninth pass's pending row still listed (its electrical check then failed
only on that row: "nothing fails under the pending row"). A second
sign-off of A0 was started beside it without the row, the machine ran out
of memory and the first run was killed, and the second was stopped. A1's
build in that make stopped on its own (below). A0's sign-off was then run
once more, beside A1's build only, which is the run above.

Revision A1
-----------

A1 is built on A0's new final database by ``make a1 CORES=12`` (02:45
on). Its first attempt, in the stopped ``make signoff``, ended in the
first routing round: the scratch design's router left one short on M2 at
(154.14, 86.89) um between the new net ``a1_reserve_next_B2_2`` and the
held net ``net23395``, which it cannot move, and ``eco/held_route.tcl``
stopped on it. The step now writes the wires with a warning, and the
round's rule check takes such a marker like any other: the next round
routes the new net afresh beside the held net, made regular with its
wires.

.. code-block:: text

   a1_rewire: reserve uses 24 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-0981] A1: 75 nets changed by the rewire.
   [INFO FLW-1051] ECO route: 5 markers of type Corner Spacing at new shapes.
   [INFO FLW-1051] ECO route: 1 markers of type Short at new shapes.
   [INFO FLW-1045] ECO route: held nets, round 1: 6 markers at new shapes of 4 nets, 5 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 2: 0 markers at new shapes of 0 nets, 0 other nets at them.
   [INFO FLW-1047] ECO route: 76 nets with new wires, 1 of them among the 5 held nets routed again.

The ECO stage and A1's final stage ran from 02:45 to 03:11 (final report
7 min 26 s). A1's final database has the SHA-1
``436163544f63e0d8ddad76770e63e1e1f64e34ca``. ``make signoff_a1`` followed
(03:11 to 03:42), beside the views and a CI run:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 287 s
   PASS  equiv        6 of 6 items passed, 676 s
   PASS  drc          3 of 3 items passed, 1147 s
   PASS  clocks       16 of 16 items passed, 1355 s
   PASS  routing      5 of 5 items passed, 1403 s
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75421 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11955 wire_length_um=7.8975e+05 power_mw=142.09 period_ns=1.11 setup_slack_ns=0.006523 hold_slack_ns=0.004253 timed_endpoints=55036 exceptions=8 excepted_endpoints=1864 max_delays_ns=1.111
   SIGNOFF PASS rmac_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` finds no cell added, removed, resized or moved and A0's ports,
clock tree, pins, pin order, outline, base layers and V7 to M9 unchanged;
76 nets are rerouted. Clock pin slew at TT is 52.3 ps, port skew 44.8 ps
at SS. DRC judges no marker (95,999 markers in the rules that are not
judged, 6 more than A0's). The project's scripts on A1:

.. code-block:: text

   PASS utilization 45.5% (cells 12295 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS spares used by the ECO: 36 of 2037, left out below, 0 not spares []
   PASS spare gates and flops: 2001 in 291 clusters
   PASS coverage: worst point (67, 81) is 19.47 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare gates and flops 267.8 um2 are 2.18% of 12295 um2 of cells (2% wanted)
   PASS vt: RVT 73312, LVT 9141, SLVT 5558, other 0, SLVT 6.3% of 88011 cells (35% allowed)
   PASS scan shift: 16 chains, 12030 flops, 210 s
   PASS reset: no control output unknown after reset, 28 s
   PASS 23 non-routing layers with shapes, 19 routing layers left out
   PASS layer XOR: 0 failures
   reserve       24     1  spare_103_inv spare_103_mux ...
   flag          10     1  spare_15_buf spare_188_mux ...
   PASS each change uses at most 30 spare gates

So A0 keeps 2.21% and A1, after its ECO, 2.18% of cell area in spare gates
and flops (2% wanted), every core point within 20 um of a spare.

CI from a clean clone of ea47ff5 (``.ci/run``, empty ``HOME``,
``CORES=3``) passed in 886 s, beside A1's sign-off. The hand-off views of
both databases are in run record views_7.

This pass is not a release run: A0's stages from global routing on, A1's
ECO and the two sign-offs ran as separate commands in one build folder,
which held the ninth pass's synthesis, placement and clock tree.
