Fourth full pass
================

A clean clone of main, first at 37b23a5 (the fixed outline and scan chain
tails), then brought forward through the clock sink fixes to bb2cfd4 and
the commit after it, each time from the stage whose inputs changed
(``scripts/stages.py``): synthesis was taken from the third pass, whose
inputs it shares, floorplan and placement ran at 37b23a5, and the clock
tree was built again at each fix. All stages run at 12 threads
(``make cts CORES=12``, then ``make final CORES=12``).

Floorplan and scan chains
-------------------------

.. code-block:: text

   [INFO FLW-0901] Macro area 25281 um2, core 574.560 x 143.640 um, die 578.880 x 147.960 um (85651 um2), 12683 um2 left for cells at 46%
   scan stitch: chain  0 ends on u_slice_s0.fill_line\[13\]$_DFF_P_, 24.1 um from scan_out[0]
   ...
   scan stitch: chain 12 ends on u_slice_s0.fill_line\[8\]$_DFF_P_, 22.4 um from scan_out[12]
   scan stitch: chain 14 ends on u_slice_s0.fill_line\[9\]$_DFF_P_, 25.6 um from scan_out[14]
   scan stitch: chain 15 ends on u_regs.reg_rdata\[29\]$_SDFF_PN0_, 48.9 um from scan_out[15]

Every chain now ends 20 to 27 um from its scan output (49 um for the
register chain), against 523 ps of wire buffers between chain 12's last
flop and its port in the third pass.

Clock tree: far sinks and late leaves
-------------------------------------

Each try below rebuilt the tree from the same placement; the figures are
the flow's, after the tree, with placement parasitics at the slow corner.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - result after the tree
   * - 22558e8
     - far sinks move to a leaf near the mean within 45 um, or get a
       buffer of their own fed from the nearest such leaf's input
     - 68 sinks moved and 77 given a buffer, some fed from 95 to 101 um
       away; ``u_lookup.ev_write_through`` clocked 641 ps at the fast
       corner (about 300 ps for the registers), hold -189.8 ps that repair
       left (RSZ-0064): the buffers were dropped
   * - first fix after it
     - moves only, to leaves within 60 ps of the mean; port registers up
       to 90 um; a late leaf holding a port register fed from a leaf near
       the mean up to 80 um away
     - 73 sinks moved; one leaf fed anew; four port registers 77 to 93 ps
       from the mean of 494 ps
   * - 150 um, untimed (ahead of bb2cfd4)
     - the same, up to 150 um
     - ``ev_write_through`` 93 to 44 ps off; the two slice leaves fed from
       49 and 149 um away took their registers to 61 to 107 ps off
   * - bb2cfd4
     - each new input timed with placement parasitics, kept only if 10 ps
       better
     - ``ev_write_through`` 46 ps off, slice 2 25 ps off; the slice 3 leaf
       (83 ps off) had one candidate and kept its input
   * - the commit after bb2cfd4
     - candidates widened to leaves 20 ps nearer the mean and the net one
       buffer above each, up to eight tries a leaf
     - three late leaves fed anew, each from the net one buffer above a
       leaf: ``ev_write_through`` 93 to 22 ps off (132.8 um away), slice 2
       37 to 0 ps, slice 3 84 to 23 ps (99.7 um); 66 sinks moved. Each
       try re-estimates every net, about 30 s, so the tree step took
       about 15 minutes longer

After the last tree and its repair (the flow's figures, flow mode):

.. code-block:: text

   setup repair:  final | ... |    0.947 | ... |  0 | u_tracker.permit$_SDFF_PN1_/D
   hold repair:   final | 333 |  6 | 0 | +2.0% |  -8.349 |  -9.941 | spare_202_flop/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup is met after the tree; hold misses by 8.3 ps at one spare flop's scan
input, which global-route repair and the ECO stage take up again.

Global routing
--------------

.. code-block:: text

   M2 26.80%  M3 25.93%  M4 15.85%  M5 7.66%  M6 10.05%  M7 0.08%   overflow 0
   [INFO GRT-0018] Total wirelength: 935676 um
   [INFO RSZ-0034] Found 36 slew violations.          (repaired 20% inside the limit)
   [INFO RSZ-0094] Found 13 endpoints with setup violations.
       final | ... |    0.864 | ... |  0 | u_lookup.u_tag_w1.u_macro/we_in
   [INFO RSZ-0046] Found 263 endpoints with hold violations.
       final |   0 |  265 | 0 | +0.1% | 15.003 | 0.000 | u_slice_s1.rsp_data[36]$_DFF_P_/SI
   5_1_grt  12:16 at 12 threads, 3.4 GB peak

Read after hold repair by a probe of ``5_1_grt.odb`` (slow corner alone,
``func`` mode, global-route parasitics): worst setup slack +0.5 ps, 0
endpoints below zero, hold +38.2 ps at the slow corner. The third pass
read -19.2 ps the same way.

Detailed routing
----------------

.. code-block:: text

   5_2_route  2:01:51 at 12 threads, 39.3 GB peak (39,282,700 kB)
   violations after each iteration: 26,380  3,667  2,670  74  7  7  0
   Total wire length = 784671 um.   Total number of vias = 903991.
   [INFO ANT-0001] Found 0 pin violations.   [INFO ANT-0002] Found 0 net violations.

ECO stage, first run
--------------------

``make signoff CORES=8`` in the clone went on to the ECO stage, whose
judgement read the routed database with parasitics extracted by OpenRCX
(both corners loaded, the SDC of each mode):

.. code-block:: text

   [INFO FLW-0960] ECO func slow: setup 8.9 ps, hold 19.4 ps
   [INFO FLW-0960] ECO func fast: setup 298.8 ps, hold -7.1 ps
   [INFO FLW-0961] ECO func: 0 slew and 0 capacitance violations
   [INFO FLW-0960] ECO shift slow: setup 498.1 ps, hold 28.5 ps
   [INFO FLW-0960] ECO shift fast: setup 717.1 ps, hold 2.9 ps
   [INFO FLW-0961] ECO shift: 0 slew and 0 capacitance violations
   [INFO FLW-0962] ECO: 18 misses, 17 of them clock sinks
   [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_166_flop

The slew misses of the third pass are gone (0 in both modes, against 43 to
50 pins per corner). Setup is met. The judgement's hold at the fast corner
reads 7 ps below zero. On the third pass's database the same reading was
-4.6 ps where sign-off's hold at FF passed with +1.3 ps, so this reading is
the more pessimistic of the two. Of the clock sinks more than 50 um from
their leaf buffer, 17 could move to a nearer leaf and 40, all but one of
them spare flops, had no leaf to take them. No port register was more
than 45 ps from the mean.

The stage then stopped: it made the spares dont-touch before it moved
clock pins, and one of the pins to move was a spare flop's. The order is
fixed since (the commit after 22ae6d1). Its repair would also have needed
a detailed route of the whole block again, which on the third pass's
database ran out of memory at 31 GB in its first iteration, so the
sign-off below is of the routed database as the flow left it, with the
flow's own final stage (``make -f $FLOW_HOME/Makefile ... finish``) and
``signoff run`` started by hand. It is a diagnostic run, not the clean
``make signoff`` of a commit.

Sign-off of the routed database before the ECO
----------------------------------------------

``signoff run`` (2,763 s to the clocks check) on the database above, with
the pending list of the third pass:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
     hold/func/FF: -0.006426 ns (at least 0), fd_data[203] to u_slice_s1.fill_line[75]$_DFF_P_/D; 15 of 26221 endpoints miss
     hold/shift/FF: the same
   FAIL  clocks       14 of 19 items passed
     pending/port_skew/func/SS/core_clk: nothing fails under the pending row: remove the row   (also TT, FF)
     slew/func/TT: 72.092 ps (at most 60), spare_257_flop/CLK; 24 of 12002 pins over   (also shift/TT)
   FAIL  electrical   13 of 19 items passed
     pending/slew/func/SS: nothing fails under the pending row: remove the row   (all six slew rows)

Verdict: ``SIGNOFF FAIL rmac (not signed off): 24 passed; failed: slack,
clocks, electrical, record``. Electrical fails only on the third pass's
pending rows, under which nothing fails now; ``record`` compares with the
second pass's recorded row (setup -0.285 ns, hold -0.053 ns), since this
run did not record. Passed: size, structure, design, placement,
crossings, equiv, grid, bench, coverage, parasitics, lvs, corners,
macros, power (141.6 mW), gatesim 24 of 24, ir, exceptions, constrained,
sdc, rtl, routing, mutants, drc, goals. Figures: setup slack +8.9 ps,
hold slack -6.4 ps, wire 784,670 um. The project's own scripts all pass on
this database: utilization 45.4% (12,197 um2 of cells), spare coverage
19.45 um, spare area 2.13%, SLVT 4.8%, scan shift through 16 chains of
12,002 flops, no control output unknown after reset.

.. list-table::
   :header-rows: 1

   * - class
     - third pass
     - fourth pass, before the ECO
   * - port register skew
     - 77.0 ps at SS, 67.9 at TT, 63.4 at FF
     - met at every corner
   * - signal slew over 320 ps
     - 43 to 50 pins per corner
     - none
   * - clock pin slew at TT
     - 80.5 ps, 17 pins
     - 72.1 ps, 24 pins (spare flops with no leaf near enough)
   * - hold at FF
     - +1.3 ps
     - -6.4 ps, 15 endpoints
   * - setup
     - +16.0 ps
     - met

The hold misses are port inputs into ``u_slice_s1.fill_line``, captured
behind slice 1's fill clock gate 57 ps after the input delay's reference
register; global-route repair had judged them with estimated clock wires.
The ECO stage's own reading (-7.1 ps) found the same class. The clock
slew misses are spare flops that the sink moves after the tree could not
place on a nearer leaf; a buffer near such a group, driven from its own
leaf, would shorten the leaf wire at the cost of a later clock on spare
flops only, and is not yet built.

ECO with its fix, on a copy
---------------------------

The ECO stage with its fix was started on a copy of the routed database
(``flow/eco.tcl`` through the flow's ``run`` target at 6 threads, outside
``make``), to measure its repair and its detailed route:

.. code-block:: text

   [INFO FLW-0962] ECO: 18 misses, 17 of them clock sinks
   [INFO RSZ-0034] Found 5 slew violations.            (20% margin)
   [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
   [INFO RSZ-0094] Found 5 endpoints with setup violations.   (20 ps margin)
   [INFO RSZ-0051] Resized 4 instances: 2 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 163 endpoints with hold violations.  (12 ps margin)
   [INFO RSZ-0032] Inserted 157 hold buffers.
   [INFO FLW-0951] ECO: 164 cells added, 4 resized, 355 nets to route again.

Its detailed route did not converge, and it was stopped:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     852179
       Completing 30% with 1138892 violations.
       elapsed time = 00:21:37, memory = 40231.36 (MB).

The full pass's own detailed route had 5,016 markers at the same point of
its first iteration. The router took guides for the whole block and
worked through every region, and the 355 nets stripped of their wires
were a small part of what it found wrong. So a repair on the routed
database costs at least a full detailed route here, and as written it
does not serve. Until the ECO's routing is made truly incremental, the
last misses have to be fixed before detailed routing: the hold margin at
global routing, and buffers for the far spare flops after the tree.
