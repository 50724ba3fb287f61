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

A1's build and sign-off were still running when this part of the record
was written.
