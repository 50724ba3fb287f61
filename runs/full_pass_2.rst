Second full pass
================

``make route CORES=8`` and then ``make signoff CORES=8`` from a clean clone
of 773ca7a, which carries the fixes of the first pass: stacked tag macros
2.16 um apart, no chain ending on a spare flop, half of M2 held back in
global routing and at most 24 detailed-routing iterations. Nothing in the
clone was changed while it ran. The first command was stopped during
detailed routing; the second kept every stage through global routing by
its recorded input digests and rebuilt detailed routing, the final stage
and the GDS, then ran the full ``signoff run`` and the project's own
scripts.

.. image:: full_pass_2.png

The final database drawn by ``scripts/layout_png.py``: macros in blue,
standard cells by density, spare cells in green.

Placement and scan
------------------

The chains now start and end on ordinary registers (chain 0 runs from
``u_slice_s0.fill_line[5]`` to ``u_slice_s0.g_store[4].line[37]``, chain 14
from ``u_slice_s3.fill_line[118]`` to ``u_slice_s3.rsp_data[81]``). With one
spare cluster fewer beside the spaced tag macros there are 266, 2.40% of
the cell area, with the worst point 19.1 um from a spare. Utilization at
global placement is 43.7%.

Clock tree and repair
---------------------

.. code-block:: text

   [INFO RSZ-0094] Found 69 endpoints with setup violations.
          0* | ... | -131.074 | ... |  69 | u_slice_s3.u_out_gate.u_icg/ENA
      final  | ... |    0.557 | ... |   0 | scan_out[12]
   [INFO RSZ-0046] Found 5521 endpoints with hold violations.
           0 | ... | -388.221 | -224697.250 | spare_202_flop/SI
       final | ... | -238.960 |   -7801.340 | spare_202_flop/SI

Setup is met after the tree, with no port on a spare flop. Before repair
the worst path was the ``rsp_ready`` port into a response slice's output
clock gate, which repair closed. Hold still misses on the scan inputs of
spare flops clocked late by the tree, as in the first pass. The cells come
to 12,317 um2 (fill and decaps left out), 45.6% of the core, by
``scripts/check_floorplan.py`` on ``4_1_cts.odb``.

Global routing
--------------

No overflow. With half of M2 held back, its demand fell from 351,690 to
289,834 and M4 took the difference (15.6% used, from 12.0%):

.. code-block:: text

   M2  26.95%   M3  26.14%   M4  15.62%   M5  7.61%   M6  10.54%   M7  0.12%
   [INFO GRT-0018] Total wirelength: 942334 um
   [INFO RSZ-0094] Found 210 endpoints with setup violations.
      final  | ... |    0.184 | ... |   0 | u_data_w1_s3.u_macro/wd_in[47]
   [INFO RSZ-0046] Found 782 endpoints with hold violations.
           0 | ... | -206.079 | -17069.781 | spare_202_flop/SI
       final | ... | -121.321 |  -2825.629 | spare_60_flop/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup repair ended at +0.184 ps. Hold repair, which runs after it, brought
the worst hold miss from -206.1 to -121.3 ps (TNS -2.8 ns), all on spare
flops' scan inputs, and stopped there. The setup figure above was taken
before hold repair: a probe of ``5_1_grt.odb`` afterwards (OpenROAD with
the slow corner alone, the ``func`` mode of the SDC, global-route
parasitics) reads setup WNS -235.4 ps and TNS -5,418 ps, worst
``u_merge_s0.merged_line[8]`` to ``u_data_w2_s0.u_macro/wd_in[8]``, a path
with 10 hold cells. These are the flow's estimates, not sign-off's.

Detailed routing
----------------

2 h 55 min at 8 threads, 38.2 GB peak, and no marker left after the
seventh iteration (the first pass ended with 2 at the stacked tag macros):

.. code-block:: text

   iteration 0: 27,671   1: 3,975   2: 3,015   3: 144   4: 18   5: 4   6: 4   then 0
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 798563 um.
   Total number of vias = 927525.
   Elapsed time: 2:54:46[h:]min:sec. CPU time: user 74936.04 sys 2019.96 (733%). Peak memory: 38186212KB.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

With half of M2 held back and the other fixes of 773ca7a, the first
iteration left 27,671 markers against 30,660 in the first pass, and the
run took 2 h 55 min against 3 h 32 min. By layer the wire is
M2 152,746 um, M3 317,428, M4 159,272, M5 80,415, M6 84,981 and M7 3,720.

Final stage
-----------

Fill, the final report and the GDS took 14 minutes. The flow's own drop
analysis, fed over all M9 straps, reads 1.34% on VDD and 1.68% on VSS at
the slow corner; sign-off's ``ir`` check with the bump sources is the
figure that counts. The final database holds 305,489 instances, of which
203,745 are fill and decap cells, 11,674 taps, 12,002 flops, 19,132 timing
repair buffers and 1,868 clock buffers and inverters.

Sign-off
--------

``signoff run signoff/rmac.toml`` read the final database, its GDS and
both netlists, every check in both modes at the slow, typical and fast
corners, in 2,976 s. The clone has no locked limits beside it, so ``lock``
compared nothing there; the limits it read are the committed copy.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 744 s
   FAIL  slack        29 of 36 items passed, 756 s
   FAIL  clocks       12 of 16 items passed, 2974 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rmac: run once with --record, and commit it
   figures: ... cell_area_um2=12125 wire_length_um=7.9856e+05 power_mw=141.68 period_ns=1.11
            setup_slack_ns=-0.28471 hold_slack_ns=-0.052624 ir_drop_pct=1.254 drc_violations=0 ...
   SIGNOFF FAIL rmac (not signed off): 24 passed; failed: slack, clocks, electrical, record;
            not applicable: lock, frozen, antenna, rebuilt, levels, faults

Passed: design, size, structure (38 listed unread inputs), bench (16 of
16), placement, coverage (lines 99.7%, branches 99.3%), crossings (3,404),
grid, equiv, macros, gatesim (12 runs on each netlist, each from three
random starts and from all ones), parasitics, corners, lvs (the kit has no
LVS deck: metal and vias traced to the cells' pins), mutants (30 of 30 and
19 of 20; the survivor is the epoch table's reset, shown unobservable at
the ports in mutants_2.rst), power (141.7 mW on the workload at TT, of
which the macros 123.2 mW), ir (1.24% on VDD, 1.25% on VSS, 8.8 mV, with
the bump sources), drc (0 markers on 174 of the die's 870 windows; 96,797
markers in 18 rules that stock blocks also break are not judged), rtl,
routing (0 opens, shorts or rule violations on 91,448 nets), exceptions,
constrained, sdc and goals (57.66 GB/s of hits, 5 cycles).

The ``record`` check erred because no figures had been recorded. A second
run on the same layout, ``signoff run signoff/rmac.toml --record`` (2,964
s), wrote ``runs/signoff.csv``, which is committed as that command wrote
it. It gave the same verdict on the other checks, and every figure of its
report equals the first run's but the RTL simulation time (3.85 s against
3.99 s).

The project's own scripts in ``make signoff``:

.. code-block:: text

   PASS utilization 45.7% (cells 12465 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   FAIL spare area 259.8 um2 is 0.52% of 50426 um2 of cells (2% wanted)
   PASS vt: RVT 77178, LVT 8749, SLVT 4123, other 0, SLVT 4.6% of 90050 cells (35% allowed)
   PASS scan shift: 16 chains, 12002 flops, 194 s
   PASS reset: no control output unknown after reset, 44 s
   make: *** [Makefile:95: signoff] Error 1

The spare area line was the script's fault: it counted 39,128 um2 of
decaps and fill as cells. Corrected (decaps left out, as in the
utilization), it reads ``PASS spare area 259.8 um2 is 2.08% of 12465 um2
of cells`` on the same database.

Violations by class
-------------------

Every miss is a row of ``signoff/pending``.

1. Setup into the data macros of slices 0 and 3: 251 of 26,225 endpoints
   at SS in ``func``, worst -284.7 ps, -13.7 ns in all (52 at
   ``u_data_w2_s3``, 47 at ``u_data_w3_s3``, 42 at ``u_data_w2_s0``, 41
   at ``u_data_w1_s0``, 37 at ``u_data_w0_s0``, 32 at ``u_data_w3_s0``).
   The four ways of a slice take the same write data, and their clocks
   were up to 403 ps apart (``u_data_w1_s3`` at 403 ps and
   ``u_data_w3_s3`` at 806 ps, ``u_data_w2_s0`` at 356 ps and
   ``u_data_w0_s0`` at 694 ps, at SS after the tree, in the probe of
   macro_clock_1.rst). Hold repair
   for the late macros put delay cells on the shared nets: the worst path
   has 10 of them, 0.90 ns, ahead of ``u_data_w2_s0/wd_in[8]``. Shift mode
   meets setup (+165.8 ps at SS).
2. The tree net that three data macros' clock pins were joined to
   (``clkbuf_leaf_183`` and ``clkbuf_leaf_184`` inputs, 639 and 546 ps of
   slew against 320): 18 pins over the slew limit at SS, 4 at TT and FF,
   and the hold misses of up to -52.6 ps at FF on the scan inputs of
   ``spare_60_flop``, ``spare_202_flop`` and ``spare_210_flop`` and on
   ``u_data_w3_s3/wd_in[82]``, captured under it. The macro clock buffers
   of macro_clock_1.rst remove this net's load.
3. Scan ports without a buffer: ``scan_in[3]`` and ``scan_out[15]``
   (electrical), and the -3.6 ps hold miss from ``scan_in[3]`` at SS.
   Fixed in the flow by 17ef04b.
4. Clock slew at TT: 80.2 ps against 60 at ``spare_66_flop/CLK``, 34 of
   12,002 clock pins, on leaf ``clknet_leaf_18_core_clk_regs`` (20 sinks);
   the cause is not yet traced.
5. Port skew of ``core_clk``: ``u_slice_s3.read_pointer[1]`` at 62.9 ps
   from the mean at SS and 56.1 at TT (55.5 allowed), 3 and 1 of 2,618
   port registers; the fast corner passes at 52.9 ps. Why its leaf is late
   is not yet traced.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (ba58c4e)
     - second pass (773ca7a)
   * - setup after global routing, flow's report after setup repair
     - -159.5 ps
     - +0.2 ps
   * - setup after global routing and hold repair, probe at the slow corner
     - not read
     - -235.4 ps
   * - hold after global routing, flow estimate
     - -219.8 ps
     - -121.3 ps
   * - detailed routing
     - 3 h 32 min, 2 markers left
     - 2 h 55 min, 0 markers
   * - sign-off setup, worst of both modes and corners
     - not run
     - -284.7 ps (func, SS)
   * - sign-off hold, worst
     - not run
     - -52.6 ps (func, FF)
   * - utilization at the final database
     - not reached
     - 45.7%

The flow reports setup at global routing after setup repair and before
hold repair, so its last setup figure (+0.2 ps) hid what hold repair
then cost. Read after hold repair, the globally routed database misses
setup by 235.4 ps on the same path that sign-off reads at -284.7 ps with
extracted parasitics. Setup is to be judged after hold repair from now on.

Hand-off views
--------------

The view files of ``make views`` were then made in the same clone from its
final database (each file target in turn, since ``views`` itself first
runs the flow's final stage): GDS, LEF (578.88 x 147.96 um, 2,635 pins),
netlist, SPEF (the flow's own extraction), Liberty at each corner in an
openroad session of its own, and an SDC for each mode. Each Liberty file
has the 2,635 pins, and the clock-to-output of ``rsp_valid`` at the
smallest load and slew falls from corner to corner as it should:

.. code-block:: text

   slow     rsp_valid from core_clk cell_rise first row 593.74823,598.02625,605.73193,...
   typical  rsp_valid from core_clk cell_rise first row 449.70728,452.48499,457.53851,...
   fast     rsp_valid from core_clk cell_rise first row 373.73956,375.73917,379.27576,...

The views are not committed and no sign-off check reads them yet.
