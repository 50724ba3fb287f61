Revision A1, routed with every other net held
==============================================

The two routing rounds of run record "Revision A1, first routing round on
the signed-off A0 database" routed A1's nets in A0's final database itself.
The detailed router then stepped through the whole die in each of its first
two iterations (35 minutes each, up to 42.4 GB) and stopped in its third
with DRT-1231 on a scan enable pin that the change does not touch.

Cause and fix
-------------

The router rips up and reroutes any net near a marker, and a routed net of
the database is, to it, a net like the new ones. A metal-only change needs
only its own nets routed, with every other wire where it was. Since bcda3b5
the metal-only round (``eco/eco_route.tcl``, mode ``metal``) routes them in
a scratch design:

1. ``eco/held_prepare.tcl``, in a process of its own, reads the ECO's
   database (the nets to route without wires) and turns every other routed
   net into a special net whose shapes, taken from its wire (segments with
   their end extensions, patches and vias), are fixed. Nets with one pin
   and no wires are held as they are. It writes that design as DEF.
2. ``eco/held_route.tcl``, in a process of its own, reads the DEF with the
   kit's LEF files, routes the remaining regular nets globally (the flow's
   layers and adjustments) and in detail (the flow's iteration limit), fails
   on any marker or unrouted net, and writes each routed net's wiring as
   the DEF reader would encode it, with the net's shapes.
3. ``eco/eco_route.tcl`` replays those wires on the database with the wire
   encoder and fails unless each net's shapes there equal the scratch
   design's.

Checks of the method
--------------------

Each of these ran on the seventh pass's final database (34a5a4c) at
bcda3b5's scripts, in a scratch work folder:

- The held shapes in the scratch DEF, read back, equal the wire shapes of
  A0's database on all 299 sampled nets (every 300th routed net).
- The wires of 68 signal nets were destroyed and routed again with the
  held method: 0 markers (50 after the router's first iteration, 1, 1,
  then 0), 15 minutes at 8 threads, 11.5 GB at most.
- The replay's shape check was seen to fail on a bad input: with one point
  of one net moved by 36 database units in the wires file, the replay
  stopped with ``[ERROR FLW-1035] ECO route: net _000006_ has other shapes
  here than in the scratch design.``

A1 on the seventh pass's database
---------------------------------

``make a1 CORES=4`` in the working copy of the seventh pass (A0's stages
kept from the run at 34a5a4c, whose inputs they still match), with
``eco/`` and the ``Makefile`` at bcda3b5. The stage ran from 07:24 to
07:45, the final report and GDS to 07:56.

.. code-block:: text

   a1_rewire: reserve uses 22 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-0981] A1: 71 nets changed by the rewire.
   [INFO FLW-0993] ECO route: 0 cells added or resized, 0 moved, 71 nets to route.
   [INFO FLW-1022] Held nets: 89369 nets held as special nets (716364 wire shapes, 908601 vias), 71 nets to route.
   [INFO FLW-1037] Held nets: 112 nets with 1 pins and no wires held as they are.
   Total          9441147          3498            0.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2164 um
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2048 um.
   Total number of vias = 1440.
   [INFO DRT-0267] cpu time = 00:52:41, elapsed time = 00:14:16, memory = 6423.12 (MB), peak = 7604.03 (MB)
   [INFO FLW-1036] ECO route: wires of 71 nets replayed.
   [INFO FLW-0983] A1: 34 spare cells used, listed in .../5_4_eco_spares.txt.

.. list-table:: Routing round, before and after
   :header-rows: 1

   * - figure
     - in the database (a1_route_1)
     - nets held (this run)
   * - router markers after the first iterations
     - 722, then 490
     - 124, then 5, 4, 3, 3, 0
   * - end
     - DRT-1231 in the third iteration
     - 0 markers, 71 nets routed, 2,048 um, 1,440 vias
   * - time and memory
     - 35 + 36 minutes and more, 42.4 GB, 12 threads
     - 21 minutes for the stage, 7.6 GB, 4 threads

The project's own scripts on A1's final database (the commands of ``make
signoff_a1``):

.. code-block:: text

   PASS utilization 45.6% (cells 12323 um2, macros 25281 um2, core 82530 um2, plan at the final database 46 +/- 2%)
   PASS spares used by the ECO: 34 of 2128, left out below, 0 not spares []
   PASS coverage: worst point (67, 81) is 19.47 um from a spare, 0 of 82800 points beyond 20 um
   PASS spare area 256.3 um2 is 2.08% of 12323 um2 of cells (2% wanted)
   PASS vt: RVT 75089, LVT 8809, SLVT 4224, other 0, SLVT 4.8% of 88122 cells (35% allowed)
   PASS 23 non-routing layers with shapes, 19 routing layers left out
   PASS layer XOR: 0 failures
   change     gates flops  spares
   reserve       22     1  ...
   flag          10     1  ...
   PASS each change uses at most 30 spare gates
   PASS reset: no control output unknown after reset, 33 s

The scan shift through every chain and the four-state reset simulation
passed on A1's final netlist. A0's figures on its own database are 2.11%
spare area and a worst point of 19.45 um.

Sign-off of this database, in part
----------------------------------

``signoff run signoff/rmac_a1.toml`` on this database ran beside the
clean rebuild's detailed routing and was stopped at 08:29, when free
memory fell below 2.5 GB, so that the routing kept its memory. By then
these checks had passed: size, structure, placement, design, bench,
coverage, crossings, grid, frozen (11 of 11: ports, clock tree, placement,
base layers, pins, pin order, outline, V7, M8, V8, M9 unchanged), parasitics,
electrical, slack (36 of 36; setup +6.7 ps at SS and hold +5.4 ps at FF,
as A0's), corners, macros, gatesim (24 of 24), lvs, power, mutants and
equiv (every output, register, clock, reset and macro input proved equal
to A1's RTL synthesized, with ``scan_en`` = 0). Not run here: routing, ir,
drc, rtl, clocks, sdc, constrained, exceptions and goals. A second try of
those, one group at a time from 09:09, was stopped in its first group
(rtl) at 09:14 for the same reason; the rtl check had passed on A1's
rewired globally routed database before (run record Revision A1 reserve
register). An earlier
partial run (frozen, equiv, size, structure) gave the ECO's figures:
cells added, removed, resized and moved 0, nets rerouted 71.

This is a trial on a working copy, not the run that signs A1 off. That run
is ``make signoff`` from a clean checkout, which builds A0 and A1 and runs
both sign-offs.
