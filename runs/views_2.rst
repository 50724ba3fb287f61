Hand-off views of revision A0, from the seventh pass
====================================================

The A0 views were made again from the final database of the seventh full
pass (run record Seventh full pass, clean checkout of 34a5a4c), in its own
checkout and build folder, beside that pass's sign-off run: the view files
of ``build/views`` were named as make targets at ``-j2``
(``make -j2 build/views/rmac.gds ... build/views/read/sta_shift.log``), so
make ran no flow stage. ``make views`` was not run, since it also builds
revision A1. Every view was made and read back, and make ended with status
0 after about 9 minutes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
   * - GDS
     - ``rmac.gds``
     - 131,492,618
   * - abstract
     - ``rmac.lef``
     - 521,761
   * - Liberty, slow / typical / fast (one corner per session)
     - ``rmac_slow.lib``, ``rmac_typical.lib``, ``rmac_fast.lib``
     - 2,151,154 / 2,148,464 / 2,147,584
   * - netlist
     - ``rmac.v``
     - 10,793,399
   * - parasitics (the flow's final extraction)
     - ``rmac.spef``
     - 145,566,841
   * - SDC, functional / scan shift
     - ``rmac_func.sdc``, ``rmac_shift.sdc``
     - 1,150,092 / 1,163,315

Read-backs, as the targets logged them:

.. code-block:: text

   views: /var/cache/rmac-run7/build/views/rmac.lef with 2635 pins
   PASS build/views/rmac.gds: top cell rmac, 578.880 x 147.960 um as in build/views/rmac.lef, 209 cells
   views: rmac_slow.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_typical.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_fast.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac.spef has the net of every loaded driver, and 2391 drivers have no load
   worst slack max 6.71
   views: rmac.v with 88142 cells, rmac.spef and rmac_func.sdc with 2 clocks
   worst slack max 484.56
   views: rmac.v with 88142 cells, rmac.spef and rmac_shift.sdc with 2 clocks

No read-back printed a warning. The functional mode's worst setup slack at
SS on the views, 6.71 ps, is sign-off's figure for this database (0.006707
ns). The two more drivers without a load than in the first build (2391
against 2389) were not traced; the check passes only where every
unannotated driver has no load.

Not made: revision A1's views, since A1 has no final database yet.
