Third full pass (in progress)
=============================

A clean clone of 17ef04b, which adds to the second pass a clock buffer for
each macro (macro_clock_1.rst) and a buffer on each scan port. Synthesis
and floorplan were taken from the second pass, whose inputs they share
(the stage digests of ``scripts/stages.py`` agree); placement, the clock
tree and global routing were run in the clone at 4 threads (``make cts
CORES=4``, then the flow's ``grt`` target), and the routing stage record
was written after global routing, so that ``make signoff`` in the clone
rebuilds only detailed routing and what follows. Detailed routing and
sign-off are still to run.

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
