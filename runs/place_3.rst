Placement of the timing-fixed RTL
=================================

RTL of commit f507d64 (epoch bump, valid bits and victim choice off the
compare cycle, per-slice way select, sweep stale test in its own stage) and
the flow of commit 91c9ef8, built by ``make place CORES=8`` into
``build/rmac``. Slow and fast corners, ideal clocks. The picture
``place_3.png`` is drawn from ``3_place.odb`` by ``scripts/layout_png.py``.

.. code-block:: text

   repair_timing -repair_tns 100 -setup -verbose
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
          0* | ... |  -38.742 | ... |     11 | scan_out[13]
       final | ... |    0.082 | ... |      0 | u_tracker.snapshot\[43\]$_SDFFE_PN0P_/D

   (flow/report_place.tcl on 3_place.odb, SS, placement parasitics)
   wns max -1.14
   tns max -1.46
   worst slack min -10.20
     -1.1  rsp_ready      u_tracker.snapshot[8]$_SDFFE_PN0P_/D

Diagnosis
---------

* Before setup repair the worst paths were the two scan outputs whose
  chains end at the east end (-38.7 ps) and ``rsp_ready`` into the
  tracker's response snapshot.
* After repair the flow's own report, which reloads the SDC and
  re-estimates the wires, reads -1.1 ps on three endpoints, all from
  ``rsp_ready``. Its 390 ps input budget plus 100 ps of wire from the
  south pin leave about 550 ps for the credit logic and the snapshot load.
  This is inside the 5% bar of -55 ps and is left for the repair after the
  clock tree, where the port budget counts from the mean arrival.
* The compare-cycle families of the first placement are gone. The worst
  path from a tag macro now ends at the tracker's allocate permit with
  +8.3 ps after repair, and the worst through a data macro at a slice's
  response register with +292 ps:

  .. code-block:: text

     u_tracker.permit$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_R) 1019.43 1011.10    8.33 (MET)
     u_slice_s3.rsp_data[74]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1014.70  722.50  292.19 (MET)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place 2
     - place 3
   * - cells after synthesis (logic, buffers and ties)
     - 71,017, 9,275
     - 67,216, 8,593
   * - cell area at synthesis
     - 9,226 um2
     - 8,824 um2
   * - WNS / TNS at SS after repair (flow report)
     - +5.1 / 0 ps
     - -1.1 / -1.5 ps
   * - hold at FF, ideal clocks
     - -10.2 ps
     - -10.2 ps
   * - utilization at global placement
     - 44.2%
     - 43.8% (plan 44 +/- 2%)
   * - global-route overflow
     - 0
     - 0 (12.8% of resources used, 877,667 um of wire)
   * - spares
     - 276 clusters, 2.40%, worst 19.0 um
     - 267 clusters, 2.39% of 10,917 um2, worst 19.45 um
   * - scan chains
     - 15 of 796 or 797, one of 49
     - 15 of 796 or 797, one of 49
   * - SLVT share
     - 9.2%
     - 3.4% of 77,767 cells

The project's checks on this database all pass:

.. code-block:: text

   PASS coverage: worst point (67, 56) is 19.45 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 260.8 um2 is 2.39% of 10917 um2 of cells (2% wanted)
   PASS utilization 43.8% (cells 10860 um2, macros 25281 um2, core 82530 um2, plan at global placement 44 +/- 2%)
   PASS macro orientation: 10 channels, 6 abutted backs []
   PASS pin sides: west 112, north 1306, south 1215, 0 misplaced []
   PASS scan chains: lengths [796, 797, ..., 797, 49], 0 scan flops off chain, 0 plain flops []
   PASS vt: RVT 66503, LVT 8616, SLVT 2648, other 0, SLVT 3.4% of 77767 cells (35% allowed)

Not checked here: the clock tree, hold with a real tree, routing and
everything after it.
