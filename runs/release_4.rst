Release run of main: one make signoff from a clean checkout of 4ee09e5
======================================================================

A fresh clone of 4ee09e5, with an empty build folder and ``HOME`` set to an
empty folder, ran ``make signoff CORES=12`` once, from 04:13 to 07:41 (3 h
27 min 50 s, 40,262,472 kB at most), with nothing else on the machine but
CI (``.ci/run`` at 3 threads, from 04:14 to 04:28, during synthesis and
placement). It ended with status 0: A0 from the RTL to GDS with its ECO
stage, A0's sign-off and the project's scripts on it, A1 built by its ECO
on A0's final database beside A0's sign-off, A1's sign-off, and the
project's scripts on A1 with the layer XOR and the spares of each change.
Every stage ran at 12 threads. The commits after 4ee09e5 up to the one that
adds this record change the README, the integration notes and the design
review only.

.. figure:: full_pass_10.png

   A0's final database (``scripts/layout_png.py``): macros in blue,
   standard cells by density, spare cells in green. Drawn from this run's
   database, the picture equals the tenth full pass's byte for byte.

Revision A0
-----------

.. list-table:: Stage times (the flow's elapsed times)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 4 min 6 s
   * - floorplan
     - 1 min 31 s
   * - placement
     - 8 min 54 s
   * - clock tree (with the project's hooks)
     - 43 min 21 s
   * - global routing (fanout split, second hold round)
     - 14 min 2 s
   * - detailed routing
     - 1 h 4 min 55 s, 40.3 GB at most
   * - fill and final report (the ECO stage's and the GDS merge's times are
       not in the flow's table)
     - 9 min 10 s
   * - ``signoff run signoff/rmac.toml``
     - 1,506 s

Global routing split the same 7 nets of more than 100 loads by 16 driver
copies as the tenth full pass, ended with no overflow and 939,842 um of
wire, and its second hold round added 3 cells (worst hold 15.0 ps, setup
+0.1 ps against the repair margins). Detailed routing began with 25,344
markers and ended with 0 (25,344, 3,462, 2,397, 59, 6, 5, 2, 1, 1, 0 after
each iteration), 788,173 um of wire and 907,505 vias. The ECO stage judged
the routed database and kept it:

.. code-block:: text

   [INFO FLW-0960] ECO func slow: setup 6.5 ps, hold 42.8 ps
   [INFO FLW-0960] ECO func fast: setup 302.8 ps, hold 4.2 ps
   [INFO FLW-0961] ECO func: 0 slew and 0 capacitance violations
   [INFO FLW-0960] ECO shift slow: setup 477.8 ps, hold 48.7 ps
   [INFO FLW-0960] ECO shift fast: setup 697.1 ps, hold 8.7 ps
   [INFO FLW-0961] ECO shift: 0 slew and 0 capacitance violations
   [INFO FLW-0963] ECO: nothing to repair, the routed database is kept.
   [INFO FLW-1004] ECO clock: no sink to move, the database is kept.

A0's final database has the SHA-1
``4aa702dc66024a1557f2c6da4bcd777773d81cbb``, the tenth full pass's: the
clean rebuild from the RTL reproduced the database that the tenth pass
built from the ninth pass's clock tree.

.. code-block:: text

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  crossings    8 of 8 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  grid         7 of 7 items passed, 145 s
   PASS  macros       11 of 11 items passed, 236 s
   PASS  parasitics   3 of 3 items passed, 342 s
   PASS  electrical   13 of 13 items passed, 342 s
   PASS  slack        36 of 36 items passed, 345 s
   PASS  corners      11 of 11 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 357 s
   PASS  power        4 of 4 items passed, 549 s
   PASS  gatesim      24 of 24 items passed, 553 s
   PASS  ir           2 of 2 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 1220 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  rtl          6 of 6 items passed, 1422 s
   PASS  routing      5 of 5 items passed, 1501 s
   PASS  exceptions   3 of 3 items passed, 1501 s
   PASS  clocks       16 of 16 items passed, 1502 s
   PASS  constrained  19 of 19 items passed, 1502 s
   PASS  sdc          23 of 23 items passed, 1506 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75825 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11955 wire_length_um=7.8817e+05 power_mw=142.11 period_ns=1.11 setup_slack_ns=0.006527 hold_slack_ns=0.004243 timed_endpoints=55032 exceptions=8 excepted_endpoints=1864 max_delays_ns=1.111
   SIGNOFF PASS rmac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures on A0: setup +6.5 ps (``func``, SS), hold +4.2 ps (FF);
worst signal slew 292.8 ps at SS and 259.3 ps at FF (320 allowed); clock
pin slew 52.1 ps at TT (60 allowed, at ``spare_38_flop``); ``core_clk``
port registers within 44.8, 35.7 and 35.6 ps of the mean at SS, TT and FF
(55.5 allowed); IR drop 1.20% on VDD and 1.15% on VSS; power 142.11 mW at
TT on the workload. The drc check passed with 0 judged markers on the 174
of 870 windows that its deck ran; 95,993 markers in 16 rules that stock
blocks also break are not judged. ``lock`` is not applicable in the clone,
which lies outside the project's workspace, and ``record`` wrote the
figures without comparing them.

The project's own scripts on A0's final database, in the same run:

.. code-block:: text

   PASS utilization 45.5% (cells 12295 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS macros 16 data and 4 tag, 0 unplaced or outside the core []
   PASS keep-outs: row clearance x 2.00 um, y 2.13 um (halo 2.0 x 2.0), 0 cells inside a keep-out []
   PASS pin sides: west 112, north 1306, south 1215, 0 misplaced []
   PASS macro orientation: 10 channels, 6 abutted backs []
   PASS scan chains: lengths [798, 799, 798, 799, 799, 798, 799, 798, 799, 799, 798, 799, 798, 799, 799, 51], 0 scan flops off chain, 0 plain flops []
   PASS routing layers M2 to M7 in flow/config.mk (M1 to M7 allowed)
   PASS spare gates and flops: 2037 in 291 clusters
   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare gates and flops 271.5 um2 are 2.21% of 12295 um2 of cells (2% wanted)
   PASS spare connections: 0 inputs not tied, clocked or stitched []
   PASS vt: RVT 73312, LVT 9141, SLVT 5558, other 0, SLVT 6.3% of 88011 cells (35% allowed)
   PASS flops without scan input: 0
   PASS scan flop SE pins on scan_en: 12030 of 12030
   PASS clock gate SE pins on scan_en: 55 of 55
   PASS scan flops on two chains: 0
   PASS scan flops on no chain: 0
   PASS scan shift: 16 chains, 12030 flops, 167 s
   PASS reset: no control output unknown after reset, 23 s

Revision A1
-----------

The same ``make signoff`` built A1 beside A0's sign-off (its output in
``build/a1.log``, which began with ``A1 ECO stage: inputs changed or never
built``): the patched sources synthesized with A0's settings (06:45 to
06:49), then ``eco/a1_stage.tcl`` on A0's final database (06:49 to 07:07,
two rounds of held-net routing), then the final stage and GDS (to 07:14):

.. code-block:: text

   a1_rewire: reserve uses 24 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-1045] ECO route: held nets, round 1: 6 markers at new shapes of 4 nets, 5 other nets at them.
   [INFO FLW-1045] ECO route: held nets, round 2: 0 markers at new shapes of 0 nets, 0 other nets at them.
   [INFO FLW-1047] ECO route: 76 nets with new wires, 1 of them among the 5 held nets routed again.
   [INFO FLW-0983] A1: 36 spare cells used, listed in .../build/a1/results/asap7/rmac/base/5_4_eco_spares.txt.

A1's final database has the SHA-1
``436163544f63e0d8ddad76770e63e1e1f64e34ca``, the tenth full pass's.
``signoff run signoff/rmac_a1.toml`` ran from about 07:15 to 07:35
(1,218 s):

.. code-block:: text

   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  macros       11 of 11 items passed, 181 s
   PASS  crossings    8 of 8 items passed, 187 s
   PASS  frozen       11 of 11 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 280 s
   PASS  electrical   13 of 13 items passed, 280 s
   PASS  slack        36 of 36 items passed, 285 s
   PASS  corners      11 of 11 items passed, 285 s
   PASS  lvs          7 of 7 items passed, 467 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  equiv        6 of 6 items passed, 581 s
   PASS  power        4 of 4 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  exceptions   3 of 3 items passed, 1145 s
   PASS  clocks       16 of 16 items passed, 1145 s
   PASS  constrained  19 of 19 items passed, 1145 s
   PASS  sdc          23 of 23 items passed, 1148 s
   PASS  rtl          6 of 6 items passed, 1184 s
   PASS  routing      5 of 5 items passed, 1218 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75421 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11955 wire_length_um=7.8975e+05 power_mw=142.09 period_ns=1.11 setup_slack_ns=0.006523 hold_slack_ns=0.004253 timed_endpoints=55036 exceptions=8 excepted_endpoints=1864 max_delays_ns=1.111
   SIGNOFF PASS rmac_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off's figures on A1: setup +6.5 ps, hold +4.3 ps; worst signal slew
292.8 ps at SS; clock pin slew 52.3 ps at TT; port skew 44.8, 35.7 and
35.6 ps at SS, TT and FF; IR drop 1.20% and 1.15%; power 142.09 mW; drc
passed with 95,999 markers not judged, in the same 16 rules. The mutant
check passed with 29 of 30 mutants of its first draw caught and 19 of 20
of its control draw (85% and 70% wanted). The survivor of the first draw,
mutant 16, makes entry 22's context compare in A1's fill tracker read
entry 18's context; no test of A1's bench catches it, and the design
review lists it among the known gaps. The control draw's survivor, 103,
is the one that A0's check also leaves (the epoch table's reset).

The project's own scripts on A1's final database, in the same run (the
layer XOR's line for each of the 23 layers is left out here; each reads 0
polygons and 0 labels differ):

.. code-block:: text

   PASS utilization 45.5% (cells 12295 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS macros 16 data and 4 tag, 0 unplaced or outside the core []
   PASS keep-outs: row clearance x 2.00 um, y 2.13 um (halo 2.0 x 2.0), 0 cells inside a keep-out []
   PASS pin sides: west 112, north 1306, south 1215, 0 misplaced []
   PASS macro orientation: 10 channels, 6 abutted backs []
   PASS scan chains: lengths [798, 799, 798, 799, 799, 798, 799, 798, 799, 799, 798, 799, 798, 799, 799, 51], 0 scan flops off chain, 0 plain flops []
   PASS routing layers M2 to M7 in flow/config.mk (M1 to M7 allowed)
   PASS spares used by the ECO: 36 of 2037, left out below, 0 not spares []
   PASS spare gates and flops: 2001 in 291 clusters
   PASS coverage: worst point (67, 81) is 19.47 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare gates and flops 267.8 um2 are 2.18% of 12295 um2 of cells (2% wanted)
   PASS spare connections: 0 inputs not tied, clocked or stitched []
   PASS vt: RVT 73312, LVT 9141, SLVT 5558, other 0, SLVT 6.3% of 88011 cells (35% allowed)
   PASS flops without scan input: 0
   PASS scan flop SE pins on scan_en: 12030 of 12030
   PASS clock gate SE pins on scan_en: 55 of 55
   PASS scan flops on two chains: 0
   PASS scan flops on no chain: 0
   PASS scan shift: 16 chains, 12030 flops, 149 s
   PASS reset: no control output unknown after reset, 23 s
   PASS routing layers from /opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 (19/0 19/2 19/251 20/0 20/2 20/251 21/0 25/0 30/0 30/2 30/251 35/0 40/0 40/2 40/251 45/0 50/0 50/2 50/251 55/0 60/0 60/2 60/251 65/0 70/0 70/2 70/251)
   PASS build/rmac/results/asap7/rmac/base/6_final.gds: top cells ['rmac']
   PASS build/a1/results/asap7/rmac/base/6_final.gds: top cells ['rmac']
   PASS units 0.00025 and 0.00025 um, top cells rmac and rmac
   PASS 23 non-routing layers with shapes, 19 routing layers left out
   PASS layer XOR: 0 failures
   change     gates flops  spares
   reserve       24     1  spare_103_inv spare_103_mux spare_127_buf spare_127_mux spare_13_buf spare_14_buf spare_155_flop spare_155_inv spare_155_mux spare_36_nand2 spare_36_nor2 spare_37_nand2 spar
   flag          10     1  spare_15_buf spare_188_mux spare_188_nand2 spare_188_nor2 spare_189_aoi22 spare_189_flop spare_189_mux spare_189_nand2 spare_189_nor2 spare_228_buf spare_237_buf
   PASS each change uses at most 30 spare gates

Lock and record
---------------

``signoff run --only lock`` in the project's workspace at 0632b3c, whose
sign-off files are 4ee09e5's, passed for both revisions (2 of 2 and 1 of 1
items). ``--record`` wrote both revisions' figures to
``runs/signoff.csv``; the clone's file then equalled the committed one
byte for byte, so the record has no change to carry.

Hand-off views
--------------

After the run, ``make -j2 views CORES=4`` in the same clone (07:53 to
08:00, 6 min 15 s, 2.4 GB at most) wrote every view of both revisions from
this run's final databases and read each back: the GDS outline equals the
LEF's (578.880 x 147.960 um), each Liberty corner has all 2,633 signal pins
of the LEF, and OpenSTA read the netlist, SPEF and each mode's SDC (worst
setup slack 6.53 ps in ``func`` and 477.81 ps in ``shift`` for A0, 6.52
and 468.84 ps for A1, from the views' own SDC). Its make first merged A0's
GDS again, since the views' rules follow the dates of A0's kept stages.

Result
------

Both revisions are signed off, ``SIGNOFF PASS rmac`` and ``SIGNOFF PASS
rmac_a1``, from one ``make signoff`` from a clean checkout of 4ee09e5,
with every script of the project's own passing on both, the layer XOR of
A1 against A0 empty, and spare gates and flops at 2.21% of cell area in A0
and 2.18% in A1 after its ECO (2% wanted), every point of the core within
19.47 um of a spare (20 um allowed).
