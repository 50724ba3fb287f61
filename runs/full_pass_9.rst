Ninth full pass: gated leaf buffers moved to their registers, at ee3ac8d
========================================================================

The eighth full pass (run record full_pass_8) failed only clock pin slew at
TT, 69.0 ps on six merge line registers whose gated leaf buffer stood 42 to
53 um away. At ee3ac8d the tree step moves such leaf buffers to their
registers (``clock_gated_leaf_moves`` in ``flow/cts_sinks.tcl``). This pass
kept the eighth pass's synthesis, floorplan and placement, whose inputs are
unchanged, and ran the tree step at 4 threads in a scratch work folder,
then global routing, detailed routing and the final stage at 12 threads
(``make final CORES=12``, 19:31 to 20:45), and ``make signoff CORES=12``
from 20:46.

.. figure:: full_pass_9.png

   A0's final database (``scripts/layout_png.py``).

The tree step moved 29 leaf buffers of the four slices' merge clocks:

.. code-block:: text

   [INFO FLW-1012] Clock sinks: gated leaf clkbuf_4_0__f_u_merge_s2.merge_clk moves from (425.0, 59.5) to (382.1, 52.8) with 1 dummy loads: farthest register 53.1 um before, 3.5 um after
   [INFO FLW-1012] Clock sinks: gated leaf clkbuf_4_7__f_u_merge_s0.merge_clk moves from (87.6, 54.1) to (45.1, 78.7) with 1 dummy loads: farthest register 69.2 um before, 4.2 um after
   [INFO FLW-1013] Clock sinks: 29 gated leaf buffers moved to their registers

The farthest register of a moved leaf was 42 to 69 um from its buffer
before and 1 to 23 um after. Measured on the globally routed databases with
both flow corners loaded, the worst register clock pin slew fell from 70.1
to 65.2 ps and the pins above 50 ps from 72 to 31 of 12,030, and no merge
line register is among the ten worst any more. Global routing ended with
no overflow (939,733 um), setup +2.1 ps and hold +15.0 ps against the
repair margin. On the routed database the ECO stage's sink check keeps no
far sink (``Clock siblings: 0 sinks to move to a nearer leaf, 0 far sinks
kept``, 18 in the eighth pass).

.. list-table:: Stage times (the flow's elapsed times)
   :header-rows: 1

   * - stage
     - time
   * - clock tree (4 threads, beside A1's sign-off of the eighth pass)
     - 43 min 54 s
   * - global routing
     - 11 min 36 s
   * - detailed routing (25,811 markers, 3,156 after the first iteration, 0 at the end)
     - 51 min 29 s
   * - final report
     - 7 min 0 s

A0's final database has the SHA-1
``afd841290dfd0c0c3b6222dbc2c4139a1edeeae7``.

Sign-off of A0
--------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 420 s
           fail slew/func/FF: 18 pins over; worst _121269_/A1 0.3277 ns (at most 0.32), _119905_/A1 0.3276 ns (at most 0.32)
           fail slew/shift/FF: 18 pins over; worst _121269_/A1 0.3277 ns (at most 0.32), _119905_/A1 0.3276 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed, 1648 s
           fail pending/*: nothing fails under the pending row rmac:clocks: remove the row
   figures: bench_hit_gbps=57.66 bench_hit_latency_cycles=5 synth_cells=75825 die_area_um2=85651 core_area_um2=82530 cell_area_um2=11951 wire_length_um=7.8808e+05 power_mw=142.1 period_ns=1.11 setup_slack_ns=0.001513 hold_slack_ns=0.00429 timed_endpoints=55032 exceptions=8 excepted_endpoints=1864 max_delays_ns=1.111
   SIGNOFF FAIL rmac (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock class is closed: clock pin slew at TT is 44.5 ps at worst (60
allowed, 69.0 ps in the eighth pass), and the port registers stay within
46.8 / 38.3 / 36.2 ps of the mean at SS / TT / FF. The clocks check failed
only on the pending row of the eighth pass, which is now removed. A new
miss came up instead: signal slew at FF is 327.7 ps on 18 pins (320
allowed), all loads of ``net16626``, a net of 113 loads driven by the
placement repair buffer ``place16677`` (BUFx10, LVT); it was 302.1 ps at
worst in the eighth pass. Setup slack is +1.5 ps at SS and hold +4.3 ps
at FF. Every other check passed.

Not run or not finished here: the project's scripts on this database, A1
on it (its build was under way beside A0's sign-off when the session's
work had to land), and the hand-off views. The slew miss is the next work,
in the repair after placement or as an ECO on the routed database.
