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

A first reading blamed a separate shallow tree for the clock gates. A second
look, with the arrivals measured on copies of the tree before any repair,
showed otherwise:

* The tree builder sends every clock pin that is not a register's, such as a
  clock gate's ``CLK``, to its "macros" net on purpose. The 53 sinks left on
  ``core_clk`` are exactly the 53 clock gates; the registers and all 267
  spare flops are on ``core_clk_regs``.
* "Path depth 3 - 4" counts only the buffers to the gate, before the latency
  balancer adds its delay buffers. Counted from the port, gated registers sit
  12 to 16 buffers plus the gate deep, ungated ones 16, and their mean
  arrivals are 724 and 755 ps.
* The real fault is the spread of the register tree. Arrivals run from 322
  to 884 ps (563 ps of skew at the slow corner): ungated registers up to
  856 ps, spare flops up to 884 ps, clock gates at a mean of 558 ps.
* The 128 setup misses are clock-gate enables launched by late registers
  (about 777 ps) and captured at gates clocked at about 431 ps.
* The worst hold miss is a port path: ``scan_in[0]`` to ``spare_220_flop/SI``
  at -236 ps. The input delay counts from the mean arrival (652 ps) while
  that flop is clocked at 865 ps, which is also far outside the 55 ps window
  for registers on port paths.
* The 20 macro clock pins were hung on register-tree nets whose drivers
  lie 2.6 to 32.4 um away, so the macro part of the plan worked. One data
  macro (``u_data_w0_s0``) is 32 um from its driver.

Variants measured before repair
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - as run
     - ``-no_insertion_delay``
   * - buffers to ungated registers and spares
     - 16 and 16 to 18
     - 12 and 12 to 14
   * - mean arrival of ungated, gated and spare flops
     - 755, 724, 794 ps
     - 611, 814, 650 ps
   * - setup WNS (violators)
     - -270 ps (128)
     - -170 ps (232)
   * - hold WNS (violators, no margin)
     - -236 ps (4,087)
     - -276 ps (2,012)

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed
nothing. ``-no_insertion_delay`` leaves the gated groups 200 ps late and was
rejected. A tree of BUFx12 buffers saved one level; its slacks were not read.

Tree settings measured afterwards
---------------------------------

A second set of tree builds on copies of the placed database, each judged by
the same arrival report before repair, ``core_clk`` registers only (ungated,
gated and spare flops), slow corner:

.. list-table::
   :header-rows: 1

   * - settings added to the builder's defaults
     - register arrivals min to max (p5 to p95)
     - mean ungated / clock gates
     - setup WNS (violators)
     - hold WNS (violators)
   * - none (as run, BUFx24 RVT)
     - 662 to 884 ps (688 to 777)
     - 756 / 558 ps
     - -270 ps (128)
     - -236 ps (4,087)
   * - BUFx12 LVT leaves, BUFx24 LVT root
     - 563 to 773 ps (605 to 664)
     - 651 / 487 ps
     - -203 ps (124)
     - -184 ps (3,879)
   * - as above, with sinks clustered by 20 within 50 um, buffers every
       100 um, and clock gates clustered by 4 within 50 um
     - 491 to 662 ps (504 to 615)
     - 533 / 406 ps
     - -188 ps (123)
     - -207 ps (3,239)
   * - the same with SLVT buffers
     - 448 to 620 ps (466 to 524)
     - 500 / 368 ps
     - -169 ps (118)
     - -204 ps (3,050)

* The latency balancer, not the register tree, sets the insertion delay. Its
  target is the latest clock gate, and the gates' default clusters span about
  168 um. Clustering the gates within 50 um cut its delay buffers from 36 to
  23.
* About 180 ps is spent before the tree starts, on repeaters from the west
  clock pin to the tree's root at mid-strip. The specification puts the clock
  pin on the west edge, so that part stays.
* The remaining worst hold paths are ``scan_in[0]`` into a spare flop
  (-207 ps) and the write data of one data macro hung on a late leaf
  (-145 ps). The worst setup paths are still clock-gate enables, whose gates
  are clocked about 130 ps early. Neither is set by the tree settings.
* Each variant ran once. Allow about 30 ps between runs. No variant was run
  through repair. The plan uses RVT clock buffers, so LVT or SLVT ones would
  change the plan's Vt rule for the tree. The flow still has the builder's
  defaults.

Next steps
----------

* Shorten and flatten the register tree, starting from the BUFx12 tree,
  and judge it by the same arrival report before any repair.
* Keep the flops next to ``scan_in`` and ``scan_out`` on early leaves, or
  reorder the chain ends, so that port paths stay within 55 ps of the mean.
* Give the clock-gate enables their slack back, by moving the gates to
  earlier taps after the tree as is done for the macros, or by shortening
  the enable logic.

No later stage was run. The placement results of run place_3 stand.
