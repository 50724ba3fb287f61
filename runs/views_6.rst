Hand-off views from the single-call release run
================================================

``make -j2 views CORES=4`` ran in the clone of the run record "Release run:
one make signoff from a clean checkout of 3505052", with an empty views
folder and an empty ``HOME``, once A1 was built and while A1's sign-off ran
beside it, from 01:23 to 01:39 (15 min 55 s, 2.4 GB at most). It ended
with status 0, with every view of both revisions made from that run's
final databases and read back.

``make views`` first brought ``final`` and ``a1`` up to date: every A0
stage was kept ("inputs unchanged, kept"), and A1's ECO stage was kept by
the digests of its inputs (``A1 ECO stage: inputs unchanged``).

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

The six Liberty models have the SHA-1 of those of run record views_5
(A0 slow ``2b47a044``, typical ``7772c607``, fast ``2cdb2cdd``; A1 slow
``4e3e55b7``, typical ``63770796``, fast ``e780df49``), and the other views
their sizes (A0: GDS 131,492,618 bytes, LEF 521,761, netlist 10,793,399,
SPEF 145,566,841; A1: GDS 131,565,210, SPEF 145,685,045, netlist
10,794,918; A1's LEF equals A0's byte for byte, by ``cmp``).

Each corner's model is written in a session with only that corner loaded,
from the functional SDC without ``set_driving_cell``. As a probe of that,
the first clock-to-output arc of the models (``fd_ready``, the clock's
insertion delay included) begins at 645.6 ps at the slow corner, 487.4 ps
at the typical and 402.1 ps at the fast one.
