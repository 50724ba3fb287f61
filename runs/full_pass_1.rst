First full pass
===============

``make signoff CORES=8`` from a clean clone of ba58c4e, with the tie net
names of 7b2b899 and the crossing entries of bba11af taken in before the
stages that read them ran. The flow went through synthesis, placement, the
clock tree, global and detailed routing on M2 to M7. This record covers the
stages up to global routing; the sign-off run follows once the layout is
finished.

Clock tree
----------

The tree used the settings measured on the placed database (SLVT BUFx12
leaves, BUFx24 root, sinks clustered by 20 within 50 um, clock gates by 4),
the macro clock pins were hung one buffer ahead of the register leaves, and
the SDC was read again with the tree built. Setup repair, then hold repair
with the RVT delay cells, followed:

.. code-block:: text

   [INFO RSZ-0094] Found 71 endpoints with setup violations.
          0* | ... | -280.862 | -139739.5 | -1968.7 |  71 | scan_out[14]
      final  | ... | -199.775 | -139405.7 |  -199.8 |   1 | scan_out[14]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 5182 endpoints with hold violations.
           0 | ... | -321.965 | -213285.156 | spare_138_flop/SE
       final | ... | -162.618 |   -3944.680 | spare_219_flop/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock-gate enables no longer miss: the store gates' enables were the
128 misses of the first tree, and they now start from registers. What is
left comes from register clock arrivals that the tree spreads too far:

* A branch of the register tree drives about 50 leaf buffers through one
  wire buffer (217 fF on one net), and the registers below it are clocked
  up to 824 ps, against a mean of about 500 ps. Measured at the slow corner
  on a copy of the tree built from the same placed database (with the spare
  flops taken off the net and hung on the tree afterwards), the 11,954
  ``core_clk`` flops, spares included, fell in 50 ps bins as follows: 384 at 450 ps, 5,378 at 500, 4,647 at 550, 895
  at 600, 147 at 650, 372 at 700, and 131 from 750 to 900 ps.
* Most spare flops stand alone in areas without logic. On a tree built the
  same way from the previous placement (f507d64), 158 of 267 were clocked
  40 to 380 ps after the mean of 500 ps. Hanging them on register leaves
  after the tree, or behind leaf buffers of their own, did not cure it on
  the copy above (the late branch clocks the nearest leaves late too), and
  that change was not kept.
* Chains 0 and 14 start and end on spare flops, so ``scan_in[0]`` and
  ``scan_out[14]`` sit on the late spares. ``scan_out[14]`` is the setup
  miss above, and every worst hold miss is a spare flop's scan input or
  test enable.

Global routing
--------------

Global routing had no overflow (13.7% of the M2 to M7 resources used,
937,856 um of wire). The repair that follows it left setup at -159.5 ps on
``scan_out[14]`` alone (199 endpoints before) and hold at -219.8 ps
(``spare_140_flop/SI``, TNS -3,496 ps, 789 endpoints before). That hold
repair took 33 minutes of the 46-minute stage.

.. code-block:: text

   M2  21.69%   M3  26.06%   M4  11.96%   M5  7.57%   M6  10.17%   M7  0.14%
   [INFO GRT-0018] Total wirelength: 937856 um
