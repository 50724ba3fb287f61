Sixth full pass
===============

A clean clone of main at b1847f7 with an empty build folder, so every stage
ran: synthesis, floorplan and placement (``make place CORES=12``), then the
clock tree and routing at each fix below (``make route CORES=12`` after a
pull; ``scripts/stages.py`` cleared the stages whose inputs changed), then
``make signoff CORES=12`` at 21f082a. The pass takes up the one class that
the fifth pass left open, clock pin slew at TT.

Synthesis, floorplan and placement gave the fifth pass's databases again
(the same inputs): the floorplan's and the detailed placement's database
hashes equal the fifth pass's (``53b6332c34``, ``1ca2a2e646``).

Clock tree: far sinks behind a trunk buffer
-------------------------------------------

In the fifth pass the buffers of far sink groups hung on the leaf net, and
the leaf net still ran out to them: leaf 209 spanned 132 um, and
``spare_262_flop``, beside its leaf buffer, saw 74.0 ps at TT after routing.
Each try rebuilt the tree from the same placement. Figures after the tree
are at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - commit
     - far sink groups fed from
     - result after the tree
   * - 2dda469
     - the net above the leaf buffer
     - the long wires loaded the upper tree: input slew at the group
       buffers up to 421.3 ps, their sinks clocked up to 718.8 ps against a
       register mean of 494.0 ps, hold after repair -95.6 ps at
       ``spare_210_flop/SI``; stopped before detailed routing
   * - 90d97c0
     - a trunk buffer beside the leaf buffer, one per leaf
     - 56 group buffers behind 25 trunk buffers; input slew at the group
       buffers at most 102.5 ps, their sinks clocked up to 699.0 ps; setup
       -2.8 ps and hold -48.2 ps at ``spare_202_flop/SI`` after repair
       (fifth pass: +0.9 and -21.1 ps)

.. code-block:: text

   [INFO FLW-0976] Clock sinks: clkbuf_far_55 at (194.1, 68.4) behind clkbuf_far_trunk_24 on clknet_leaf_7_core_clk_regs drives 1 far sinks, up to 40.0 um from the leaf buffer: spare_72_flop
   [INFO FLW-0977] Clock sinks: 56 group buffers behind 25 trunk buffers for sinks more than 40.0 um from their leaf buffer

The 100 far sinks are 91 spare flops and 9 registers (two tracker context
bits, a request synchronizer's first stage, lookup and tracker event
registers, two slice read registers). They are now clocked about two buffer
delays after their leaf's own sinks.

Global routing
--------------

The flow's repair after global routing left setup +0.1 ps and hold +15.0 ps
(with the port hold margin). The probe of the globally routed database
(``probe_grt``, both modes, slow and fast corners, global-route parasitics)
against the fifth pass:

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - sixth pass
   * - ``func`` setup at SS / hold at FF (ps)
     - +0.7 / +3.6
     - +0.1 / +2.5
   * - ``shift`` setup at SS / hold at FF (ps)
     - +407.4 / +15.0
     - +398.4 / +15.0
   * - slew and capacitance violations
     - 3 and 0
     - 3 and 0
   * - clock pins over 60 ps at TT (TT libraries alone, global-route
       parasitics, which read high: 114.2 ps here for 74.0 after routing)
     - 46, worst ``spare_262_flop`` 114.2 ps
     - 26, worst ``u_slice_s0.out_from_store`` 101.6 ps, spare flops at
       most 80.3 ps

Detailed routing took 1 h 37 min at 12 threads and 38.8 GB, and ended with
0 markers (26,565 after the first iteration).

After routing: TT slew moves to two other leaves
------------------------------------------------

The ECO stage's judgement (``flow/eco.tcl``, both corners loaded, its own
extraction) read setup +7.8 ps at SS and hold -4.2 ps at FF in ``func``,
no slew or capacitance miss, and three port registers of slice 3 49 to 51 ps
before the register mean (55.5 ps allowed). Two probes with one corner
loaded, as sign-off times, on the stage's database and extraction:

.. code-block:: text

   PROBE FF func hold 0.7 setup 294.5
   PROBE TT clock pins 12057, over 60 ps: 5
   PROBE TT 66.1 ps u_slice_s0.out_from_store$_DFF_P_/CLK
   PROBE TT 61.5 ps u_slice_s1.fill_line[30]$_DFF_P_/CLK
   PROBE TT 61.4 ps u_slice_s1.fill_line[26]$_DFF_P_/CLK
   PROBE TT 61.3 ps u_slice_s1.fill_line[28]$_DFF_P_/CLK
   PROBE TT 60.8 ps u_slice_s1.fill_line[29]$_DFF_P_/CLK

The FF probe gives 2.5 ps on the fifth pass's database, sign-off's figure
there, so the -4.2 ps of the two-corner session is not what sign-off reads:
with both corners loaded the SDC's port reference pin, chosen at the mean,
is a far spare flop behind two buffers, which is late at FF.

Every spare flop is now under 60 ps (``spare_232_flop`` 47.5 ps). The two
leaves over the limit:

- ``clknet_4_7__leaf_u_slice_s1.fill_clk``: its BUFx24 stands at
  (175.5, 119.5) um and its 14 fill line registers at (148 to 152,
  85 to 99) um, 47 to 59 um away, while four sibling leaf buffers behind the
  same clock gate stand at (151 to 155, 106 to 109) um. The tree builder
  placed the leaf buffer off its cluster; the fifth pass read 56.3 ps on
  the same pins.
- ``clknet_leaf_318_core_clk_regs``: the port register
  ``u_slice_s0.out_from_store`` sits 98 um from its leaf buffer (54.5 ps in
  the fifth pass, 66.1 ps now with the trunk buffer and more spare flops on
  that leaf). The tree's sink moves keep port registers within 45 um, and
  found no leaf there; the far sink buffers leave port registers out, since
  their two buffers would clock it 100 ps or more after the mean.

Clock sink moves on the routed database
---------------------------------------

``flow/eco_clock.tcl`` runs after ``flow/eco.tcl`` on its database and
extraction: every register clock pin at 50 ps or more and over 40 um from
its leaf buffer moves to the nearest leaf that clocks it alike (a sibling
behind the same gate, or any ungated leaf for the ungated core clock) within
40 um and 20 ps of its arrival, and the router connects the changed leaf
nets again with every other wire kept (``eco/eco_route.tcl``, metal mode).

.. code-block:: text

   [INFO FLW-1002] ECO clock: u_slice_s0.out_from_store$_DFF_P_ from clknet_leaf_318_core_clk_regs (98.0 um, slew 72.7 ps, 459 ps) to clknet_leaf_319_core_clk_regs (39.0 um, its sinks at 444 ps)
   [INFO FLW-1002] ECO clock: u_slice_s1.fill_line\[30\]$_DFF_P_ from clknet_4_7__leaf_u_slice_s1.fill_clk (59.2 um, slew 62.4 ps, 454 ps) to clknet_4_0__leaf_u_slice_s1.fill_clk (21.2 um, its sinks at 460 ps)
   [INFO FLW-1003] ECO clock: 15 sinks moved to a nearer leaf, 0 far sinks kept

The moves above are those of the stage itself, in ``make signoff`` at
21f082a (the same 15 as a dry run before it). Its routing round, at 12
threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 519.
   [INFO DRT-0267] cpu time = 05:52:12, elapsed time = 00:31:32, memory = 40032.91 (MB), peak = 42660.61 (MB)
   [INFO DRT-0199]   Number of violations = 494.
   [INFO DRT-0267] cpu time = 05:45:23, elapsed time = 00:31:15, memory = 41116.21 (MB), peak = 44211.62 (MB)

The round did not converge, so it was stopped in its third iteration. For
15 sinks it costs what a full route does: the router steps through every
region of the die in every iteration, even where no net is to be routed
(31 minutes each, against 30 and 37 minutes for the first two iterations of
the full route), and its markers fell by 25 in an iteration. Where the
markers lie was not read, since the router writes its marker report only at
its end. The moves are now held off in ``flow/eco_clock.tcl``: the stage
lists them and keeps the database. The same cost and the same kind of
markers (649 after the first iteration) met revision A1's routing round on
the fifth pass's database, so a metal-only change here needs a routing round
that converges first.

The next pass can make the same moves before detailed routing, where a full
route follows anyway: the leaf buffer of the fill line registers stood off
its sinks already after the tree, and the port register was 98 um from its
leaf at global routing. A probe on the tree step's database (placement
parasitics, both corners) made the moves with no slew floor: 96 sinks moved
(38, 21 and 13 merge line registers of slices 0, 3 and 2, and 24 fill line
registers of slice 1), 95 far sinks found no leaf, and the worst setup and
hold slack of the probe's view did not change (-66.1 and -48.3 ps, a view
that sources the SDC again over the stage's, so not the flow's figures).
In the stage's own view (its SDC alone) they stayed at -7.3 and -48.3 ps
before repair as well. From 92312d5 the tree step makes these moves
(``clock_sibling_moves`` in ``flow/cts_sinks.tcl``, after the far sink
buffers); no pass has run with it yet.

Sign-off without the moves
--------------------------

The final stage and ``signoff run signoff/rmac.toml --record`` then ran on
the ECO stage's database without the moves, in the clone at 21f082a (the
flow's ``finish`` target called directly, since ``make signoff`` would have
run the round again; so this is not a ``make signoff`` of a clean
checkout, and its ``runs/signoff.csv`` was not taken into the project):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 429 s
     setup/func/SS: 0.007829 ns, u_host_if.fill_tag[3]$_DFFE_PP_/QN to u_lookup.t_line[40]$_DFF_P_/D
     hold/func/FF: 0.000724 ns, spare_46_flop/QN to u_slice_s1.fill_line[8]$_DFF_P_/SI
   PASS  electrical   13 of 13 items passed, 413 s   worst signal slew 0.2904 ns at FF (0.32 allowed)
   PASS  lvs          7 of 7 items passed, 754 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  ir           2 of 2 items passed, 1352 s    VDD 1.2356 %, VSS 1.1334 %
   PASS  power        4 of 4 items passed, 643 s     141.9 mW on the workload at TT
   OPEN  clocks       14 of 16 items passed, 2034 s
     port_skew/func/SS/core_clk: 0.045485 ns (at most 0.0555); TT 0.039454; FF 0.037405
     fail slew/func/TT: 66.123 ps (at most 60), u_slice_s0.out_from_store$_DFF_P_/CLK; 5 of 12002 pins over
     fail slew/shift/TT: the same
   SIGNOFF OPEN rmac (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The five pins and their figure are those of the TT probe above, and the
worst hold is that of the FF probe (+0.7 ps). The spare flops' clock slew
of the fifth pass is closed; the two leaves above are what is left. The
pending rows now give this pass's figure and cause.

.. list-table::
   :header-rows: 1

   * - class
     - fifth pass
     - sixth pass (without the moves)
   * - clock pin slew at TT
     - 74.0 ps, 2 pins (spare flops beside leaf buffers that fed far
       buffers)
     - 66.1 ps, 5 pins (a port register 98 um from its leaf buffer, fill
       line registers 47 to 59 um from theirs); every spare flop under 60
   * - setup at SS / hold at FF
     - +1.9 / +2.5 ps
     - +7.8 / +0.7 ps
   * - port register skew at SS, TT, FF
     - 48.4, 39.1, 36.5 ps
     - 45.5, 39.5, 37.4 ps
   * - DRC, LVS, IR, power
     - pass, pass, 1.24 / 1.14%, 141.8 mW
     - pass, pass, 1.24 / 1.13%, 141.9 mW

The layout picture of this final database is ``full_pass_6.png``
(``scripts/layout_png.py``).

The project's own scripts pass on the same database (the Makefile's list,
run after sign-off in the same script): utilization 45.6% (12,324 um2 of
cells), spare area 2.11% with every point within 19.45 um of a spare,
SLVT 4.8% of 88,129 cells, 16 scan chains (15 of 796 to 797 flops and one
of 49, 12,002 flops) with no flop off a chain, the scan shift simulation
through every chain (231 s),
and the four-state reset simulation with no control output unknown.

Not run on this pass: revision A1 and ``make views``.

Tree step with the sibling moves, first look
--------------------------------------------

After this pass, the tree and global routing steps ran again from the same
placement in a further clone, with the sibling moves at the tree step
(``make cts CORES=8``, then the flow's global routing target at 8 threads);
no detailed route followed. Figures from the probes above, at global
routing.

.. list-table::
   :header-rows: 1

   * - commit
     - moves at the tree step
     - TT clock pins over 60 ps (global-route parasitics)
     - ``func`` setup at SS / hold at FF (both corners loaded)
     - clock risks
   * - 90d97c0 (this pass)
     - none
     - 26, worst 101.6 ps
     - +0.1 / +2.5 ps
     - 2
   * - 5ae2f45
     - 98 sinks, ``out_from_store`` and the fill line registers among them
     - 0, worst 55.4 ps (a clock gate's pin)
     - +0.2 / -4.1 ps at ``u_data_w0_s0.u_macro/wd_in[5]``
     - ``u_slice_s3.read_pointer[1]``, a port register moved onto a far
       group's net, 71 ps after the mean (55.5 allowed)
   * - 4106dc3 (far group nets no longer take sinks)
     - 97 sinks
     - 0, worst 55.4 ps
     - +0.2 / -4.1 ps at ``u_data_w0_s0.u_macro/wd_in[5]``
     - ``u_slice_s3.read_pointer[2]`` 45 ps before the mean, as in this
       pass (45.5 ps at sign-off)

The moves clear every clock pin over the TT limit in the global-routing
estimate, which read 101.6 ps for this pass's 66.1 after routing. They
leave three hold misses at data macro write inputs in the probe's view
(-4.1, -1.7 and -0.8 ps), where this pass read +2.5 ps and sign-off then
+0.7 ps; the flow's own repair at global routing read +15.0 ps there. The
moved merge line registers feed those inputs, so hold at the macros is the
figure to watch in the next full pass; a detailed route of this database
was not run.
