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

Built beside A0's sign-off (``build/a1.log``) and judged after it; this
part of the record follows once that run has ended.
