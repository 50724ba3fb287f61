Project check scripts on bad inputs
===================================

Each of the project's own checks was run once on a database or
configuration made bad on purpose, to see it fail, and on the real placed
database, where every line passes. The bad inputs were scratch copies and
are not kept.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - output
   * - ``scripts/check_placed.tcl``
     - SDC with a misspelled port (``lk_vald``)
     - ``FAIL sdc (flow): 1 warnings {[WARNING STA-0366] port 'lk_vald' not found.}``
   * - ``scripts/check_placed.tcl``
     - SDC without output delays
     - ``FAIL check_setup (flow): {Warning: There are 520 unconstrained endpoints.} {  rsp_data[0]} ...``
   * - ``scripts/check_placed.tcl``
     - one data macro moved onto its neighbour
     - ``FAIL macros: 20 placed, 1 faults {u_data_w0_s0.u_macro overlaps u_data_w0_s1.u_macro}``
   * - ``scripts/check_placed.tcl``
     - one data macro off the M4 tracks
     - ``FAIL macros: 20 placed, 1 faults {u_data_w0_s2.u_macro/rd_out[0] off the M4 tracks}``
   * - ``scripts/check_placed.tcl``
     - VSS M5 straps removed
     - ``FAIL power grid VSS: {[WARNING PSM-0038] Unconnected shape on net VSS ...}``
   * - ``scripts/check_placed.tcl``
     - spare cells without supply connections (an earlier flow)
     - ``FAIL supply pins: 3934 unconnected spare_167_tie/VDD spare_167_tie/VSS ...``
   * - ``scripts/check_floorplan.py``
     - one macro of a mirrored pair flipped
     - ``FAIL macro orientation: 9 channels, 5 abutted backs [...] pins west face no channel``
   * - ``scripts/check_floorplan.py``
     - configuration with ``MAX_ROUTING_LAYER = M9``
     - ``FAIL routing layers M1 to M9 in ... (M1 to M7 allowed)``
   * - ``scripts/check_floorplan.py``
     - missing database
     - ``FAIL ... not found`` with exit status 1
   * - ``scripts/check_vt.tcl``
     - placed database with every other RVT logic cell swapped to SLVT
     - ``FAIL vt: RVT 32843, LVT 10581, SLVT 38267, other 0, SLVT 46.8% of 81691 cells (35% allowed)``
   * - ``scripts/check_spares.py``
     - 152 spare cells removed between x = 360 and 410 um
     - ``FAIL coverage: worst point (393, 2) is 42.14 um from a spare, 4429 of 77840 points beyond 20 um``
   * - ``scripts/check_spares.py``
     - final database of the second full pass (773ca7a) with the 19 spare clusters ``spare_0`` to ``spare_19`` removed
       (152 cells); the real final database passes at 2.08% once fill and decap cells are left out of the area
     - ``FAIL spare area 241.3 um2 is 1.94% of 12447 um2 of cells (2% wanted)``, ``FAIL coverage: ... 1300 of 82800 points
       beyond 20 um``, exit status 1
   * - ``scripts/check_spares.py``
     - final database of the run of release_4 (commit 98c873a) with the spare gates of clusters 291 down to 239 removed
       (318 cells) and their tie cells and flops kept: 1.97% of cell area in spare gates and flops, 2.07% if the tie
       cells were counted; the real final database passes at 2.21%
     - ``FAIL spare gates and flops 241.4 um2 are 1.97% of 12263 um2 of cells (2% wanted)``, exit status 1
   * - ``scripts/scan_shift.py``
     - placed netlist (commit ba58c4e) with the SI pin of stage 398 of chain 5 tied to its own D net
     - ``FAIL scan flops on no chain: 398 (...)``, ``FAIL chain 5: reaches NOR2x1_ASAP7_75t_R _128183_/Y``
   * - ``scripts/scan_shift.py``
     - the same netlist with the test enable of ``u_regs.u_respond_gate`` tied low
     - ``FAIL clock gate SE pins on scan_en: 54 of 55 (...)``, ``FAIL chain 15: 416 wrong bits, first at cycle 50 1 for 0``
   * - ``scripts/reset_x.py``
     - the same netlist with the ``hw_valid`` flop's D tied to its own QN
     - ``FAIL hw_valid: unknown at 245 edges from core_clk edge 5``
   * - ``scripts/scan_shift.py``, ``scripts/reset_x.py``
     - a missing netlist, a truncated one, a cell without a model, ``iverilog`` off the path, a 10 s time-out, a netlist without scan flops,
       and the older placed netlist whose tie nets and cells shared names
     - a ``FAIL`` line and exit status 1 in each case (for example ``FAIL reset compile timed out after 10 s``,
       ``FAIL no model for FOO``, ``FAIL reset compile exited with 11: ... 'spare_100_tie' has already been declared``)
   * - ``scripts/xor_layers.py``
     - A1 stand-in GDS (see the notes) with the spare ``spare_155_nand2`` moved by one site (0.054 um)
     - ``FAIL layer 1/0 (cell layer): 2 polygons and 0 labels differ, within (240.840, 72.090) to (241.380, 72.225) um``,
       the same on 13 more cell layers, V0 and ``BOUNDARY``, ``FAIL layer XOR: 14 failures``, exit status 1
   * - ``scripts/xor_layers.py``
     - GDS of the floorplan with one box added on M8
     - ``FAIL layer 80/0 (M8): 1 polygons and 0 labels differ, within (100.000, 50.000) to (101.000, 50.500) um``,
       exit status 1; the same box on M2, V1 and M7 alone passes
   * - ``scripts/xor_layers.py``
     - a missing GDS
     - ``FAIL ... not found``, ``FAIL layer XOR: 1 failures``, exit status 1
   * - ``scripts/check_spares.py``
     - A1 stand-in database, without ``--used``
     - ``FAIL spare connections: 1 inputs not tied, clocked or stitched ['spare_155_nand2/A core_rst_n']``
   * - ``scripts/check_spares.py``
     - A1 stand-in database, ``--used`` list naming one cell that is not a spare
     - ``FAIL spares used by the ECO: 2 of 2128, left out below, 1 not spares ['spare_9999_nand2']``, exit status 1
   * - ``scripts/views_read.tcl``
     - typical Liberty model with the pin ``lk_valid`` renamed
     - ``ERROR views: rmac_typical.lib lacks 1 of 2633 pins of the LEF, lk_valid``, exit status 1
   * - ``scripts/views_read_sta.tcl`` (``make views``)
     - ``func`` SDC with ``set_load 5 [get_ports lk_vald]`` added
     - ``[WARNING STA-0366] port 'lk_vald' not found.``, and the target fails
   * - ``scripts/views_read_gds.py``
     - the LEF abstract given as the GDS, and a GDS cut off after 100 kB
     - ``FAIL ... does not begin with a GDSII header``; ``FAIL ... cannot be read: Unexpected end-of-file ...``
   * - ``scripts/count_a1_spares.py``
     - A1 netlist with 21 more free spare inverters hung on the reserve's
       ``a1_reserve_reserve`` net
     - ``FAIL reserve uses 31 spare gates, more than 30``, exit status 1
   * - ``scripts/count_a1_spares.py``
     - A0's netlist given as A1's, and a missing netlist
     - ``FAIL reserve uses no spare gate; flag uses no spare gate``;
       ``FAIL cannot read missing.v: ...``

Notes
-----

* ``check_placed.tcl`` runs in the flow's own mode (``scan_en`` free) and
  in ``func``. In ``shift`` the clock gates' test enable is held at 1, and
  OpenSTA then passes no clock edge through them, so the gated registers
  read as unconstrained. Shift mode is left to sign-off's early and full
  runs.
* The power grid is checked with ``check_power_grid -floorplanning`` on the
  globally placed database, where cells are not yet legal. Every cell's own
  supply pins are checked separately.
* ``check_floorplan.py`` holds utilization at global placement to 42 to 46%,
  the plan's 44% there, because about 1,650 um2 of tree, repair and macro
  hold buffers come later.
* ``scan_shift.py`` and ``reset_x.py`` simulate without delays. Shift timing
  and hold are left to sign-off's shift mode, capture is not simulated, and
  the reset run covers only both resets from power-up with idle inputs; each
  reset alone and in mid-traffic is the testbench's. ``rsp_err`` is unknown
  after reset and is counted as payload, qualified by ``rsp_valid``.
* No routed database of the current pass existed when the revision A1
  scripts were written, so they were run on stand-ins made from its globally
  placed database (``3_3_place_gp.odb``). That database took A0's place, and
  A1's was made from it by ``make a1``'s ECO stage with two stub procedures:
  one that moves the A input of ``spare_155_nand2`` from its tie to
  ``core_rst_n`` and one that routes nothing. Both GDS files were streamed by
  the flow's own GDS step. On these stand-ins ``xor_layers.py`` passes
  (23 non-routing layers equal, 25 s) and ``check_spares.py --used`` passes
  with the one spare left out. Neither script has yet run on routed
  databases.
* The view read-back scripts were run on views written from the same placed
  database (LEF, slow and typical Liberty, netlist, ``func`` SDC), with a SPEF
  of one net, since extraction needs routed wires. There they pass.
