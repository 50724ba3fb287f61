Second full pass (in progress)
==============================

``make route CORES=8`` from a clean clone of 773ca7a, which carries the
fixes of the first pass: stacked tag macros 2.16 um apart, no chain ending
on a spare flop, half of M2 held back in global routing and at most 24
detailed-routing iterations. Nothing in the clone was changed while it ran.
This record covers placement, the clock tree and global routing; detailed
routing, the final stage and ``make signoff`` follow in the same clone.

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

Setup is met at global routing too. Hold repair brought the worst miss from
-206.1 to -121.3 ps (TNS -2.8 ns), all on spare flops' scan inputs, and
stopped there. These are the flow's estimates at the flow's corners, not
sign-off's. Detailed routing started at 08:15 and was cut off by the end
of the working session; it resumes from the saved global-routing stage.
