First clock tree (stopped in hold repair)
=========================================

``make cts CORES=6`` on the placed database of run place_3 (RTL f507d64,
flow 91c9ef8). The pre-CTS hook took the 20 macro clock pins off the net,
the tree was built, the macros were hung on nearby register-tree leaves and
the SDC was read again for the post-tree repair. The step stopped in hold
repair:

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0099]  Sinks 53
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 6589
   [INFO CTS-0102]  Path depth 8 - 9
   ...
   [INFO RSZ-0094] Found 128 endpoints with setup violations.
          0* | ... | -269.694 | ... |    128 | u_slice_s0.g_store\[1\].u_store_gate.u_icg/ENA
   [INFO RSZ-0046] Found 5838 endpoints with hold violations.
           0 | ... | -236.374 | -209358.109 | spare_220_flop/SI
   [INFO RSZ-0032] Inserted 18325 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

* The tree builder put the 53 clock-gate and spare-flop clock pins on a
  tree of their own, 3 to 4 buffers deep, while the registers sit 8 to 9
  deep. Every gated register group therefore gets its clock about five
  buffer levels early.
* The clock gates' enables are launched by registers on the deep tree and
  captured by gates on the shallow one, so all 128 setup misses are
  clock-gate enable checks in the response and write-through slices
  (-270 ps).
* Paths from late registers to early ones fail hold by up to 236 ps. Most
  are scan shift paths (``scan_en`` is free in the flow's mode), the worst
  into a spare flop, whose clock pin is also on the shallow tree.
* The 20 macro clock pins were hung on register-tree nets whose drivers
  lie 2.6 to 32.4 um away, so the macro part of the plan worked. One data
  macro (``u_data_w0_s0``) is 32 um from its driver.

Next steps
----------

* Build the gated branches in the register tree and balance them with it
  (clock gates as sinks of the register tree, with their gated nets listed
  for the builder), and put the spare flops on the register tree.
* Then judge hold again before any hold repair; the remaining scan hops
  between distant flops may need chain reordering rather than buffers.

No later stage was run. The placement results of run place_3 stand.
