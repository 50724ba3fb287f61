Hand-off views of revision A0, first build
==========================================

The A0 hand-off views were built for the first time from a routed database:
the final database of the fifth full pass (see the run record Fifth full
pass). Its database, netlist, GDS, SDC and SPEF were copied with their dates
into an empty work folder, so that make took them as the flow's results and
ran no stage. Each view was then made as its own make target (for example
``make CORES=3 build/views/rmac_fast.lib``), one openroad session at a time.
``make views`` was not run, because it also runs the flow and revision A1.
Note that ``scripts/stages.py`` gives this commit other clock tree and
routing hashes than the fifth pass recorded, so the views describe that
pass's database and not a rebuild at this commit.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - made by
     - read back by
   * - GDS
     - ``rmac.gds``
     - 121,920,856
     - copy of the flow's GDS
     - KLayout
   * - abstract
     - ``rmac.lef``
     - 521,761
     - ``write_abstract_lef``, then pin cuts and the outline
     - OpenROAD, into an empty design with the three Liberty files
   * - Liberty, slow
     - ``rmac_slow.lib``
     - 2,151,211
     - ``write_timing_model``, one corner per session
     - OpenROAD, as above
   * - Liberty, typical
     - ``rmac_typical.lib``
     - 2,148,501
     - as above
     - as above
   * - Liberty, fast
     - ``rmac_fast.lib``
     - 2,147,640
     - as above
     - as above
   * - netlist
     - ``rmac.v``
     - 10,790,837
     - copy of the flow's final netlist
     - OpenSTA in OpenROAD, linked over the kit at SS
   * - parasitics
     - ``rmac.spef``
     - 145,487,619
     - copy of the flow's final extraction, which is newer than the database
     - OpenSTA, on that netlist
   * - SDC, functional
     - ``rmac_func.sdc``
     - 1,104,165
     - ``write_sdc`` after reading the constraints on the final database
     - OpenSTA, on that netlist and SPEF
   * - SDC, scan shift
     - ``rmac_shift.sdc``
     - 1,131,767
     - as above
     - as above

Each Liberty file took about 1.5 minutes, each SDC about 1.7 minutes, each
OpenSTA read-back under a minute, the abstract 16 seconds.

.. code-block:: text

   views: build/views/rmac.lef with 2635 pins
   PASS build/views/rmac.gds: top cell rmac, 578.880 x 147.960 um as in build/views/rmac.lef, 209 cells
   views: rmac_slow.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_typical.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac_fast.lib has every one of the 2633 signal pins of rmac.lef, in its direction
   views: rmac.spef has the net of every loaded driver, and 2389 drivers have no load
   worst slack max 1.86
   views: rmac.v with 88119 cells, rmac.spef and rmac_func.sdc with 2 clocks
   views: rmac.spef has the net of every loaded driver, and 2389 drivers have no load
   worst slack max 482.64
   views: rmac.v with 88119 cells, rmac.spef and rmac_shift.sdc with 2 clocks

No read-back printed a warning. The worst setup slack at SS in the
functional mode, 1.86 ps, is sign-off's figure for this database (0.00186 ns
in the sign-off record), and the shift mode's 482.64 ps is near the flow's
482.2 ps.

Fixes
-----

- Abstract outline. ``write_abstract_lef -bloat_occupied_layers`` obstructs
  the extent of the block's shapes, which ends at the last M9 power stripe
  (x = 577.36 um), while the die is 578.88 um wide. A strip of 1.52 um
  along the east edge was open on every layer. ``scripts/views_lef.tcl`` now
  obstructs the die area on every layer that the writer obstructs, less the
  pin cuts, and fails when a pin layer is not obstructed.
- Parasitics read-back. The read printed 2389 unannotated drivers and passed
  on that, so a SPEF that lacks a loaded net would have passed too. Every
  unannotated driver must now have no load. The 2389 are 683 dummy clock
  loads, 1596 spare gates (266 each of six kinds), 72 unused read outputs of
  the tag macros (18 bits of each) and 38 unused input ports
  (``lk_addr[5:0]``, ``reg_addr[1:0]``, ``reg_wdata[31:2]``).
- Pin directions. The LEF and Liberty read-back now compares each signal
  pin's direction as well as its presence.

Each new check was seen to fail on a bad input:

.. code-block:: text

   SPEF with its first net (u_lookup.t_limit[0] QN) removed:
   ERROR views: rmac.spef lacks the nets of 1 loaded drivers, {u_lookup.t_limit\[0\]$_DFF_P_/QN}
   LEF with rsp_valid made an input:
   ERROR views: rmac_slow.lib lacks 0 of 2633 pins of the LEF and gives 1 another direction, rsp_valid

.. list-table::
   :header-rows: 1

   * - abstract
     - before
     - after
   * - obstruction extent
     - 0 to 577.36 um
     - 0 to 578.88 um
   * - rectangles on M4, M5
     - 225, 2524
     - 225, 2524
   * - rectangles on other layers
     - 1 each
     - 1 each

Abstract
--------

Signal pins lie on the sides that the floorplan gives them. The 91 VDD and
91 VSS stripes on M9 are the supply pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 112
     - clocks, resets, register port, scan
   * - north
     - M5
     - 1306
     - fill request, fill data, flush, host write
   * - south
     - M5
     - 1215
     - lookup, write-through, response

Liberty
-------

Each model carries the nominal conditions of its own corner's kit
libraries: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C. All 2528 delay
tables (clock to output and clock tree paths) are ordered fast, typical,
slow at every load index. Both clocks are clock pins with their insertion
delay. ``scan_en`` (held at 0 in the functional mode) and the unused inputs
above have no arcs.

The figures below are taken at the clock port, so they include the clock
insertion delay. The SDC's port budgets refer to the register nearest the
mean clock arrival instead, so a setup at the port is lower, and a hold
higher, than the budgets suggest. Clock to output is the worse of rise and
fall at 5.76 fF, and setup and hold are the worse of rise and fall, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``core_clk`` insertion, min to max
     - 271.5 to 585.4
     - 218.8 to 468.9
     - 190.6 to 408.0
   * - ``reg_clk`` insertion, min to max
     - 125.1 to 141.2
     - 91.2 to 103.6
     - 74.4 to 85.6
   * - ``core_clk`` to ``rsp_valid``
     - 625.5
     - 473.6
     - 394.2
   * - ``core_clk`` to ``rsp_data[0]``
     - 575.6
     - 436.2
     - 361.2
   * - ``core_clk`` to ``lk_ready``
     - 722.7
     - 545.1
     - 449.7
   * - ``core_clk`` to ``fr_valid``
     - 602.2
     - 457.0
     - 379.3
   * - ``core_clk`` to ``hw_data[0]``
     - 540.4
     - 407.6
     - 336.8
   * - ``reg_clk`` to ``reg_ack``
     - 303.8
     - 217.2
     - 170.3
   * - ``lk_valid`` setup, hold
     - 113.5, 219.9
     - 32.5, 189.0
     - -14.3, 185.2
   * - ``wt_data[0]`` setup, hold
     - -123.9, 213.5
     - -143.4, 196.3
     - -154.7, 192.4
   * - ``fd_valid`` setup, hold
     - 58.5, 192.5
     - 18.1, 175.2
     - -0.2, 173.9
   * - ``fd_data[0]`` setup, hold
     - -90.2, 178.4
     - -112.4, 163.9
     - -124.6, 160.5
   * - ``reg_req`` setup, hold
     - 221.2, -50.0
     - 141.1, -19.6
     - 95.6, -1.6

Where the clock insertion grows faster than the data path from fast to
slow, a setup is more negative at slow. This is expected and is no sign of
a mixed corner.

SDC
---

Both modes read without a warning against the netlist. The port delays
name the register that is nearest the mean clock arrival on the final
database with its SPEF, at both flow corners:
``u_host_if.hw_ctx[2]$_DFFE_PP_`` and ``u_regs.reg_rdata[2]$_SDFF_PN0_`` in
the functional mode, ``u_lookup.data_enable[1]$_SDFF_PN0_`` and
``u_regs.request$_SDFFE_PN0P_`` in shift mode. The flow's own final SDC,
written at routing, names other registers. Each SRAM derate is written
twice, once for each corner's copy of the macro library, and the repeat is
harmless.

Revision A1
-----------

A1's views were not built, since this work folder has no A1 database. The
rules were checked with a dry run (``make -n``) on a stand-in A1 results
folder and a stand-in views folder, with ``MAKE`` replaced by ``echo`` so
that the recursive lines print. Every A1 view expanded to the same commands
on A1's results folder, through A1's flow variable (work folder
``build/a1``), with its read-backs in ``build/views/a1/read``. The A1
flow's final step writes its own SPEF after its database, so the SPEF rule
takes that extraction as it did for A0.

Not run
-------

- A1's views, and ``make views`` from end to end.
- The extraction fallback of the SPEF rule (``scripts/views_spef.tcl``),
  since the flow's SPEF was newer than its database.
- Use of the abstract in a top-level route (pin access) and of the Liberty
  files at a top against flat timing.
