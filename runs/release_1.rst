Release run: make signoff from a clean checkout of bcda3b5
==========================================================

``make signoff CORES=12`` ran in a fresh clone of bcda3b5 whose build
folder was empty, with ``HOME`` set to an empty folder, from 07:24. It
builds A0 from the RTL, signs it off with ``signoff run`` and the project's
own scripts, then builds revision A1 from A0's final database and signs it
off in the same way (``Makefile``, target ``signoff``). Every stage ran at
12 threads.

Revision A0
-----------

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis
     - 07:29
     - 5 min
   * - floorplan, placement
     - 07:47
     - 17 min
   * - clock tree (with the project's hooks)
     - 08:01
     - 14 min
   * - global routing (with the second hold round)
     - 08:16
     - 15 min
   * - detailed routing
     - 10:22
     - 2 h 6 min, 38.9 GB at most
   * - ECO stage, final stage and report
     - 10:42
     - 20 min
   * - ``signoff run signoff/rmac.toml``
     - 11:33
     - 51 min

Every figure that the seventh pass reported came out the same: the second
hold round again read -4.1 ps after legalization and added 4 buffers (15.0
ps), the detailed router's first iterations again left 26,708 and 3,443
markers and it ended with 0, and the ECO stage again flagged the same two
port registers of slice 3 and repaired nothing.

.. code-block:: text

   PASS  slack        36 of 36 items passed
     setup/func/SS: 0.006707 ns (at least 0), u_host_if.fill_tag[3]$_DFFE_PP_/QN to u_lookup.t_line[40]$_DFF_P_/D
     hold/func/FF: 0.005371 ns (at least 0), spare_46_flop/QN to u_slice_s1.fill_line[8]$_DFF_P_/SI
     output_hold/func/FF: 0.019026 ns (at least 0), u_merge_s3.hw_data[23]$_DFF_P_/QN to hw_data[407]
   PASS  electrical   13 of 13 items passed
     slew/func/SS: 0 pins over; worst u_slice_s3.u_fill_gate.u_icg/ENA 0.3028 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed, 916 s
   PASS  power        4 of 4 items passed, 959 s    141.9 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1888 s   VDD 1.2383 %, VSS 1.1357 %
   PASS  drc          3 of 3 items passed, 2351 s   95160 markers in rules that stock blocks break too are not judged
   PASS  routing      5 of 5 items passed, 2754 s
   PASS  rtl          6 of 6 items passed, 2784 s
   PASS  clocks       16 of 16 items passed, 3049 s
     port_skew/func/SS/core_clk: 0.045762 ns (at most 0.0555); TT 0.03993; FF 0.037769
     slew/func/TT: 43.699 ps (at most 60), u_merge_s3.merged_line[71]$_DFF_P_/CLK; 0 of 12002 pins over
   PASS  goals        3 of 3 items passed       bench_hit_gbps 57.66, bench_hit_latency_cycles 5, die_area_um2 85651
   SIGNOFF PASS rmac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: 66,850 cells in the size check, 88,122 placed cells, cell area
11,983 um2 (sign-off) and utilization 45.6%, 785,434 um of wire and 909,446
vias on M2 to M7, 0 router markers, 0 judged DRC markers.

The project's own scripts on A0's final database, in the same run:

.. code-block:: text

   PASS utilization 45.6% (cells 12323 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS scan chains: lengths [796, 797, 797, 797, 797, 797, 797, 796, 797, 797, 797, 797, 797, 797, 797, 49], 0 scan flops off chain, 0 plain flops []
   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 259.8 um2 is 2.11% of 12323 um2 of cells (2% wanted)
   PASS vt: RVT 75089, LVT 8809, SLVT 4224, other 0, SLVT 4.8% of 88122 cells (35% allowed)
   PASS scan flop SE pins on scan_en: 12002 of 12002
   PASS scan shift: 16 chains, 12002 flops, 280 s
   PASS reset: no control output unknown after reset, 44 s

This is the first sign-off of A0 from an empty build folder; the seventh
pass kept stages built at other thread counts, and this run settles that
the flow, all at 12 threads, gives the same figures.

``lock`` is not applicable in the clone, which lies outside the project's
workspace; ``signoff run signoff/rmac.toml --only lock`` in the workspace
at 3b1c5ba, whose sign-off files are bcda3b5's, passed (2 of 2 items).

Revision A1
-----------

The same ``make signoff`` went on to build A1: the patched sources were
synthesized with A0's settings (6 minutes), and ``eco/a1_stage.tcl`` read
A0's final database, rewired the spares and routed the changed nets with
every other net held (11:48 to 12:00, 12 threads):

.. code-block:: text

   a1_rewire: reserve uses 22 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-0981] A1: 71 nets changed by the rewire.
   [INFO FLW-1022] Held nets: 89369 nets held as special nets (716364 wire shapes, 908601 vias), 71 nets to route.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2048 um.
   Total number of vias = 1440.
   [INFO DRT-0267] cpu time = 01:10:16, elapsed time = 00:07:40, memory = 7073.03 (MB), peak = 8981.10 (MB)
   [INFO FLW-1036] ECO route: wires of 71 nets replayed.
   [INFO FLW-0983] A1: 34 spare cells used, listed in .../5_4_eco_spares.txt.

The router's markers went as in the trial at 4 threads (run record
Revision A1, routed with every other net held). The final stage and GDS
followed (12:00 to 12:14), then ``signoff run signoff/rmac_a1.toml``
(12:14 to 13:11):

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 5 items passed, 2207 s
     fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (41.36, 78.36) in rmac, (240.51, 44.45) in rmac, (47.62, 86.81) in rmac and 2 more; stock blocks have none
     fail rule/M3.S.6: 11 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (41.21, 78.47) in rmac, (41.36, 78.36) in rmac, (43.05, 78.89) in rmac and 8 more; stock blocks have none
     note: the deck ran on 174 of the die's 870 windows; --seed draws others
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   FAIL  routing      4 of 6 items passed, 3334 s
     fail rules/Corner_Spacing/M2: 5 in .../signoff/rmac_a1/routing/violations.txt: _005574_ and net22752 at 42.005 80.667 um, _006140_ and net27706 at 41.358 78.363 um, _017696_ and _053976_ at 240.510 44.451 um and 2 more
     fail rules/Corner_Spacing/M3: 11 in .../signoff/rmac_a1/routing/violations.txt: _005572_ and _045073_ at 43.047 78.893 um, _005572_ and net16614 at 43.515 79.291 um, _005574_ and _048374_ at 42.147 80.399 um and 8 more
   PASS  goals        7 of 7 items passed
   figures: ... setup_slack_ns=0.006718 hold_slack_ns=0.005381 timed_endpoints=54974 ...
   SIGNOFF FAIL rmac_a1 (not signed off): 26 passed; failed: routing, drc; not applicable: lock, antenna, rebuilt, levels, faults, record

A1 is **not signed off**. Its routing check, which applies the kit's
router rules over the whole die, finds 16 corner spacing pairs (5 on M2,
11 on M3), and the deck finds the same 16 in its sampled windows as
M2.S.6 and M3.S.6 markers. A0's sign-off found none in these rules. Every
other check passes: frozen (no cell added, removed, resized or moved;
ports, clock tree, pins, pin order, outline, base layers and the M8/M9
power layers unchanged), equiv and rtl, slack (setup +6.7 ps, hold +5.4
ps), clocks, electrical, lvs, ir, power and the bench with A1's directed
tests. ``runs/signoff.csv`` holds this run's ``--record`` for both
revisions, and ``signoff/pending`` lists the four failing items.

The project's own scripts on A1's final database, in the same run (they
all passed; the run ended at 13:21 after 5 h 56 min, with make's status 2
for A1's sign-off):

.. code-block:: text

   PASS utilization 45.6% (cells 12323 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS spares used by the ECO: 34 of 2128, left out below, 0 not spares []
   PASS coverage: worst point (67, 81) is 19.47 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 256.3 um2 is 2.08% of 12323 um2 of cells (2% wanted)
   PASS scan shift: 16 chains, 12002 flops, 272 s
   PASS reset: no control output unknown after reset, 56 s
   PASS 23 non-routing layers with shapes, 19 routing layers left out
   PASS layer XOR: 0 failures
   change     gates flops  spares
   reserve       22     1  spare_128_buf spare_128_mux spare_12_buf ...
   flag          10     1  spare_188_nand2 spare_188_nor2 spare_189_nand2 ...
   PASS each change uses at most 30 spare gates

Cause of the DRC misses
-----------------------

Each marker lies at a wire of the ECO. The first, at (41.36, 78.36) um,
lies between the M2 end of ECO net ``_006140_`` (a wire from x 41.076 to
41.346 um at y 78.372 to 78.390 um, with a via at its end) and the M2 end
of the untouched net ``net27706`` (x 41.364 to 41.490 um, y 78.336 to
78.354 um): corner to corner 18 nm apart in each direction. The others
lie at ECO nets ``_017696_``, ``a1_reserve_next_B2_2``, ``_005572_``,
``spare_155_tie_low``, ``a1_reserve_permit_n`` and ``_006142_`` next to
held nets (shapes listed from A1's final database with a probe of the
project's wire-shape procedure). So the scratch design's router, which
saw every held net as a special net's fixed shapes and ended with 0
markers of its own, placed the new wires' ends diagonally closer to held
wires than the kit's corner spacing rule allows, while in A0's own
routing, with every net regular, no such pair is found. Each pair joins
an ECO wire and a held one, never two ECO wires, so the router applied
the rule among its own wires but not against a special net's shapes;
that is the explanation that fits, and it has not been read in the
router's code.

Not yet tried: routing the held neighbours of the new wires as regular
nets again (for instance only those within a few tracks of a new wire),
so that the router treats those pairs as it does in a full route; or
checking the scratch design's result with the deck, window by window,
before the replay. Every change to the held method is judged on this
DRC, on all windows that hold an ECO wire, not only the sampled ones.
