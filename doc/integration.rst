=============================
Heaven-RMAC integration notes
=============================

Heaven-RMAC (level and module ``rmac``) is the remote memory access read
cache of the NIC, a hard block in ASAP7 designed to close at 900 MHz at SS.
Its outline is a core of 574.56 x 143.64 um with a 2.16 um margin (die
578.88 x 147.96 um). The outline is fixed at RTL freeze, so the footprint and
pin positions below may still change until then. It sits in the slot between the host interface's transaction
layer to the north and the RMA engine to the south. The ports, registers,
order rules and resets are specified in the interface specification, and the
floorplan, budgets and power grid in the plan. These notes collect what the
chip team needs to place, connect and time it.

Instances
=========

The NIC carries two instances of ``rmac``, one for each host link. They share
no state and no handshake. Each has its own register port, its own resets and
its own 16 scan chains, and they may share the ``core_clk`` and ``reg_clk``
nets. A reset of one instance is a reset of its own link only.

Each instance is placed unrotated (R0), so that its north pins face the host
transaction layer, its south pins the RMA engine, and its clock, reset,
register and scan pins the west side of the slot.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Input
     - Requirement
     - Minimum reset length
   * - ``core_clk``
     - 900 MHz, timed at 1110 ps with 33 ps setup and 8 ps hold uncertainty
     -
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     -
   * - ``core_rst_n``
     - Asynchronous, active low, synchronized inside
     - Low across 4 rising edges of ``core_clk``
   * - ``reg_rst_n``
     - Asynchronous, active low, synchronized inside
     - Low across 4 rising edges of ``reg_clk``

Both clocks must run while their reset is low. At power-up both resets are
asserted together. In scan shift (``scan_en`` = 1) both clocks run at
100 MHz.

Link reset
----------

``core_rst_n`` is a reset of the link. The host transaction layer and the RMA
engine must drop every request in flight to or from this instance with it.
After the reset the host returns no fill data for a fill request made before
it, and the engine expects no response to a lookup accepted before it. The
simplest way to meet this is to drive the link's reset in the host
transaction layer and the engine from the same source as ``core_rst_n``.

Rules for the neighbours
========================

* The host must return, for each fill request, data that includes every host
  write it accepted before that fill request's transfer. Fill requests and
  host writes leave the block in one order, each on its own channel.
* The host returns fill data with the ``fr_tag`` of the request it answers,
  in any order.
* The RMA engine keeps at most 64 lookups in flight with distinct IDs and
  takes responses in any order.
* The engine gets no write acknowledgement. A lookup accepted after
  ``wt_ready`` has returned high sees the write, and one accepted earlier may
  not.

Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Interfaces
     - Pins
   * - North
     - Fill request, fill data, flush command, host write
     - 1,306
   * - South
     - Lookup request, write-through, response
     - 1,215
   * - West
     - Register port, clocks, resets, scan
     - 112

The data path is sliced, so bits 128s to 128s+127 of every 512-bit bus sit
on the north and south edges above and below slice s. Slice 0 starts at
x = 12 um, slice 1 at 119 um, slice 2 at 330 um and slice 3 at 437 um, each
107 um wide. The control pins sit between x = 226 and 330 um. The neighbours'
512-bit buses should be ordered to match, so that no bus crosses the slot
along its length. Signals use M1 to M7 only.

Boundary timing
===============

Port budgets count from the mean arrival of ``core_clk`` at the block's
registers, and every output comes straight from a flop. The block is timed
with each input driven by ``BUFx2_ASAP7_75t_R`` and each output loaded with
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``lk_*``, ``wt_*``, ``rsp_*``
     - ``core_clk``
     - 390 ps
     - 500 ps
   * - ``fr_*``, ``fd_*``, ``fl_*``, ``hw_*``
     - ``core_clk``
     - 450 ps
     - 500 ps
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns (40%)
     - 4 ns (40%)
   * - ``scan_*`` in shift
     - both
     - 40% of 10 ns
     - 40% of 10 ns

The minimum input and output delay is 0 on every port. The chip's own paths
to and from the block must fit the delays above. The block holds its port
registers within 55 ps of its mean clock arrival, so the chip can treat the
block's ports as clocked at that mean.

Power and IR drop
=================

The block is fed from bumps placed over it. Each rail has a bump site every
50 um in both directions, the two rails offset by 25 um along the strip, which
is about 11 x 3 sites a rail. The block's top mesh is on M8 and M9, and each
bump feeds it over the bump's 16 um footprint on M9. The chip must place its
bumps on these sites, because the block's IR figures hold only with them.

The block's static drop is within 3% of the supply on each rail, measured from
its bump sites to the cell rails, with 4 mW for each data macro and 2 mW for
each tag macro. That is the block's share of the drop budget. The drop from the
package to the bump sites adds to it, so the chip keeps its own levels within
the rest of its total budget.

Scan
====

There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by the
flow. Chains 0 to 14 hold the ``core_clk`` domain, spare flops included, and
chain 15 holds the ``reg_clk`` domain. ``scan_en`` = 1 selects shift, with
both clocks at 100 MHz, and opens every clock gate. In the RTL ``scan_out`` is
tied to 0, so the chains exist only in the netlist.

Spare cells
===========

The block carries spare NAND, NOR, inverter, AOI, mux, buffer and scan flop
cells in clusters of about 1 um2, at 2% of the cell area, so that every point
of the core, over the macros included, lies within 20 um of a spare. Their
inputs are tied off, and the spare flops are clocked by ``core_clk`` and sit
on the scan chains. The cluster layout is derived in the plan. Revision A1
takes some of them, and the spare check records coverage and area for the
spares that remain.

Hand-off views
==============

``make views`` builds these views for both revisions from their final routed
databases, A0's in ``build/views`` and A1's in ``build/views/a1``. They are
not committed.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - View
     - Contents
     - Read back by
   * - ``rmac.gds``
     - GDS of the block
     - KLayout (one top cell, the abstract's size)
   * - ``rmac.lef``
     - Abstract with the pins on their sides and a blockage on every layer
       that the block uses, cut open around each signal pin
     - OpenROAD, into an empty design with the Liberty files
   * - ``rmac_slow.lib``, ``rmac_typical.lib``, ``rmac_fast.lib``
     - Timing model at each corner, each written in an OpenROAD run with that
       corner alone
     - OpenROAD (every LEF signal pin is a Liberty pin)
   * - ``rmac.v``
     - Final netlist with spare cells and scan chains
     - OpenSTA, linked over the kit's views
   * - ``rmac.spef``
     - Parasitics extracted from the final layout
     - OpenSTA, on that netlist
   * - ``rmac_func.sdc``, ``rmac_shift.sdc``
     - Constraints of each mode
     - OpenSTA, on that netlist

A view that cannot be written or read back fails the target. Paths through
the SRAM macros rest on their typical-only Liberty view at every corner, so
the timing models and any timing read from them at the chip level are
estimates there.

The views handed to the chip are those of the run that signs each revision
off, and the runs table names that run. Both revisions' views come from
the final databases of the release run of main (commit 4ee09e5, run record
release_4), which signed A0 and A1 off by one ``make signoff`` from a clean
checkout; ``make views`` made each view and read it back in that run's work
folder. Release 1.0's views came in the same way from its release run
(commit 3505052, run record release_3).

Revision A1 is a metal-only change of A0 with the same footprint, pins, pin
order and cell placement, so its LEF and GDS outline and its pins equal A0's.
Its Liberty, netlist and SPEF differ where its two changes reach, and its SDC
is written in the same way from its own database. What it changes at the
ports and registers is given in the section Revision A1 of A1's interface
specification, which is A0's with the revision's changes applied.

Status
======

The block is not signed off until one full sign-off run passes at every level.
Revision A0 and revision A1 of main are signed off: SIGNOFF PASS for both
from one ``make signoff`` from a clean checkout of 4ee09e5 (run record
release_4). Release 1.0, commit 3505052, was signed off by its own release
run (run record release_3).
For what is met and what is still open, see the Status section of the
project overview, and for each finding the design review.
