Revision A1 reserve register
============================

The first mapping of the allocation reserve decoded ``free_entries[5:2]``
beside the count's flops and carried the result to the gate that drives the
permit's loads. It missed setup by 61 ps at SS on the fifth full pass's
globally routed database (run record "Revision A1 on spare cells"). The
count's flops sit at x = 41 to 45 um, the permit flop at x = 233 um, and the
count's clock arrives about 150 ps after the request table's. A0's
placement cannot change, so the design of the reserve was changed instead.

Change
------

The reserve is now a register loaded from the next-state count, as the
permit is. A register output alone then meets the late merge or allocate
decision:

.. code-block:: systemverilog

   assign free_sum = {1'b0, free_entries} + {6'b0, c_install};

   always_ff @(posedge clk) begin
     if (rst) begin
       reserve <= 1'b0;
     end else if (allocate) begin
       reserve <= free_sum < 7'd5;
     end else begin
       reserve <= free_sum < 7'd4;
     end
   end

   assign allocate_permit = permit && (!reserve || c_tc == 2'd3);

The count resets to 24, so the reserve resets to 0. ``free_sum`` is one bit
wider than the count, so neither compare wraps. The RTL and the spare
cells then compute the same function in every register state, the
unreachable ones included (a count of 63, or an allocation at a count of
0), which keeps the decode at 12 gates. A new assertion ``a_reserve``
holds ``reserve == (free_entries < 4)`` in every cycle after reset.

``a1_rewire`` maps the register as follows:

* Both outcomes, ``!core_rst & sum < 5`` (taken) and ``!core_rst & sum <
  4`` (kept), are decoded from the count's and ``c_install``'s QN beside the
  count, about 730 ps into the cycle, and carried east by two spare buffers
  each.
* The allocate decision is taken from the D input of the allocate event
  register (``!core_rst & allocate``), ahead of the repair buffers that
  carry it west. An inverter and an AO22 beside that net select one outcome
  into a spare flop (``spare_154_flop``, 40 um from the permit flop).
* The flop's QN, inverted, and the class meet the permit in the AO22 that
  drives the permit's old output net, as before:
  ``!allocate_permit = !permit | (reserve & c_tc != 3)``.

The flag is unchanged. It took the same spares as before except one NOR2
(``spare_3_nor2`` in place of ``spare_5_nor2``, which the reserve took).

.. code-block:: text

   a1_rewire: reserve flop           spare_154_flop       SDFHx1_ASAP7_75t_R   at (239.8, 44.1)
   a1_rewire: reserve allocate_n     spare_154_inv        INVx1_ASAP7_75t_R    at (240.8, 44.1)
   a1_rewire: reserve next           spare_154_mux        AO22x1_ASAP7_75t_R   at (240.7, 44.4)
   a1_rewire: reserve reserve        spare_155_inv        INVx1_ASAP7_75t_R    at (240.8, 72.2)
   a1_rewire: reserve refuse         spare_155_mux        AO22x1_ASAP7_75t_R   at (240.7, 72.5)
   a1_rewire: reserve uses 22 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops

   $ python3 scripts/count_a1_spares.py grt_a0.v grt_a1.v
   change     gates flops  spares
   reserve       22     1  spare_128_buf spare_128_mux spare_12_buf ...
   flag          10     1  spare_188_nand2 spare_188_nor2 spare_189_nand2 ...
   PASS each change uses at most 30 spare gates

.. list-table::
   :header-rows: 1

   * - change
     - logic
     - carrying buffers
     - gates
   * - reserve
     - count decode (5 NAND2, 6 NOR2, 1 inverter) beside the count; select
       (inverter, AO22) and the flop beside the allocate decision; inverter
       and AO22 beside the permit flop; class AO22 beside ``c_tc``
     - 4 for the two outcomes, 1 for the class
     - 22 and one flop (10 before)
   * - flag
     - as before
     - 3
     - 10 and one flop (as before)

Timing
------

As in the earlier record: the fifth full pass's globally routed database
(``5_1_grt.odb`` of commit 0f7f7fc) was routed globally again with the
flow's layer settings in a scratch session, the rewire ran inside an
incremental global route, parasitics came from global routing, and clocks
were propagated. A0's figures are from the same session before the rewire.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1, decoded count
     - A1, reserve register
   * - setup WNS at SS (ps)
     - -6.4
     - -61.0
     - -6.4
   * - setup TNS at SS (ps)
     - -8.5
     - -1,892.9
     - -8.5
   * - hold WNS at FF (ps)
     - +9.8
     - +9.8
     - +9.8
   * - slew and capacitance violations
     - 2 and 0
     - 2 and 0, the same pins
     - 2 and 0, the same pins
   * - ``u_tracker.request_nonalloc[62]`` D setup (ps)
     - +132.1
     - -38.3
     - +132.1
   * - ``u_host_if.store_tag[5][3]`` D setup (ps)
     - +259.0
     - -27.0
     - +192.3
   * - ``u_tracker.permit`` D setup (ps)
     - +73.5
     - +35.6
     - +73.0
   * - ``u_regs.read_hold[16]`` D setup (ps)
     - +160.0
     - +69.3
     - +69.3
   * - reserve flop D setup at SS and hold at FF (ps)
     - -
     - -
     - +99.9 and +163.0

The worst setup and hold endpoints are A0's own. The permit's loads now
see the class through two spare gates and a buffer, with 176 ps to spare,
and the reserve flop's QN with 344 ps. The worst path into the reserve flop
is the core reset, which reaches the count's end of the block at 942 ps:

.. code-block:: text

   483.7  clock network delay (propagated)
   617.8 v u_core_reset.last_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   942.0 v place21471/Y (BUFx2_ASAP7_75t_L)
  1000.3 ^ spare_36_nor2/Y (NOR2x1_ASAP7_75t_R)
  1044.4 v spare_37_nand2/Y (NAND2x1_ASAP7_75t_R)
  1073.2 ^ spare_38_nor2/Y (NOR2x1_ASAP7_75t_R)
  1174.7 ^ spare_38_buf/Y (BUFx2_ASAP7_75t_R)
  1333.0 ^ spare_13_buf/Y (BUFx2_ASAP7_75t_R)
  1434.0 ^ spare_154_mux/Y (AO22x1_ASAP7_75t_R)
  1434.0 ^ spare_154_flop/D (SDFHx1_ASAP7_75t_R)
  1533.9 data required time, 99.9 slack (MET)

The allocate decision reaches the same flop with 120 ps to spare.

Equivalence and bench
---------------------

The patched copy (``eco/apply.sh``) was synthesized with A0's settings,
as ``make a1`` does, and named as ``files.synth`` in a scratch
configuration, with the rewired globally routed database as
``files.odb`` and A1's ``[[inserted]]`` scan entry:

.. code-block:: text

   signoff run rmac_a1_v2.toml --only equiv,rtl --out .../out_v2
   PASS  equiv        6 of 6 items passed, 111 s
     1244 of 1244 outputs, 11915 of 11915 registers' next states,
     11738 of 11738 registers' clocks and edges, and resets and sets,
     2524 of 2524 macro inputs proved equal to the synthesised netlist
     note: compared only with scan_en = 0

   PASS  rtl          6 of 6 items passed, 1456 s
     1244 of 1244 outputs, 12050 of 12050 registers' next states,
     11813 of 11813 registers' clocks and edges, and resets and sets,
     2524 of 2524 macro inputs proved equal to the RTL

Every register found its partner, the reserve flop included. The first
mapping's database, compared with the new A1 netlist, fails as it should::

   fail registers: 199 of 11949 registers' next states differ from the
     synthesised netlist: u_lookup.pending_ways[2], ...
   note: 1 registers of the synthesised netlist have no partner: u_tracker.reserve

The same patched copy passes the bench:

.. code-block:: text

   signoff run rmac_a1_v2.toml --only design,bench --out .../out_bench
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 120 s
     pass run/test=tracker,reserve,seed=1: BENCH PASS
     pass run/test=register,flag,seed=1: BENCH PASS

Twelve more runs at seeds 2 and 3 (``tracker,reserve``, ``register,flag``
and ``random`` at both, six other tests at seed 2) pass as well. Two broken
copies, in which an allocation loads ``sum < 4`` (the outcome without an
allocation), fail ``tracker,reserve`` at seeds 1 to 3. With ``a_reserve``
the assertion fires, and without it the bench's own check fails::

   Assertion failed in rmac_tb.dut.u_tracker.a_reserve: 'assert' failed.
   BENCH FAIL 225.330 ns, edge 203: entry 21 allocated for class 2 with at
     most 3 of 24 entries free

Not run
-------

The routing round on the final A0 database, A1's routed and final
databases, and sign-off on them (timing with extracted parasitics, frozen,
drc, lvs), the layer XOR, coverage, and the bench and scan shift
simulation on A1's netlist. The figures above rest on global-routing
parasitics.
