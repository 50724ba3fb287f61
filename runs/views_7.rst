Hand-off views of the tenth full pass
=====================================

``make -j2 views CORES=4`` ran in the working folder once A1 was built on
the tenth full pass's A0 database (run record full_pass_10), beside A1's
sign-off and a CI run, from 03:11 to about 03:26, with status 0. The views
folder held release 1.0's views; every view of both revisions was written
again from the tenth pass's final databases (A0 ``4aa702dc``, A1
``436163544f``) and read back.

``make views`` first brought ``final`` and ``a1`` up to date: every A0
stage was kept ("inputs unchanged, kept"), and A1's sources were made
again and found equal to the built copy.

Read-backs, as the targets logged them (A0, then A1):

.. code-block:: text

   PASS build/views/rmac.gds: top cell rmac, 578.880 x 147.960 um as in build/views/rmac.lef, 206 cells
   views: rmac_slow.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_typical.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_fast.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac.spef has the net of every loaded driver, and 2548 drivers have no load
   worst slack max 6.53
   views: rmac.v with 88031 cells, rmac.spef and rmac_func.sdc with 2 clocks
   worst slack max 477.81
   views: rmac.v with 88031 cells, rmac.spef and rmac_shift.sdc with 2 clocks

   PASS build/views/a1/rmac.gds: top cell rmac, 578.880 x 147.960 um as in build/views/a1/rmac.lef, 206 cells
   views: rmac_slow.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_typical.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_fast.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac.spef has the net of every loaded driver, and 2514 drivers have no load
   worst slack max 6.52
   views: rmac.v with 88031 cells, rmac.spef and rmac_func.sdc with 2 clocks
   worst slack max 468.84
   views: rmac.v with 88031 cells, rmac.spef and rmac_shift.sdc with 2 clocks

Sizes: A0 GDS 131,350,948 bytes, LEF 521,761, netlist 10,786,559, SPEF
145,139,908; A1 GDS 131,411,214, netlist 10,788,190, SPEF 145,236,289, LEF
521,761. Liberty SHA-1: A0 slow ``86946172``, typical ``35b4ea63``, fast
``cbd32704``; A1 slow ``5ef0575c``, typical ``5733bf2a``, fast
``4b774e07``. Each corner's model is written in a session with only that
corner loaded, from the functional SDC without ``set_driving_cell``.
