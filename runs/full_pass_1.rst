First full pass
===============

``make signoff CORES=8`` from a clean clone of ba58c4e, with the tie net
names of 7b2b899 and the crossing entries of bba11af taken in before the
stages that read them ran. The flow went through synthesis, placement, the
clock tree, global and detailed routing on M2 to M7, fill and the final
report. The routed layout was then lost before sign-off read it (see the
last section), so this pass has no sign-off verdict.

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

Detailed routing
----------------

Detailed routing on 8 threads took 3 hours 32 minutes and 38 GB of memory,
and ended with 2 markers:

.. code-block:: text

   iteration   0: 30,660 markers (M2 eolKeepOut 11,154, M2 Recheck 5,027, M2 Short 2,798)
   iteration   1:  4,079
   iteration   2:  2,953
   iteration   3:     79
   iteration   7:      2, unchanged to iteration 64
   violation type: Metal Spacing
     srcs: inst:u_lookup.u_tag_w0.u_macro net:u_lookup.u_tag_w1.read_data\[0\]
     bbox = (279.4160, 74.4000) - (279.4400, 74.4480) on Layer M4
   (and the same between u_tag_w2 and u_tag_w3 at x = 299.44)

The first three iterations took 2.5 hours, most of it on M2 end-of-line
keep-outs at cell pins. The two markers are the same fault twice: the tag
macros of a column abut, and a macro's lowest pin (``rd_out[0]``) is 0.048
um above its bottom edge, too close to the macro below. The wire length
was 794,568 um. The final report's static analysis, fed over all top
straps, read 1.37% of drop on the last net it printed (``VSS``); sign-off's
drop at the bump sites was not reached.

On the globally routed netlist, which detailed routing does not change,
sign-off's structure (7 of 7) and crossings (7 of 7, 3,404 crossings, all
listed) passed. Its equivalence and RTL checks were stopped after a few
minutes, because together with the router they took the machine to its
47 GB of memory.

The layout was lost
-------------------

To run the scan shift and reset simulations, which were finished while the
flow ran, the recipe of ``make signoff`` was stopped once the final stage
was done, the clone was brought to d5fa387 and ``make signoff`` was started
again. Its stage check then cleared placement and every stage after it:

.. code-block:: text

   stage synth: inputs unchanged, kept
   stage floorplan: inputs unchanged, kept
   stage place: inputs changed or never built, cleared 18 files

``scripts/stages.py`` records a stage with the inputs it saw at the check
that started the run, because files may change while a stage runs. The
corrected ``flow/spares.tcl`` had been copied into the clone after that
check and before placement read it, so placement was built from it while
its record named the old file. The tool did what it is meant to do. The
lesson is for the run: a checkout's inputs are never changed while its
flow runs; a change goes into a new commit and a new run.

Changes for the next pass
-------------------------

Commit 773ca7a carries what this pass showed, each from its own finding
above:

* the stacked tag macros stand one grid step (2.16 um) apart, which removes
  the cause of both routing markers;
* a spare flop at a chain end trades places with the nearest flop, so no
  port sits on a spare flop;
* global routing leaves half of M2 free, and the router stops after 24
  iterations instead of 64.

The late register-tree branch and the lone spare flops are not solved by
these; they are the first item of timing closure.

What was not run
----------------

The full ``signoff run``, the project's own scripts on a final netlist
(scan shift, four-state reset, final utilization, spare coverage, Vt mix),
IR drop at the bump sites, DRC, LVS, gate-level simulation and timing at
the slow, typical and fast corners. No pending list is written, since no
run has said what fails.
