Release run: one make signoff from a clean checkout of 3505052
================================================================

A fresh clone of 3505052, with an empty build folder and ``HOME`` set to an
empty folder, ran ``make signoff CORES=12`` once, from 20:51 to 02:16 (5 h
25 min, 39.4 GB at most), with nothing else on the machine but the
hand-off views of the run record views_6 from 01:23 on. It ended with
status 0: A0 from the RTL to GDS, A0's sign-off and the project's scripts
on it, A1 built from A0's final database beside A0's sign-off, A1's
sign-off, and the project's scripts on A1 with the layer XOR. This is the
single call from a clean checkout that the previous release run (run record
"Release run: make signoff at 3505052, A0 stages from a clean build at
1a4686c") split into two make calls. Every stage ran at 12 threads.

Revision A0
-----------

.. list-table:: Stage times (the flow's elapsed times)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 5 min 45 s
   * - floorplan, placement
     - 16 min 28 s
   * - clock tree (with the project's hooks)
     - 15 min 17 s
   * - global routing (with the second hold round)
     - 16 min 5 s
   * - detailed routing
     - 1 h 58 min 43 s, 38.5 GB at most
   * - final report (the ECO stage's time is not in the flow's table)
     - 9 min 49 s
   * - ``signoff run signoff/rmac.toml``
     - about 00:01 to 00:54, 3,151 s

With the machine to itself, detailed routing took 26 minutes less than in
the previous release run. Every database is the same: the flow's database
digests equal the previous release runs' from synthesis to the final
database (``1_synth 0590cf07db54ca92ae7e``, ``4_1_cts
48808e4b731b0ee138be``, ``5_1_grt bcc845f19c8b708e6d72``, ``5_2_route
1532c47777f6846e8106``, ``6_1_fill 4f05cc880a49facb33ac``), and A0's final
database has the same SHA-1 as both earlier release runs'
(``4f05cc880a49facb33ac775dadaf42006ac22ec6``). The detailed router's
iterations again began with 26,708 and 3,443 markers and ended with 0.

.. code-block:: text

   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  crossings    7 of 7 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  electrical   13 of 13 items passed, 389 s
   PASS  macros       11 of 11 items passed, 397 s
   PASS  slack        36 of 36 items passed, 397 s
   PASS  corners      11 of 11 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 405 s
   PASS  lvs          7 of 7 items passed, 842 s
   PASS  power        4 of 4 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 2356 s
   PASS  ir           2 of 2 items passed, 2594 s
   PASS  rtl          6 of 6 items passed, 2676 s
   PASS  exceptions   3 of 3 items passed, 2840 s
   PASS  constrained  19 of 19 items passed, 2840 s
   PASS  clocks       16 of 16 items passed, 2840 s
   PASS  sdc          23 of 23 items passed, 2843 s
   PASS  routing      5 of 5 items passed, 3151 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75426 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11983 wire_length_um=7.8543e+05 power_mw=141.87 period_ns=1.11 setup_slack_ns=0.006707 hold_slack_ns=0.005371 timed_endpoints=54970 exceptions=8 excepted_endpoints=1860 max_delays_ns=1.111
   SIGNOFF PASS rmac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals the previous release run's: setup slack 0.006707 ns
(``func``, SS), hold 0.005371 ns (FF), 785,434 um of wire, power 141.87
mW, hit bandwidth 57.66 GB/s, hit latency 5 cycles.

The project's own scripts on A0's final database, in the same run:

.. code-block:: text

   PASS utilization 45.6% (cells 12323 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS macros 16 data and 4 tag, 0 unplaced or outside the core []
   PASS keep-outs: row clearance x 2.00 um, y 2.13 um (halo 2.0 x 2.0), 0 cells inside a keep-out []
   PASS pin sides: west 112, north 1306, south 1215, 0 misplaced []
   PASS scan chains: lengths [796, 797, 797, 797, 797, 797, 797, 796, 797, 797, 797, 797, 797, 797, 797, 49], 0 scan flops off chain, 0 plain flops []
   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 259.8 um2 is 2.11% of 12323 um2 of cells (2% wanted)
   PASS vt: RVT 75089, LVT 8809, SLVT 4224, other 0, SLVT 4.8% of 88122 cells (35% allowed)
   PASS scan flop SE pins on scan_en: 12002 of 12002
   PASS scan shift: 16 chains, 12002 flops, 236 s
   PASS reset: no control output unknown after reset, 41 s

Revision A1
-----------

The same ``make signoff`` built A1 beside A0's sign-off (its output in
``build/a1.log``, which began with ``A1 ECO stage: inputs changed or never
built``): the patched sources synthesized with A0's settings (00:01 to
00:06), then ``eco/a1_stage.tcl`` on A0's final database (00:07 to 01:13,
four rounds), then the final stage and GDS (to 01:23):

.. code-block:: text

   a1_rewire: reserve uses 22 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-1045] ECO route: held nets, round 1: 20 markers at new shapes of 13 nets, 13 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 2: 2 markers at new shapes of 2 nets, 2 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 3: 1 markers at new shapes of 1 nets, 1 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 4: 0 markers at new shapes of 0 nets, 0 other nets at them.
   [INFO FLW-1047] ECO route: 71 nets with new wires, 0 of them among the 16 held nets routed again.
   [INFO FLW-0983] A1: 34 spare cells used, listed in .../5_4_eco_spares.txt.

A1's routed and final databases have the SHA-1 of the previous release
run's and of the trial's (``628fb2e0b72bb98f97b8abc69ed6ca486f453001``).
The merged GDS files of both revisions differ from the previous run's in
their bytes only, since a GDS header carries the date it was written; the
layer XOR below compares their shapes. ``signoff run
signoff/rmac_a1.toml`` ran from 01:23 to 02:06:

.. code-block:: text

   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  bench        16 of 16 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  grid         7 of 7 items passed, 353 s
   PASS  crossings    7 of 7 items passed, 405 s
   PASS  frozen       11 of 11 items passed, 468 s
   PASS  parasitics   3 of 3 items passed, 668 s
   PASS  macros       11 of 11 items passed, 668 s
   PASS  electrical   13 of 13 items passed, 669 s
   PASS  slack        36 of 36 items passed, 694 s
   PASS  gatesim      24 of 24 items passed, 697 s
   PASS  corners      11 of 11 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 839 s
   PASS  equiv        6 of 6 items passed, 930 s
   PASS  power        4 of 4 items passed, 980 s
   PASS  lvs          7 of 7 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 2002 s
   PASS  rtl          6 of 6 items passed, 2362 s
   PASS  exceptions   3 of 3 items passed, 2368 s
   PASS  clocks       16 of 16 items passed, 2369 s
   PASS  constrained  19 of 19 items passed, 2369 s
   PASS  sdc          23 of 23 items passed, 2374 s
   PASS  routing      5 of 5 items passed, 2579 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75537 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11983 wire_length_um=7.8681e+05 power_mw=141.85 period_ns=1.11 setup_slack_ns=0.006707 hold_slack_ns=0.005381 timed_endpoints=54974 exceptions=8 excepted_endpoints=1860 max_delays_ns=1.111
   SIGNOFF PASS rmac_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own scripts on A1's final database, in the same run:

.. code-block:: text

   PASS utilization 45.6% (cells 12323 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS scan chains: lengths [796, 797, 797, 797, 797, 797, 797, 796, 797, 797, 797, 797, 797, 797, 797, 49], 0 scan flops off chain, 0 plain flops []
   PASS routing layers M2 to M7 in flow/config.mk (M1 to M7 allowed)
   PASS spares used by the ECO: 34 of 2128, left out below, 0 not spares []
   PASS spare cells: 2094 in 266 clusters
   PASS coverage: worst point (67, 81) is 19.47 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 256.3 um2 is 2.08% of 12323 um2 of cells (2% wanted)
   PASS vt: RVT 75089, LVT 8809, SLVT 4224, other 0, SLVT 4.8% of 88122 cells (35% allowed)
   PASS scan shift: 16 chains, 12002 flops, 254 s
   PASS reset: no control output unknown after reset, 40 s
   PASS units 0.00025 and 0.00025 um, top cells rmac and rmac
   PASS 23 non-routing layers with shapes, 19 routing layers left out
   PASS layer XOR: 0 failures
   change     gates flops  spares
   reserve       22     1  spare_128_buf spare_128_mux spare_12_buf spare_13_buf spare_154_flop ...
   flag          10     1  spare_188_nand2 spare_188_nor2 spare_189_nand2 spare_3_nor2 spare_5_mux ...
   PASS each change uses at most 30 spare gates

``make signoff`` ended at 02:16 with status 0 (``/usr/bin/time``: 5:25:04
elapsed, 39,394,452 kB at most).

``--record`` wrote both revisions' figures to ``runs/signoff.csv``; the
clone's file then equalled the one committed after the previous release
run byte for byte, so the record has no change to carry.

Both revisions are signed off, ``SIGNOFF PASS rmac`` and ``SIGNOFF PASS
rmac_a1``, from one ``make signoff`` from a clean checkout of 3505052, with
every script of the project's own passing on both. ``lock`` is not
applicable in the clone, which lies outside the project's workspace;
``signoff run --only lock`` in the workspace at 470105b, whose sign-off
files are 3505052's, passed for both (2 of 2 and 1 of 1 items).

The layout picture ``release_2.png``, drawn by ``scripts/layout_png.py``
from this run's A0 final database, is byte for byte the one drawn from the
previous release run's.
