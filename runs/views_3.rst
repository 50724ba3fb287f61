Hand-off views of revision A1, from the trial database
======================================================

A1's views were made from the final database of the A1 trial of run record
"Revision A1, routed with every other net held" (A0 at 34a5a4c, ``eco/`` at
bcda3b5), in that trial's working copy: the view files of
``build/views/a1`` were named as make targets at ``-j1`` and ``CORES=4``
(``make build/views/a1/rmac.gds ... build/views/a1/read/sta_shift.log``),
so make ran no flow stage. It ran beside the clean rebuild's detailed
routing, from 08:45 to 08:59, and ended with status 0. Every view was made
and read back. ``make views`` itself was not run here.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
   * - GDS
     - ``rmac.gds``
     - 131,561,922
   * - abstract
     - ``rmac.lef``
     - 521,761
   * - Liberty, slow / typical / fast (one corner per session)
     - ``rmac_slow.lib``, ``rmac_typical.lib``, ``rmac_fast.lib``
     - 2,151,158 / 2,148,464 / 2,147,586
   * - netlist
     - ``rmac.v``
     - 10,794,918
   * - parasitics (the flow's final extraction)
     - ``rmac.spef``
     - 145,679,854
   * - SDC, functional / scan shift
     - ``rmac_func.sdc``, ``rmac_shift.sdc``
     - 1,150,092 / 1,163,315

Read-backs, as the targets logged them:

.. code-block:: text

   views: /var/cache/rmac-run7/build/views/a1/rmac.lef with 2635 pins
   PASS build/views/a1/rmac.gds: top cell rmac, 578.880 x 147.960 um as in build/views/a1/rmac.lef, 209 cells
   views: rmac_slow.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_typical.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_fast.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac.spef has the net of every loaded driver, and 2359 drivers have no load
   worst slack max 6.72
   views: rmac.v with 88142 cells, rmac.spef and rmac_func.sdc with 2 clocks
   worst slack max 484.50
   views: rmac.v with 88142 cells, rmac.spef and rmac_shift.sdc with 2 clocks

No read-back printed a warning. The abstract has A0's size (521,761 bytes,
as A0's) and the same 2635 pins, as a metal-only change should. A1 has
2359 drivers without a load against A0's 2391: the 34 spare cells that the
ECO took now drive loads.

Each corner's model is written in a session with that corner alone. The
clock-to-output of the first clocked output arc (``fd_ready``, smallest
load and slew) reads 645.7 ps in the slow model, 487.4 in the typical and
402.1 in the fast, so the fast model carries its own corner's delays, not
the slow corner's.

These views are preliminary: the views handed over are those of the run
that signs A1 off.
