Hand-off views of release 1.0
=============================

``make -j2 views CORES=4`` ran in the release run's clone at 3505052 (run
record "Release run: make signoff at 3505052, A0 stages from a clean build
at 1a4686c"), with an empty views folder, once A1 was built and while A1's
sign-off ran beside it, from 19:13 to 19:29 (16 min 7 s, 2.4 GB at most).
It ended with status 0, with every view of both revisions made from that
run's final databases and read back.

``make views`` first brought ``final`` and ``a1`` up to date: every A0
stage was kept ("inputs unchanged, kept"), and A1's ECO stage was kept by
the digests of its inputs (``A1 ECO stage: inputs unchanged``), so nothing
of A1 was built again (the previous ``make views``, run record views_4,
rebuilt it on a file date).

Read-backs, as the targets logged them (A0, then A1):

.. code-block:: text

   PASS build/views/rmac.gds: top cell rmac, 578.880 x 147.960 um as in build/views/rmac.lef, 209 cells
   views: rmac_slow.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_typical.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_fast.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac.spef has the net of every loaded driver, and 2391 drivers have no load
   worst slack max 6.71
   views: rmac.v with 88142 cells, rmac.spef and rmac_func.sdc with 2 clocks
   worst slack max 484.56
   views: rmac.v with 88142 cells, rmac.spef and rmac_shift.sdc with 2 clocks

   PASS build/views/a1/rmac.gds: top cell rmac, 578.880 x 147.960 um as in build/views/a1/rmac.lef, 209 cells
   views: rmac_slow.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_typical.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_fast.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac.spef has the net of every loaded driver, and 2359 drivers have no load
   worst slack max 6.71
   views: rmac.v with 88142 cells, rmac.spef and rmac_func.sdc with 2 clocks
   worst slack max 484.51
   views: rmac.v with 88142 cells, rmac.spef and rmac_shift.sdc with 2 clocks

The A0 views have the sizes of run records views_2 and views_4 (GDS
131,492,618 bytes, LEF 521,761, netlist 10,793,399, SPEF 145,566,841), as
A0's final database is the same. A1's GDS (131,565,210 bytes) and SPEF
(145,685,045) differ from the trial's of views_4, since the rule-check
rounds rerouted 13 of its nets; its LEF equals A0's byte for byte
(``cmp``), and its netlist is A1's final netlist (10,794,918 bytes).

The STA-1212 warnings of the read-back come from the kit's Liberty files
(timing groups from output ports), as before.
