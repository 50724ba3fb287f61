make views end to end, on the trial databases
=============================================

``make -j2 views CORES=4`` ran in the working copy of the seventh pass and
the A1 trial (A0 at 34a5a4c, ``eco/`` and ``Makefile`` at bcda3b5; run
records Seventh full pass and Revision A1, routed with every other net
held) after its views folder had been removed, from 10:35 to 11:38
(1 h 3 min, 7.8 GB at most). It ended with status 0, with every view of
both revisions made and read back.

``make views`` first brings ``final`` and ``a1`` up to date. A0's stages
were all kept ("inputs unchanged, kept"), but A0's final database got a
new file date in the ``final`` step, and A1's rules follow make's file
dates, so A1's ECO stage, final stage and GDS ran again (about 35 minutes
at 4 threads). Its result is the trial's: A1's GDS is 131,561,922 bytes as
before, the same 71 nets were routed (124, 5, 4, 3, 3 and 0 router
markers, as in the trial), and the read-back figures below equal
those of run record Hand-off views of revision A1, from the trial
database. A1's rules rebuilding on a file date alone, where A0's stages
compare content, costs time but builds nothing wrong; it is listed as a
weakness.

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
   worst slack max 6.72
   views: rmac.v with 88142 cells, rmac.spef and rmac_func.sdc with 2 clocks
   worst slack max 484.50
   views: rmac.v with 88142 cells, rmac.spef and rmac_shift.sdc with 2 clocks

No read-back printed a warning. The A0 view files have the sizes of run
record views_2 (GDS 131,492,618 bytes, LEF 521,761, netlist 10,793,399,
SPEF 145,566,841), and A1's those of views_3.

These views come from the seventh pass's A0 database and the trial's A1
database, not from the release run; the views handed over are those of the
run that signs each revision off.
