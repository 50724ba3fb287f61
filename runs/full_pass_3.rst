Third full pass
===============

A clean clone of 17ef04b, which adds to the second pass a clock buffer for
each macro (macro_clock_1.rst) and a buffer on each scan port. Synthesis
and floorplan were taken from the second pass, whose inputs they share
(the stage digests of ``scripts/stages.py`` agree); placement, the clock
tree and global routing were run in the clone at 4 threads (``make cts
CORES=4``, then the flow's ``grt`` target), and the routing stage record
was written after global routing, so that ``make signoff`` in the clone
rebuilt only detailed routing and what follows. Detailed routing and the
final stage ran in the clone with ``make final CORES=12``, and ``make
signoff CORES=8`` then ran the sign-off and the project's own scripts on
the final database.

Verdict: ``SIGNOFF FAIL rmac (not signed off): 25 passed; failed: clocks,
electrical, record; not applicable: lock, frozen, antenna, rebuilt,
levels, faults``. Setup and hold pass in both modes at every corner; the
``record`` check erred because the clone's commit predates
``runs/signoff.csv``.

Placement and clock tree
------------------------

.. code-block:: text

   placement setup repair:  final ... 3.272 ... scan_out[12]
   [INFO RSZ-0094] Found 44 endpoints with setup violations.
       final | ... |    0.041 | ... |  0 | u_slice_s3.u_out_gate.u_icg/ENA
   [INFO RSZ-0046] Found 5468 endpoints with hold violations.
       final | 263 | 3288 | 0 | +1.9% | 15.012 | 0.000 | u_slice_s2.g_store[4].line[64]$_DFF_P_/SI

After the tree and its repair, hold is met with the flow's 15 ps margin,
against -238.96 ps in the second pass.

Global routing
--------------

.. code-block:: text

   M2  26.82%   M3  25.83%   M4  15.62%   M5  7.72%   M6  10.05%   M7  0.05%   overflow 0
   [INFO GRT-0018] Total wirelength: 932504 um
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
       final | ... |    0.034 | ... |  0 | u_lookup.pending_ways\[2\]$_DFF_P_/D
   [INFO RSZ-0046] Found 447 endpoints with hold violations.
       final |   0 |  471 | 0 | +0.1% | 15.009 | 0.000 | u_data_w2_s3.u_macro/wd_in[8]
   5_1_grt  1793 s at 4 threads, 3.3 GB peak

Read after hold repair by a probe of ``5_1_grt.odb`` (one corner loaded
at a time, ``func`` mode, global-route parasitics):

.. code-block:: text

   slow: worst slack max -19.2   tns max -39.0   scan_out[12] -19.2, scan_out[14] -17.1,
         u_lookup.pending_ways[2]/D -2.7; 3 endpoints below zero
   fast: worst slack min 2.9     tns max 0.0

Utilization by ``scripts/check_floorplan.py`` on this database is 45.4%
(12,157 um2 of cells). The figures are the flow's estimates, not
sign-off's. The worst path, read at the slow corner, starts at chain 12's
last flop, ``u_slice_s2.g_store[2].line[86]``, which lies far from its
port: ten wire buffers take 523 ps from its output to
``scan_out_12_buffer``, which adds 44 ps, against an output budget that
leaves 1116.6 ps. The chain's end is chosen by location among ordinary
registers, not by its distance to the port; in the second pass the same
port had 0.6 ps to spare after the tree, without a port buffer.

Detailed routing
----------------

.. code-block:: text

   5_2_route  2:09:51 at 12 threads, 39.9 GB peak (39,867,620 kB)
   violations after each iteration: 26,525  3,701  2,527  52  6  5  5  0
   Total wire length = 781753 um.   Total number of vias = 901610.
   [INFO ANT-0001] Found 0 pin violations.   [INFO ANT-0002] Found 0 net violations.
   6_report  11:56 (the final stage's report; fill 0:41, merge 0:29)

Sign-off (``make signoff CORES=8``, 2,911 s for ``signoff run``)
-----------------------------------------------------------------

Passed: size (66,850 cells), placement, design, structure, bench 16 of 16,
coverage (99.7% of lines, 99.3% of branches), grid, equiv, crossings,
macros, gatesim 24 of 24, parasitics, slack 36 of 36, corners, lvs (metal
and vias traced; the kit has no LVS deck), power (141.5 mW at TT on the
workload), mutants (30 of 30 and 19 of 20), ir (VDD 1.03%, VSS 0.92%),
drc (0 markers on the windows the deck ran; 95,147 markers in 17 rules
that stock blocks also break are not judged), rtl, exceptions,
constrained, sdc, routing, goals (57.66 GB/s, 5 cycles).

Figures: setup slack 16.0 ps, hold slack 1.3 ps, 54,970 timed endpoints,
die 85,651 um2, core 82,530 um2, wire 781,750 um.

.. code-block:: text

   FAIL  clocks       11 of 16 items passed
     port_skew/func/SS/core_clk: 0.076966 ns (at most 0.0555), u_lookup.ev_write_through CLK at 0.4958, mean 0.4189; 8 of 2618 port registers over
     port_skew/func/TT/core_clk: 0.067949 ns, the same register; 5 of 2618 over
     port_skew/func/FF/core_clk: 0.063417 ns, the same register; 5 of 2618 over
     slew/func/TT and slew/shift/TT: 80.451 ps (at most 60), spare_211_flop/CLK; 17 of 12002 pins over
   FAIL  electrical   7 of 13 items passed
     slew/func/SS and shift/SS: 50 pins over; worst u_slice_s1.g_store[2].line[22] SI 0.4092 ns (at most 0.32), spare_148_flop/QN 0.3927 ns
     slew/func/TT and shift/TT: 43 pins over; worst _110215_/A 0.3452 ns
     slew/func/FF and shift/FF: 45 pins over; worst _110215_/A 0.3602 ns
   ERROR record       runs/signoff.csv has no row for rmac

Own scripts, all passed: utilization 45.4% (cells 12,157 um2, macros
25,281 um2), spare cells 2,128 in 266 clusters, worst point 19.45 um from
a spare, spare area 2.14%, Vt SLVT 4.8% of 86,574 cells, scan shift
through 16 chains of 12,002 flops, reset: no control output unknown.

Classes against the second pass
-------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - second pass (773ca7a)
     - third pass (17ef04b)
   * - setup into the data macros of slices 0 and 3
     - -284.7 ps at SS, 251 endpoints
     - met: setup slack 16.0 ps over all modes and corners
   * - tree net of three macro clock pins
     - 639 ps of slew at clkbuf_leaf_183, hold -52.6 ps at FF
     - gone: every macro has its own clock buffer; hold slack 1.3 ps
   * - scan ports without a buffer
     - scan_in[3], scan_out[15]
     - gone: every scan port is buffered
   * - scan output setup in func
     - not seen
     - met at sign-off (the flow's estimate at global routing read
       -19.2 ps at scan_out[12])
   * - clock pin slew at TT
     - 80.2 ps, 34 pins
     - 80.5 ps, 17 pins
   * - port register skew
     - 62.9 ps at SS, 3 registers
     - 77.0 ps at SS, 8 registers
   * - signal slew over 320 ps
     - not seen (the clock net above aside)
     - 43 to 50 pins per corner

Macro clock arrivals
--------------------

Each macro's clock pin against the mean arrival of the ``core_clk``
registers, read by a probe of the final database with sign-off's own
parasitics of each corner (one corner at a time, ``func`` mode, the SDC's
derates), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - register mean
     - earliest macro
     - latest macro
     - spread
   * - SS
     - 448.1
     - -163.2 (u_data_w2_s0)
     - +77.0 (u_data_w0_s0)
     - 240.3
   * - TT
     - 352.7
     - -124.8 (u_data_w2_s0)
     - +68.4 (u_data_w0_s0)
     - 193.2
   * - FF
     - 303.5
     - -105.3 (u_data_w2_s0)
     - +64.6 (u_data_w0_s0)
     - 169.9

The ways of one slice are still clocked up to 240 ps apart at SS (slice 0:
ways 0 and 1 at +77 and +67, ways 2 and 3 at -163 and -144), because each
macro's buffer is fed from the tree net nearest to it, whatever that net's
arrival. Setup and hold into the macros now pass at every corner, so this
is no sign-off miss; choosing each macro's feed by its arrival would narrow
it and is not done.

Causes of the classes still open
--------------------------------

The clock trees of this database were read by a probe with sign-off's own
parasitics (``parasitics/TT.spef`` and ``SS.spef`` of the run), one corner
at a time, in ``func`` mode:

- Clock pin slew at TT: the 18 pins over 60 ps lie on six leaves, most of
  them spare flops. The tree builder clusters 20 sinks within 50 um, and
  the sinks it leaves over, the spare flops of the spare grid above all,
  end up in leaves that span up to 145 um: ``clknet_leaf_18`` (20 sinks,
  x from 87 to 232 um, 8 pins over), ``clknet_leaf_21`` (9 sinks, x from
  2 to 141 um, spare_211_flop at 80.5 ps).
- Port register skew: ``u_lookup.ev_write_through`` sits on
  ``clknet_leaf_320`` (9 sinks across 76 um), one of the sparse leaves,
  which are also the latest of the tree: 525 to 560 ps at SS against a
  register mean of 447 ps in the probe (sign-off's mean is 419 ps). The
  ungated leaves near it are as late; the leaves near the mean there are
  behind clock gates.
- Signal slew: a select net of about 120 loads (net20594, driven by a
  BUFx10) at up to 360 ps at FF, and scan hops from spare flops at up to
  409 ps at SS. The flow's repairs judged them on placement and global
  route estimates, without a margin.

The fixes are in the fourth pass (full_pass_4.rst): far sinks and late
leaves that hold port registers are moved after the tree is built
(``flow/cts_sinks.tcl``), global-route repair aims 20% inside the slew and
capacitance limits, and an ECO stage on the routed database repairs what
still misses in a sign-off mode.
