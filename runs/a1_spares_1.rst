Revision A1 on spare cells
==========================

``a1_rewire`` (``eco/a1_rewire.tcl``) was run on copies of two databases of
the fifth full pass (commit 0f7f7fc): the placed one (``3_place.odb``) and
the globally routed one (``5_1_grt.odb``). The routed database did not exist
yet, so neither the routing round nor sign-off ran on A1. The figures below
are from the globally routed database.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - change
     - logic
     - carrying buffers
     - gates
   * - reserve
     - ``spare_36_nand2``, ``spare_5_aoi22`` (count halves, beside the
       count's flops); ``spare_128_mux`` (class, beside ``c_tc``);
       ``spare_155_nor2``, ``spare_155_mux`` (beside the permit flop)
     - ``spare_36_buf``, ``spare_43_buf``, ``spare_5_buf``,
       ``spare_13_buf``, ``spare_128_buf``
     - 10
   * - flag
     - ``spare_6_flop`` (the flag), ``spare_6_aoi22``, ``spare_188_nand2``,
       ``spare_189_nand2``, ``spare_188_nor2``, ``spare_5_mux``,
       ``spare_5_nor2``, ``spare_6_mux``
     - ``spare_65_buf``, ``spare_74_buf``, ``spare_97_buf``
     - 10 and one flop

The procedure changed 49 nets: 21 new ones, the tie nets of the 12
clusters used, the permit's old output net, the read hold register's old
input net and the tapped register outputs. The count script agrees with the procedure's own log::

   change     gates flops  spares
   reserve       10     0  spare_128_buf spare_128_mux spare_13_buf ...
   flag          10     1  spare_188_nand2 spare_188_nor2 spare_189_nand2 ...
   PASS each change uses at most 30 spare gates

Equivalence
-----------

Sign-off's ``equiv`` compares the final netlist with ``files.synth``, which
for A1 is the A1 RTL synthesized with A0's settings, and ``rtl`` compares it
with the A1 RTL. ``signoff run --only equiv`` ran with a scratch
configuration that named the A1 netlist, synthesized from the patched copy
with A0's settings, as ``files.synth`` and the rewired globally routed
database as ``files.odb``, with A1's ``[[inserted]]`` scan entry:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 128 s
     1244 of 1244 outputs, 11915 of 11915 registers' next states,
     11737 of 11737 registers' clocks and edges, and resets and sets,
     2524 of 2524 macro inputs proved equal to the synthesised netlist
     note: compared only with scan_en = 0

On the same database without the rewire it fails, as it should::

   fail registers: 207 of 11945 registers' next states differ from the
     synthesised netlist: u_host_if.store_tag[0][0], ...
   note: 1 registers of the synthesised netlist have no partner: u_regs.poisoned_flag

During development, the rewired netlist was also compared with the same
synthesized A1 netlist in yosys and ABC:

* Both netlists were flattened onto the cells' Liberty functions, and every
  flop, clock gate and macro was cut into inputs (its outputs) and outputs
  (its pins).
* Flops were paired by name. The 35 flops that synthesis left unnamed
  (recoded state machines) were paired by the registers in their fan-in and
  fan-out, and the flag's spare flop with ``u_regs.poisoned_flag``.
* ABC's ``cec`` then proved the 23,759 outputs equal: every flop's D and
  clock pin, the clock gates' and macros' pins and the ports, ``scan_out``
  aside. With every register paired, equal next states from equal states
  give equal behaviour from any matched start state.

.. list-table::
   :header-rows: 1

   * - gate netlist
     - reference
     - result
   * - A0 placed, not rewired
     - A0 synthesized
     - equivalent
   * - A0 placed, rewired
     - A1 synthesized
     - equivalent (42 s in ``cec``)
   * - A0 globally routed, rewired
     - A1 synthesized
     - equivalent (42 s)
   * - A0 globally routed, not rewired
     - A1 synthesized
     - not equivalent at ``u_regs.read_hold[16]`` D
   * - rewired with the reserve on ``free_entries[3]`` and ``[1]``
     - A1 synthesized
     - not equivalent at ``u_host_if.store_tag[4][*]`` D

The check covers functional mode only. The scan hops were kept on their
flops (the permit flop keeps its hop, the flag's flop keeps its place in
its chain), but no scan shift simulation has run on A1.

Timing
------

Both revisions were timed in one scratch session: the whole database was
routed globally with the flow's layer settings, the edit was made inside an
incremental global route, and parasitics came from global routing. Clocks
were propagated, with the flow's SDC of that stage.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
   * - setup WNS at SS (ps)
     - -6.4
     - -61.0
   * - setup TNS at SS (ps)
     - -8.5
     - -1,892.9
   * - hold WNS at FF (ps)
     - +9.8
     - +9.8
   * - slew and capacitance violations
     - 2 and 0
     - 2 and 0, the same pins
   * - ``u_tracker.request_nonalloc[62]`` D setup (ps)
     - +132.1
     - -38.3
   * - ``u_host_if.store_tag[5][3]`` D setup (ps)
     - +259.0
     - -27.0
   * - ``u_regs.read_hold[16]`` D setup (ps)
     - +160.0
     - +69.3

The flag's paths have 69 ps or more to spare. The reserve's do not:

.. code-block:: text

   579.2  clock network delay (propagated)
   729.3 v u_tracker.free_entries[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
   771.4 ^ spare_5_aoi22/Y
   871.3 ^ spare_5_buf/Y
  1012.6 ^ spare_13_buf/Y
  1071.9 v spare_155_nor2/Y
  1138.9 v spare_155_mux/Y
  ...
  1580.8 v u_tracker.request_nonalloc[47]$_DFFE_PP_/D
  1536.7 clock network delay (propagated), -61.0 slack

The free count's flops were placed at x = 41 to 45 um, near the register
file, and the permit flop and the request table at x = 233 to 260 um. The
count's clock arrives 579 ps after the edge, against 427 ps at the request
table. The carried count costs about 240 ps of buffered wire, and the
decision's paths had been repaired for a permit whose QN switches at about
600 ps. Also tried: carrying the four count bits, carrying one decoded
signal, folding the class in beside the count, and buffer spacings from 60
to 300 um. With placement parasitics those gave a WNS of -63 to -437 ps,
and the mapping kept gave -54.6 ps.

A metal-only change cannot move the flops, so the reserve meets A0's
targets only from an A0 placement that keeps ``u_tracker.free_entries``
near ``u_tracker.permit``. With the count beside the permit flop, the
carrying buffers fall away and the decision's added delay is about 170 ps
in place of 410 ps.

Routing round on the final A0 database
--------------------------------------

``make signoff`` in the clone of the fifth full pass (903d556) went on to
revision A1 after A0's checks: the patched copy, A1's synthesis, then the
ECO stage (``eco/a1_stage.tcl``) on A0's final database, at 8 threads. The
rewire made the same choices as above, and the routing round started:

.. code-block:: text

   a1_rewire: reserve uses 10 spare gates and 0 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-0981] A1: 49 nets changed by the rewire.
   [INFO FLW-0993] ECO route: 0 cells added or resized, 0 moved, 49 nets to route.
   [INFO DRT-0157] Number of guides:     857992
   [INFO DRT-0199]   Number of violations = 649.
   [INFO DRT-0267] cpu time = 06:21:49, elapsed time = 00:50:49, memory = 38681.62 (MB), peak = 40579.29 (MB)

The router's first iteration over the whole die took 51 minutes and
40.6 GB, longer than that of the block's full route (39 minutes at 12
threads), and left 649 markers for the later iterations. The round had not
ended when this was written, so its result, A1's final database and its
sign-off are not known. A metal-only change of 49 nets thus costs about a
full detailed route here; routing only the changed nets, with the other
wires held, would cut that.

Not run
-------

The routing round, the routed and final A1 databases, sign-off on the
final A1 database (``equiv`` ran only on the globally routed one, and
``rtl``, timing, frozen, drc and lvs not at all), the layer XOR, and the
bench and scan shift simulation on A1's netlist.
