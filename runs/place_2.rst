Placement with scan, spares and setup repair
=============================================

RTL as it stood between commits 380c093 and 4bea8b3 (a working-tree state part
way through the compare-cycle changes of the later commit), flow of commit 91c9ef8 with the scan hooks, spares, resized outline
and ``repair_timing`` after detailed placement. 8 threads, slow and fast corners, ideal clocks.

.. code-block:: text

   repair_timing -repair_tns 100 -setup -verbose
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -34.935 | ... scan_out[13]
       final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    5.129 | ... u_lookup.line_valid\[206\]\[3\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

What changed from the first placement
-------------------------------------

* The soft blockages over the channels were removed. The way multiplexers,
  merge logic and macro drivers now sit in the channels, as planned, and the
  control region no longer spills into the slices. Global placement took
  9.5 minutes against 14.
* The core grew to 574.56 x 143.64 um for 12,800 um2 of final cells, all of
  the extra width going to the control region (123.04 um wide).
* In the flow's own mode (``scan_en`` free) the SDC timed ``scan_en`` at the
  core period, which made 11,910 scan-enable pins fail at -464.6 ps in the
  first attempt. It now carries a ``set_max_delay`` of the shift budget with
  its reason. Sign-off's modes hold ``scan_en`` by case analysis.
* Spare cells are ``dont_touch``, so ``global_connect`` skipped them and left
  3,864 supply pins open. The spare hook now connects them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - logic cells, buffers (synthesis)
     - 70,660, 8,041
     - 71,017, 9,275
   * - scan flops
     - none
     - 11,719 in 15 chains of 796 or 797 and one of 49
   * - core
     - 556 x 139 um
     - 574.56 x 143.64 um
   * - utilization at placement
     - 46.0%
     - 44.3% (11,274 um2 of cells)
   * - WNS before / after ``repair_timing`` (SS)
     - -126.8 / not run
     - -34.9 / +5.1 ps
   * - TNS after repair
     - -112,244 ps
     - 0
   * - hold, ideal clocks (FF)
     - -5.7 ps
     - -10.2 ps
   * - global-route overflow
     - 0
     - 0 (M2 20%, M3 26%)
   * - spares
     - none
     - 276 clusters, 2.40% of cell area, worst point 19.0 um
   * - SLVT share
     - 18%
     - 9.2%

The worst path after repair runs from the tag-stage set index through the set
decode and the compare to ``u_lookup.line_valid[206][3]``, arriving at
1030.8 ps against 1035.9 ps required. Before repair only ``scan_out[13]`` and
``scan_out[14]`` failed, because those chains end at the east end, far from
their west-edge pins.

Not checked here: the clock tree, hold with a real tree, routing. The planned
utilization at placement is 44%, since about 1,650 um2 of tree, repair and
macro hold buffers come later.
