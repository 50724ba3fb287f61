First placement on the planned floorplan
========================================

RTL of commit 6aef4dc (with register-port edits that landed in 5e50404) at
``TRACKER_DEPTH`` = 24 and the flow of commit 6910d98 (constraints, floorplan,
macro and pin placement, power grid), run through detailed placement at 8
threads. No scan swap, spares or ``repair_timing`` yet.
Timing is at SS with ideal clocks, 5% derates and 33 ps setup uncertainty.

.. code-block:: text

   wns max -126.82
   tns max -112243.88
   worst slack min -5.65
     -126.8  u_lookup.u_tag_w1.u_macro/rd_out[34]   u_lookup.line_valid[114][1]$_SDFFCE_PN0P_/D
     -126.6  u_lookup.u_tag_w2.u_macro/rd_out[35]   u_lookup.line_valid[32][2]$_SDFFCE_PN0P_/D

Diagnosis
---------

* 1,896 endpoints fail. About 1,000 are valid bits, 714 are PLRU bits, the
  rest tracker state (permit, free count, request table). All start at a tag
  macro output.
* On the worst path the macro's derated clock-to-output is 240 ps, three
  buffers on ``rd_out[34]`` take 227 ps (about 120 loads), a 12-level AND/OR
  chain takes about 460 ps and the hit fan-out 100 ps. Bits 34 and up hold
  the stored context, which selects the epoch table right after the macro.
* A second family runs from the way-select register in the control region
  to the way multiplexers of all four slices (-92 ps in slice 2).
* Global routing shows no overflow (M2 25%, M3 30%).
* Utilization is already 46% at placement, before scan, tree, repair and the
  macro hold buffers. The control region is overfull and spills into the
  bands of slices 1 and 2, while the channels, soft-blocked, hold no logic.

Fixes for the next run
----------------------

* RTL: read the epoch table by the lookup's own context in the tag cycle
  (a hit needs the stored context to equal it anyway), and give each slice
  its own copy of the way-select register.
* Floorplan: size the core for the final cell area and add the width to
  the control region. Let the slice logic use the channels.
* Flow: scan swap, spares, stitching and ``repair_timing`` after placement.
