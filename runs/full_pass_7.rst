Seventh full pass
=================

The clone of the sixth pass's tree step trial (4106dc3: the clock sink
moves at the tree step, with far group nets left out) was brought to
09d3cd8, a clean checkout, and ``make signoff CORES=12`` ran in it. Its
build folder kept synthesis, floorplan, placement and the tree step, whose
inputs had not changed since that trial (``scripts/stages.py``: "inputs
unchanged, kept"); global routing and everything after it ran again, since
``flow/grt.tcl`` changed. The placement is the sixth pass's (the same
inputs; the detailed placement's database hash ``1ca2a2e646``).

Global routing: a second hold round
-----------------------------------

In the trial at 4106dc3, the flow's repair after global routing ended with
every hold endpoint at 15.0 ps or more:

.. code-block:: text

   [INFO RSZ-0046] Found 253 endpoints with hold violations.
       final |       0 |     269 |            0 |    +0.1% |  15.006 |   0.000 | u_data_w2_s3.u_macro/wd_in[22]
   [INFO RSZ-0032] Inserted 269 hold buffers.

but the flow then legalizes the new buffers and routes their nets again
(max displacement 19.4 um, 161 um in all), and a probe of the written
database with the fast corner alone (``CORNERS=fast``, global-route
parasitics, the ``func`` SDC) read:

.. code-block:: text

   PROBE func FF-only: setup 200.5 hold -4.1
   u_data_w0_s0.u_macro/wd_in[5] (fakeram_256x128)  472.2  468.1   -4.1 (VIOLATED)
   u_data_w2_s3.u_macro/wd_in[0] (fakeram_256x128)  492.0  490.3   -1.7 (VIOLATED)
   u_data_w3_s3.u_macro/wd_in[0] (fakeram_256x128)  493.4  492.6   -0.8 (VIOLATED)

The same probe in the flow's own mode (``scan_en`` free) read the same
-4.1 ps, so the loss is the legalization's, not a difference of modes. The
path into ``wd_in[5]`` already ran through two hold buffers (an HB4 and a
BUFx2 whose output wire rose to 36.5 ps of slew at the macro's west-edge
pin), where the write inputs of all 16 data macros crowd their buffers. The
sixth pass lost 12.5 ps in the same way (+2.5 ps left at global routing,
+0.7 ps at sign-off).

``flow/grt_post.tcl`` (09d3cd8), the flow's hook after global routing,
repairs hold once more on the legalized database with the same margins and
port hold margin, locks every cell placed before it and legalizes only what
it adds:

.. code-block:: text

   [INFO FLW-1010] Second hold round: worst hold -4.1 ps after legalization (margin 15 ps)
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-1011] Second hold round: 4 cells added, worst hold 15.0 ps, worst setup -0.1 ps

The fast corner alone, on the database that global routing wrote:

.. code-block:: text

   PROBE func FF-only: setup 200.5 hold 15.0
   PROBE shift FF-only: setup 648.1 hold 15.0

Detailed routing took 1 h 59 min at 12 threads (pin access included) and
40.2 GB, and ended with 0 markers (26,708 after the first iteration, then
3,443, 2,680, 66, 5, 5 and 0).

After routing
-------------

The ECO stage's judgement (``flow/eco.tcl``, both corners loaded, its own
extraction):

.. code-block:: text

   [INFO FLW-0960] ECO func slow: setup 6.7 ps, hold 29.8 ps
   [INFO FLW-0960] ECO func fast: setup 299.2 ps, hold 0.6 ps
   [INFO FLW-0961] ECO func: 0 slew and 0 capacitance violations
   [INFO FLW-0960] ECO shift slow: setup 484.4 ps, hold 29.8 ps
   [INFO FLW-0960] ECO shift fast: setup 708.5 ps, hold 3.5 ps
   [INFO FLW-0965] ECO: clock sink u_slice_s3.read_pointer\[2\]$_DFF_P_ on clknet_leaf_209_core_clk_regs, 9.2 um from its leaf buffer, -50 ps from the mean, port register, with no leaf to take it
   [INFO FLW-0962] ECO: 2 misses, 2 of them clock sinks
   [WARNING FLW-0966] ECO: 2 misses left to sign-off, the repair is held off.
   [INFO FLW-1004] ECO clock: no sink to move, the database is kept.

The two "misses" are port registers of slice 3 48 to 50 ps before the
register mean, which the stage flags from 45 ps on (55.5 ps allowed); no
timing, slew or capacitance miss. No clock pin is at 50 ps or more and over
40 um from its leaf buffer, so the clock sink moves of the routed database
found nothing to do. Two probes with one corner loaded, as sign-off times,
on the stage's database and extraction:

.. code-block:: text

   PROBE FF func hold 5.4 setup 292.2
   u_slice_s1.fill_line[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  316.3  321.7    5.4 (MET)
   u_data_w1_s1.u_macro/ce_in (fakeram_256x128)  363.6  371.3    7.7 (MET)
   PROBE TT clock pins 12057, over 60 ps: 0
   PROBE TT 43.6 ps u_merge_s3.merged_line[71]$_DFF_P_/CLK
   PROBE TT 42.7 ps u_merge_s0.u_merge_gate.u_icg/CLK

The sixth pass's five pins over 60 ps (66.1 ps at worst) are gone: the
worst clock pin at TT is now 43.6 ps. The data macros' write inputs, -4.1 ps
at global routing before the second hold round, are no longer among the
worst hold endpoints.

First sign-off, with the sixth pass's pending rows
--------------------------------------------------

``make signoff CORES=12`` at 09d3cd8 went on to ``signoff run
signoff/rmac.toml --record``. Every check passed, and ``clocks`` failed only
because ``signoff/pending`` still listed the sixth pass's TT clock slew,
which now passes:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 2412 s
           fail pending/slew/func/TT: nothing fails under the pending row rmac:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row rmac:clocks:slew/shift/TT: remove the row
   SIGNOFF FAIL rmac (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with, among its items, ``slew/func/TT: 43.699 ps (at most 60)``, setup
+6.7 ps at SS and hold +5.4 ps at FF. The project's own scripts passed after
it. The run was stopped in revision A1's routing round, the two rows were
removed from ``signoff/pending``, and ``make signoff`` ran again from a
clean checkout of that commit (below). Its ``runs/signoff.csv`` was not
taken.

Sign-off from a clean checkout: SIGNOFF PASS
--------------------------------------------

The same checkout was brought to 34a5a4c (a clean tree) and ``make signoff
CORES=12`` ran again. ``scripts/stages.py`` kept every stage, since no
stage input had changed; sign-off and the project's own scripts ran on the
same final database:

.. code-block:: text

   PASS  slack        36 of 36 items passed
     setup/func/SS: 0.006707 ns (at least 0), u_host_if.fill_tag[3]$_DFFE_PP_/QN to u_lookup.t_line[40]$_DFF_P_/D
     hold/func/FF: 0.005371 ns (at least 0), spare_46_flop/QN to u_slice_s1.fill_line[8]$_DFF_P_/SI
     output_hold/func/FF: 0.019026 ns (at least 0), u_merge_s3.hw_data[23]$_DFF_P_/QN to hw_data[407]
   PASS  electrical   13 of 13 items passed
     slew/func/SS: 0 pins over; worst u_slice_s3.u_fill_gate.u_icg/ENA 0.3028 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed, 862 s
   PASS  power        4 of 4 items passed, 881 s    141.9 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1637 s   VDD 1.2383 %, VSS 1.1357 %
   PASS  drc          3 of 3 items passed, 1890 s   the deck ran on 174 of the die's 870 windows; 95160 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed, 2620 s
     port_skew/func/SS/core_clk: 0.045762 ns (at most 0.0555); TT 0.03993; FF 0.037769
     slew/func/TT: 43.699 ps (at most 60), u_merge_s3.merged_line[71]$_DFF_P_/CLK; 0 of 12002 pins over
   PASS  goals        3 of 3 items passed       bench_hit_gbps 57.66, bench_hit_latency_cycles 5, die_area_um2 85651
   SIGNOFF PASS rmac: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Thread counts: synthesis, floorplan and placement ran at 12 threads in the
sixth pass, the tree step at 8 (the trial's ``make cts CORES=8``), and
global routing, detailed routing and the final stage at 12. The flow has
not been rebuilt from an empty build folder at this commit, so whether the
tree step gives the same database at 12 threads is not known.

``lock`` is not applicable in this checkout, which lies outside the
project's workspace; ``signoff run signoff/rmac.toml --only lock`` in the
workspace at the same commit passed (2 of 2 items). ``runs/signoff.csv`` is
this run's ``--record``.

The project's own scripts, in the same ``make signoff``:

.. code-block:: text

   PASS utilization 45.6% (cells 12323 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS scan chains: lengths [796, 797, 797, 797, 797, 797, 797, 796, 797, 797, 797, 797, 797, 797, 797, 49], 0 scan flops off chain, 0 plain flops []
   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 259.8 um2 is 2.11% of 12323 um2 of cells (2% wanted)
   PASS vt: RVT 75089, LVT 8809, SLVT 4224, other 0, SLVT 4.8% of 88122 cells (35% allowed)
   PASS scan flop SE pins on scan_en: 12002 of 12002

.. code-block:: text

   PASS scan shift: 16 chains, 12002 flops, 261 s
   PASS reset: no control output unknown after reset, 48 s


.. list-table::
   :header-rows: 1

   * - class
     - sixth pass (without the moves)
     - seventh pass
   * - clock pin slew at TT
     - 66.1 ps, 5 pins over 60
     - 43.7 ps, none over
   * - setup at SS / hold at FF
     - +7.8 / +0.7 ps
     - +6.7 / +5.4 ps
   * - port register skew at SS, TT, FF
     - 45.5, 39.5, 37.4 ps
     - 45.8, 39.9, 37.8 ps
   * - DRC, LVS, IR, power
     - pass, pass, 1.24 / 1.13%, 141.9 mW
     - pass, pass, 1.24 / 1.14%, 141.9 mW

The layout picture of this final database is ``full_pass_7.png``
(``scripts/layout_png.py``).

A0's hand-off views were made from this final database beside the sign-off
run (run record Hand-off views of revision A0, from the seventh pass).

The sixth pass's routing round, read again
------------------------------------------

The sixth pass's record and ``flow/eco_clock.tcl`` say that the ECO routing
round "did not converge" (519 markers after the router's first iteration,
494 after its second). That is more than two iterations show: this pass's
full detailed route stood at 26,708, 3,443 and 2,680 markers after its
first three iterations, which rip up and route every region, and fell to 66
in the fourth, the first that works only where markers are. The round was
stopped 33 seconds into its third iteration. Whether it converges is
therefore open; revision A1's round, which ``make signoff`` runs after A0's
checks, is the test.
