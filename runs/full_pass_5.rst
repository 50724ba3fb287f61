Fifth full pass
===============

A clean clone of main at 3aa13bc on a new machine, with an empty build
folder, so every stage ran: synthesis, floorplan and placement at 3aa13bc
(``make place CORES=12``), then the clock tree and routing at each fix below
(``make route CORES=12`` after a pull; ``scripts/stages.py`` cleared the
stages whose inputs changed). The pass takes up the two classes that the
fourth pass left: clock pin slew at TT on far spare flops, and hold at FF on
port paths into slice 1's fill registers.

Synthesis, floorplan and placement gave the fourth pass's figures and chain
ends again (the same inputs): core 574.56 x 143.64 um, die 578.88 x
147.96 um (85,651 um2), chains ending 20.4 to 26.8 um from their scan
outputs and 48.9 um for the register chain.

Clock tree: far sink buffers
----------------------------

After the tree, the sink moves and the late-leaf feeds of the fourth pass
(66 sinks moved, three leaves fed anew, as there), the sinks still more than
40 um from their leaf buffer get a buffer per group (``clock_far_buffers``
in ``flow/cts_sinks.tcl``). Each try rebuilt the tree from the same
placement.

.. list-table::
   :header-rows: 1

   * - commit
     - sinks buffered
     - result
   * - 2afb309
     - every leaf driven by a buffer
     - 84 groups, 50 of them merge and fill line registers behind clock
       gates, up to 77 um from their leaf; these registers launch into the
       data macros, so the try was stopped during global routing
   * - 3059564
     - ungated ``core_clk`` leaves only
     - 57 groups; at global routing ``u_slice_s0.out_from_store``, a port
       register 98 um from its leaf, was clocked 67 ps after the register
       mean behind its own buffer (55.5 ps allowed); stopped 6 minutes into
       detailed routing
   * - the commit after it
     - ungated leaves, port registers left on their leaf
     - 56 groups of 1 to 5 sinks, 51 of them spare flops only, up to 93 um
       from the leaf buffer; ``out_from_store`` 28 ps from the mean

.. code-block:: text

   [INFO FLW-0976] Clock sinks: clkbuf_far_28 at (574.7, 72.2) on clknet_leaf_207_core_clk_regs drives 1 far sinks, up to 92.8 um from the leaf buffer: spare_184_flop
   [INFO FLW-0976] Clock sinks: clkbuf_far_38 at (127.3, 6.9) on clknet_leaf_319_core_clk_regs drives 3 far sinks, up to 75.6 um from the leaf buffer: spare_257_flop spare_145_flop spare_248_flop
   [INFO FLW-0977] Clock sinks: 56 buffers for sinks more than 40.0 um from their leaf buffer

Hold repair with the port margin
--------------------------------

Hold repair after the tree and after global routing now sees every minimum
input delay lowered by 30 ps (``flow/port_hold.tcl``), and the delays are
put back before each stage writes its SDC:

.. code-block:: text

   [INFO FLW-0971] Port hold margin: 1369 minimum input delays lowered by 30.0 ps for repair
   [INFO RSZ-0046] Found 5702 endpoints with hold violations.
       final |     333 |     223 |            0 |    +2.3% | -21.119 | -21.119 | spare_202_flop/SI
   [INFO FLW-0973] Port hold margin: 1369 minimum input delays restored
   ...
   [INFO RSZ-0046] Found 278 endpoints with hold violations.
       final |       0 |     290 |            0 |    +0.1% |  15.001 |   0.000 | hw_data[413]
   [INFO FLW-0973] Port hold margin: 1369 minimum input delays restored

After the tree the repair inserted 223 hold buffers (219 and 214 in the
two tries before), against 6 in the fourth pass, whose repair stopped at the
same spare flop's scan input. After global routing it inserted 290 against
265, and every hold endpoint in the flow's mode reached 15 ps with the
lowered input delays. The written SDCs hold the specification's minimum
input delays again (1,369 of them at 0 in ``5_1_grt.sdc``).

Global routing
--------------

.. code-block:: text

   M2 26.76%  M3 26.04%  M4 15.90%  M5 7.63%  M6 10.06%  M7 0.07%   overflow 0
   [INFO GRT-0018] Total wirelength: 937622 um
   [INFO RSZ-0094] Found 35 endpoints with setup violations.
       final | ... |    0.708 | ... |  0 | u_lookup.t_line\[20\]$_DFF_P_/D
   4_1_cts   12:20, 2.0 GB peak      5_1_grt   14:03 at 12 threads, 3.5 GB peak

A probe of ``5_1_grt.odb`` (global-route parasitics, each sign-off mode's
SDC, slow and fast corners loaded together) read:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func
     - +0.7 ps
     - +38.2 ps
     - +203.0 ps
     - +3.6 ps (``u_data_w0_s0.u_macro/wd_in[12]``)
   * - shift
     - +407.4 ps
     - +38.2 ps
     - +651.7 ps
     - +15.0 ps

Three slew misses in the probe's view, none on a clock. The dry run of
the clock sink moves found one sink more than 50 um from its leaf buffer,
``u_slice_s0.out_from_store`` (98 um, 28 ps from the mean, a port register),
and no port register more than 45 ps from the mean.

Detailed routing
----------------

.. code-block:: text

   5_2_route  2:01:21 at 12 threads, 40.0 GB peak (39,954,652 kB)
   violations after each iteration: 26,767  3,819  2,609  56  4  4  0
   Total wire length = 785579 um.   Total number of vias = 909342.
   [INFO ANT-0002] Found 0 net violations.   [INFO ANT-0001] Found 0 pin violations.

ECO stage
---------

The ECO stage (``make final CORES=12``) judged the routed database with
its own extraction, both corners loaded:

.. code-block:: text

   [INFO FLW-0960] ECO func slow: setup 1.9 ps, hold 28.9 ps
   [INFO FLW-0960] ECO func fast: setup 296.7 ps, hold -1.6 ps
   [INFO FLW-0961] ECO func: 0 slew and 0 capacitance violations
   [INFO FLW-0960] ECO shift slow: setup 482.2 ps, hold 28.9 ps
   [INFO FLW-0960] ECO shift fast: setup 705.0 ps, hold 4.5 ps
   [INFO FLW-0961] ECO shift: 0 slew and 0 capacitance violations
   [INFO FLW-0964] ECO: clock sink u_slice_s0.out_from_store$_DFF_P_ on clknet_leaf_318_core_clk_regs, 98.0 um from its leaf buffer, 14 ps from the mean, port register, which a nearer leaf can take
   [INFO FLW-0962] ECO: 2 misses, 1 of them clock sinks
   [WARNING FLW-0966] ECO: 2 misses left to sign-off, the repair is held off.

The one hold miss is a scan input, ``u_slice_s1.rsp_data[60]`` SI at
-1.6 ps, with nine more scan inputs and a macro enable between +0.7 and
+4.5 ps. No port path is among the ten worst; the fourth pass's reading
here was -7.1 ps on port paths from ``fd_data``. This reading was 5.9 ps
below sign-off's in the third pass and 0.7 ps below it in the fourth.

A probe at TT (``probe_tt``: TT libraries alone, the stage's SPEF, the
``func`` SDC) read the clock pin slew of every register:

.. code-block:: text

   PROBE TT clock pins 12057, over 60 ps: 2
   PROBE TT 74.0 ps spare_262_flop/CLK
   PROBE TT 60.2 ps spare_140_flop/CLK
   PROBE TT 59.0 ps spare_251_flop/CLK
   PROBE TT 57.4 ps spare_174_flop/CLK

The far spare flops of the fourth pass are now under the limit, but two
spare flops 20 to 30 um from their leaf buffer are over it.
``spare_262_flop`` sits on ``clknet_leaf_209_core_clk_regs``, whose 14 pins
include four far sink buffers, so the leaf net still spans 132 um (x = 442
to 574 um) and its pins near the leaf buffer see the slew of that wire.
The far buffers shortened the wire behind each far pin but not the leaf
net in front of it. Placing each far buffer beside its leaf buffer, so
that the buffer rather than the leaf drives the long wire, is the next
change to try.

The final stage was started once after the ECO stage and stopped: the stage
check of a ``git pull`` during it cleared its first outputs, so it ran again
from the start inside ``make signoff``.

First sign-off: the ECO stage's database
-----------------------------------------

``make signoff CORES=8`` in the clone at 6e231d7 (the final stage, then
``signoff run --record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 873 s
   PASS  electrical   13 of 13 items passed, 869 s
   FAIL  lvs          6 of 7 items passed, 836 s
     fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 324.336 14.085 um, on M2 at 248.514 15.705 um, ...
   FAIL  drc          2 of 8 items passed, 1502 s
     fail rule/M2.S.6: 659 of 'Min. corner-to-corner spacing between two M2 : 20nm' ... stock blocks have none
     fail rule/M3.S.6: 3072 of 'Min. corner-to-corner spacing between two M3 : 20nm' ... stock blocks have none
     fail rule/V1.M2.EN.2: 38677 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
     fail rule/V1.S.3: 11 of 'Min. corner-to-corner spacing between two V1 instances ...' ... stock blocks have none
     fail rule/M2.S.2: 1 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' ... stock blocks have none

Hold at FF and signal slew are met: the port hold margin closed the
fourth pass's port paths, and the ECO stage's -1.6 ps scan input reads
above zero at sign-off.

DRC and LVS failed on the way the ECO stage wrote its database. The stage
extracted the routed database with OpenRCX, judged it, and then placed fill
and wrote it. OpenRCX re-encodes every wire that it extracts and drops the
router's patch shapes (the small M2 and M3 rectangles at pin access and
line ends): written out as DEF, the flow's routed database holds 146,574
``RECT`` patches, and the same database after ``extract_parasitics`` holds
2,638. The routes of 89,387 of 89,499 nets differed between
``5_2_route.odb`` and the final DEF. Without the patches, V1 loses its M2
end enclosure and line ends meet at corners, and the re-encoded paths end
3 nm short of the database's own shapes at 11 places (a segment
``( 324330 14085 ) ( 324333 * 0 )``, whose end extension of 0 the GDS
writer follows). The flow's own final stage writes its database before it
extracts, and the fourth pass, signed off without the ECO stage's database,
passed both checks. The ECO stage now places fill and writes its database
before it extracts (903d556).

Sign-off
--------

The same routed database, with the ECO stage's fix, in a second clone at
903d556 (the routed stages copied, the ECO and final stages run again,
``make final CORES=8``, then ``make signoff CORES=8``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 776 s
     setup/func/SS: 0.00186 ns, u_host_if.fill_tag[0]$_DFFE_PP_/QN to u_lookup.t_line[20]$_DFF_P_/D
     hold/func/SS: 0.02888 ns ...   (worst hold of all modes and corners: +2.5 ps)
   PASS  electrical   13 of 13 items passed, 760 s
   PASS  lvs          7 of 7 items passed, 935 s
   PASS  drc          3 of 3 items passed, 2114 s
     note: 95353 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2152 s     VDD 1.24%, VSS 1.14%
   OPEN  clocks       14 of 16 items passed, 2603 s
     port_skew/func/SS/core_clk: 0.048411 ns (at most 0.0555); TT 0.039069; FF 0.036461
     fail slew/func/TT: 74.042 ps (at most 60), spare_262_flop/CLK; 2 of 12002 pins over [open]
     fail slew/shift/TT: the same [open]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rmac (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace. The
project's own floorplan, spare and Vt scripts pass on the same database:
utilization 45.6% (12,320 um2 of cells), spare area 2.11% with every point
within 19.45 um of a spare, SLVT 4.8% of 88,099 cells, 16 scan chains of
796 to 797 flops and one of 49, 12,002 in all, with no flop off a chain.
The scan shift simulation passes through all 16 chains (12,002 flops,
208 s) and the four-state reset simulation finds no control output unknown
after reset (34 s).

Macro clock arrivals against the mean ``core_clk`` register arrival
(``scripts/macro_clock_spread.tcl``, one corner per session, the final
database and its SPEF, ``func``):

.. list-table::
   :header-rows: 1

   * - corner
     - register mean
     - macros, earliest and latest
     - spread
   * - SS
     - 442.5 ps
     - -155.6 ps (``u_data_w2_s0``) to +88.3 ps (``u_data_w3_s3``)
     - 243.9 ps
   * - TT
     - 349.2 ps
     - -118.5 to +79.7 ps
     - 198.2 ps
   * - FF
     - 300.8 ps
     - -99.8 to +75.8 ps
     - 175.6 ps

The four tag macros lie within 31 ps of the mean at SS. The data macros
spread because each takes its own buffer beside the nearest register leaf,
and setup and hold into them are met at every corner.

.. list-table::
   :header-rows: 1

   * - class
     - fourth pass, before the ECO
     - fifth pass
   * - hold at FF
     - -6.4 ps, 15 port paths
     - met, +2.5 ps at worst
   * - clock pin slew at TT
     - 72.1 ps, 24 pins (far spare flops)
     - 74.0 ps, 2 pins (spare flops near the leaf buffer of leaves that feed
       far sink buffers)
   * - port register skew
     - met
     - met, 48.4 ps at SS
   * - setup
     - met, +8.9 ps
     - met, +1.9 ps
   * - DRC, LVS
     - pass
     - pass once the ECO stage writes before extracting

Not run: ``make views`` and revision A1 on this database. The ``make
signoff`` of the clone goes on to revision A1 after A0's checks; its
result is not part of this record.
