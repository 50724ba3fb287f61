Release run: make signoff at 3505052, A0 stages from a clean build at 1a4686c
=============================================================================

A fresh clone of 1a4686c, with an empty build folder and ``HOME`` set to an
empty folder, ran ``make final CORES=12`` from 13:50 to 17:46: A0 from the
RTL to its final database and GDS. Its checkout then moved to 3505052, and
``make signoff CORES=12`` ran from 17:46. Between the two commits only
``eco/``, the ``Makefile``'s sign-off and A1 rules, ``signoff/pending``,
``README.md`` and ``runs/`` changed; none of them is an input of A0's
stages (``scripts/stages.py`` lists those: ``rtl/``, ``constraints/``,
``flow/``), so ``make signoff`` kept every A0 stage by its inputs' content
(``stage synth: inputs unchanged, kept`` to ``stage final``), merged A0's
GDS again from the kept database (33 s; the flow's file rule saw the
renewed dates), and went on to the sign-off of A0 and to A1. This is one
clean build split into two make calls at two commits with equal A0
inputs, not one ``make signoff`` call from a clean checkout; the split let
A0's stages run while the A1 fix of 3505052 was written and tried (run
record "Revision A1, rule-check rounds against the held nets' corners").
Every stage ran at 12 threads.

Revision A0
-----------

.. list-table:: Stage times (the flow's elapsed times)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 6 min 37 s
   * - floorplan, placement
     - 22 min
   * - clock tree (with the project's hooks)
     - 20 min 50 s
   * - global routing (with the second hold round)
     - 18 min 1 s
   * - detailed routing
     - 2 h 24 min 47 s, 38.5 GB at most
   * - final report (the ECO stage's time is not in the flow's table)
     - 11 min 55 s
   * - ``signoff run signoff/rmac.toml``
     - 17:47 to 18:40, 53 min

The stages ran slower than in the previous release run (detailed routing
2 h 6 min there) because the A1 trial, a sign-off check and a CI run
shared the machine with them. Every database is the same: the flow's
database digests equal the previous release run's from synthesis to the
final database (``1_synth 0590cf07db54ca92ae7e`` ... ``5_2_route
1532c47777f6846e8106``, ``6_1_fill 4f05cc880a49facb33ac``), and A0's
final database has the same SHA-1 as the previous release run's
(``4f05cc880a49facb33ac775dadaf42006ac22ec6``). The detailed router's
iterations again left 26,708, 3,443, 2,680, 66, 5 and 5 markers and
ended with 0,
and the ECO stage again flagged the same two port registers of slice 3 and
repaired nothing.

.. code-block:: text

   PASS  design       14 of 14 items passed, 102 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  mutants      2 of 2 items passed, 835 s
   PASS  slack        36 of 36 items passed, 851 s
   PASS  lvs          7 of 7 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 2400 s
   PASS  rtl          6 of 6 items passed, 2758 s
   PASS  routing      5 of 5 items passed, 2983 s
   PASS  clocks       16 of 16 items passed, 3184 s
   PASS  sdc          23 of 23 items passed, 3189 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rmac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup slack 0.006707 ns (``func``, SS), hold
0.005371 ns (FF), port skew 45.8 ps at SS, clock pin slew 43.7 ps at TT,
IR drop 1.24% (VDD), power 141.87 mW, 0 judged DRC markers (95,160 in rules
that stock blocks also break), 0 router markers, 785,434 um of wire and
909,446 vias, cell area 11,983 um2, 88,122 placed cells, 66,850 cells in
the size check, die 85,651 um2, hit bandwidth 57.66 GB/s, hit latency 5
cycles, 99.7% lines and 99.3% branches, mutants 100% and 95%: each equal
to the previous release run's. ``--record`` left ``runs/signoff.csv``
unchanged.

The project's own scripts on A0's final database, in the same run:

.. code-block:: text

   PASS utilization 45.6% (cells 12323 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS scan chains: lengths [796, 797, 797, 797, 797, 797, 797, 796, 797, 797, 797, 797, 797, 797, 797, 49], 0 scan flops off chain, 0 plain flops []
   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 259.8 um2 is 2.11% of 12323 um2 of cells (2% wanted)
   PASS vt: RVT 75089, LVT 8809, SLVT 4224, other 0, SLVT 4.8% of 88122 cells (35% allowed)
   PASS scan flop SE pins on scan_en: 12002 of 12002
   PASS scan shift: 16 chains, 12002 flops, 240 s
   PASS reset: no control output unknown after reset, 46 s

Revision A1
-----------

The same ``make signoff`` built A1 beside A0's sign-off (its output in
``build/a1.log``): the patched sources synthesized with A0's settings,
then ``eco/a1_stage.tcl`` on A0's final database, with the rule-check
rounds of 3505052's ``eco/``, and the final stage and GDS, from 17:47 to
about 19:13, when A1's sign-off began:

.. code-block:: text

   a1_rewire: reserve uses 22 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-0981] A1: 71 nets changed by the rewire.
   [INFO FLW-1045] ECO route: held nets, round 1: 20 markers at new shapes of 13 nets, 13 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 2: 2 markers at new shapes of 2 nets, 2 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 3: 1 markers at new shapes of 1 nets, 1 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 4: 0 markers at new shapes of 0 nets, 0 other nets at them.
   [INFO FLW-1047] ECO route: 71 nets with new wires, 0 of them among the 16 held nets routed again.
   [INFO FLW-0983] A1: 34 spare cells used, listed in .../5_4_eco_spares.txt.

The rounds went as in the trial (run record "Revision A1, rule-check
rounds against the held nets' corners"), and A1's routed database has the
trial's SHA-1 (``628fb2e0b72bb98f97b8abc69ed6ca486f453001``), since A0's
final database is the one the trial started from. ``signoff run
signoff/rmac_a1.toml`` ran from 19:13 to 20:00:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 516 s
   PASS  slack        36 of 36 items passed, 620 s
   PASS  gatesim      24 of 24 items passed, 746 s
   PASS  mutants      2 of 2 items passed, 901 s
   PASS  equiv        6 of 6 items passed, 944 s
   PASS  power        4 of 4 items passed, 1082 s
   PASS  lvs          7 of 7 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1725 s
   PASS  drc          3 of 3 items passed, 1982 s
   PASS  clocks       16 of 16 items passed, 2373 s
   PASS  sdc          23 of 23 items passed, 2382 s
   PASS  rtl          6 of 6 items passed, 2412 s
   PASS  routing      5 of 5 items passed, 2471 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rmac_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every check passed (the lines above are a part of the log; the other
checks, design, size, structure, placement, bench, coverage, grid,
crossings, parasitics, electrical, corners, macros, exceptions and
constrained, passed too). Its report's items and figures:

- frozen: 0 changes of ports, clock tree, placement, base layers, pins,
  pin order, outline, and V7, M8, V8 and M9; goals: 0 cells added,
  removed, resized or moved; 71 nets rerouted;
- routing: 0 of 89,552 signal nets open, 0 rule violations, 0 shorts, 0
  nets above M7; drc: the deck ran 258 rules, 0 judged markers (95,193 in
  rules that stock blocks also break);
- equiv: 1,244 of 1,244 outputs, 11,915 of 11,915 registers' next states
  and 2,524 of 2,524 macro inputs proved equal to A1's synthesized netlist;
- slack: setup 0.006707 ns at SS, hold 0.005381 ns at FF (``func``);
  port skew 45.8 ps at SS and 39.9 ps at TT; clock pin slew 43.7 ps at TT;
  IR drop 1.24% (VDD) and 1.14% (VSS); power 141.8 mW;
- 786,809 um of wire and 910,073 vias, 66,993 cells in the size check,
  the bench's 57.66 GB/s and 5 cycles, 99.7% lines and 99.3% branches.

``--record`` changed two of A1's rows in ``runs/signoff.csv``, from the
previous release run's A1: setup slack 0.006718 to 0.006707 ns and wire
length 786,806 to 786,809 um, since 13 of the ECO's nets were routed again.

The project's own scripts on A1's final database, in the same run:

.. code-block:: text

   PASS utilization 45.6% (cells 12323 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS scan chains: lengths [796, 797, 797, 797, 797, 797, 797, 796, 797, 797, 797, 797, 797, 797, 797, 49], 0 scan flops off chain, 0 plain flops []
   PASS spares used by the ECO: 34 of 2128, left out below, 0 not spares []
   PASS coverage: worst point (67, 81) is 19.47 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 256.3 um2 is 2.08% of 12323 um2 of cells (2% wanted)
   PASS vt: RVT 75089, LVT 8809, SLVT 4224, other 0, SLVT 4.8% of 88122 cells (35% allowed)
   PASS scan shift: 16 chains, 12002 flops, 237 s
   PASS reset: no control output unknown after reset, 45 s
   PASS 23 non-routing layers with shapes, 19 routing layers left out
   PASS layer XOR: 0 failures
   change     gates flops  spares
   reserve       22     1  spare_128_buf spare_128_mux spare_12_buf ...
   flag          10     1  spare_188_nand2 spare_188_nor2 spare_189_nand2 ...
   PASS each change uses at most 30 spare gates

``make signoff`` ended at 20:04 with status 0, 2 h 17 min after it began.

Both revisions are signed off: ``SIGNOFF PASS rmac`` and ``SIGNOFF PASS
rmac_a1``, with every project script passing. ``lock`` is not applicable
in the clone, which lies outside the project's workspace; ``signoff run
--only lock`` in the workspace at 67d78c3, whose sign-off files are
3505052's, passed for both (2 of 2 and 1 of 1 items).
