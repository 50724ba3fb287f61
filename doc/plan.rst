=====================
Heaven-RMAC plan
=====================

Heaven-RMAC is the remote memory access read cache of the NIC. It holds
64-byte host lines in 4 ways by 256 sets (64 KiB), each tagged by a 48-bit
virtual address, an 8-bit translation context and a 4-bit context epoch.
Lookups come from the RMA engine on the south edge, and fill requests, fill
data, flushes and host writes pass the host transaction layer on the north
edge. Writes go through to the host and are merged into hit lines by
read-modify-write, because the macros have no write mask. The NIC carries two
instances, one per host link.

The block is one flat level, ``rmac``, in ASAP7 at 900 MHz at SS (0.63 V,
100 C). We constrain and simulate ``core_clk`` at 1110 ps, a whole number of
picoseconds per half period, which gives 64 B / 1.110 ns = 57.66 GB/s for a
hit stream against the required 57.6 GB/s. What is seen at the
ports and registers is specified in the interface specification.

Design
======

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module
     - Contents
   * - Lookup pipeline
     - ``rmac_lookup``
     - Slot arbiter, tag and epoch compare, hit way, pseudo-LRU (3 bits a
       set), line valid bits (1024 flops)
   * - Fill tracker
     - ``rmac_fill_tracker``
     - ``TRACKER_DEPTH`` entries, match against every lookup and invalidate,
       merge or allocate, poison, free count, allocate permit register,
       request table (64 IDs)
   * - Invalidation engine
     - ``rmac_invalidate``
     - Flush command register, epoch table (256 x 4 bits in flops), sweep
       sequencer, range filter for lookups
   * - Write-through merge path
     - ``rmac_merge_slice`` (x4)
     - Byte merge of a write into a hit line, host write register
   * - Read-response path
     - ``rmac_response_slice`` (x4)
     - Way mux, fill data bypass, response queue
   * - Host interface
     - ``rmac_host_if``
     - One queue in slot order for fill requests and host writes, fill data
       register
   * - Register port
     - ``rmac_regs``
     - 32-bit request/acknowledge port on ``reg_clk``, core-side register
       file, event counters
   * - Wrappers
     - ``rmac_sram_data``, ``rmac_sram_tag``, ``rmac_clock_gate``,
       ``rmac_sync``, ``rmac_reset_sync``
     - ``fakeram_256x128``, ``fakeram_256x64``, ``ICGx1_ASAP7_75t_R``,
       two-flop synchronizer, reset synchronizer

The fill tracker is the largest unit and the one whose depth sizes the block.
``TRACKER_DEPTH`` may lie between 24 and 48. It is chosen after the first
synthesis as the depth that brings the logic cell count (buffers and ties
aside) nearest 50,000. The flow's synthesis gives 70,660 logic cells at a
depth of 24, so even the smallest depth lies above the estimate, and we use
24 (run record "Trial synthesis and tracker depth"). An entry costs about 530
cells.

Pipeline
--------

Every operation takes a slot in one pipeline, so the order of slots is the
order of effect. The slot kinds are lookup, write-through read, merge write,
fill install, fill response, sweep read and flush. The arbiter registers its
grant one edge before the slot's request enters the tag stage. For lookups
that registered grant is ``lk_ready`` itself, so an accepted lookup always
enters the tag stage at its accepting edge and is never delayed by another
source. Fill data, write-throughs and flushes wait in their own input
registers until they are granted, and their ready flops are low while those
registers are full.

We call the accepting edge E0 and the cycle between edges E(k-1) and Ek cycle
k. A hit runs as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Stage
     - Work
   * - 0
     - grant
     - ``lk_ready`` high, set at E(-1) by the arbiter. The lookup is
       registered at E0.
   * - 1
     - tag
     - Set index to the four tag macros, which sample it at E1
   * - 2
     - compare
     - Tag words valid after the macro's clock-to-output. Tag, context and
       epoch compare, tracker match, merge or allocate, poison, PLRU and
       valid-bit update
   * - 3
     - data
     - Address and enable to the four data macros of the hit way, sampled at
       E3
   * - 4
     - respond
     - Data out of the macros, way mux in each slice, response register
       loaded at E4
   * - 5
     -
     - ``rsp_valid`` high, sampled by the RMA engine at E5

The tag macro needs one edge to take the address (E1) and the data macros
one more after the compare has picked the way (E3), and each macro read
leaves its data for the next cycle only. With one cycle to decide the lookup
and one to steer the data, the response register loads at E4 and the engine
samples ``rsp_valid`` at E5, so a hit takes 5 cycles. The specification's
limit is 6, and we keep the spare cycle for a repeater stage if the layout
needs one.

Flop state (valid bits, PLRU, epoch table, tracker entries, request table) is
read and written in the compare cycle, so each slot sees the effect of every
earlier slot. A macro is written in the writing slot's own cycle for it. A
fill install writes the tag word in its tag cycle and the data words in its
data cycle. A write-through takes three consecutive slots. Its read slot finds
the hit way and poisons a matching tracker entry, the next slot is left empty
while the line is merged, and the merge write slot writes the merged line in
its data cycle. A sweep is rate-limited to one slot in four, counted over
slots that are not fill install or fill response, which bounds how long a
flush can wait. The slot rules and the outcomes of slots that meet on one
line are given in the interface specification.

The install chooses its victim in its tag cycle, because the tag word is
written then. It reads the valid and PLRU bits as they stand in its tag
cycle, with a pending sweep clear and a pending PLRU write bypassed, but
without the update of the slot that is in its compare cycle. That slot is never another install,
because every fill has at least one response slot after its install, so only
the replacement order can differ. From the install's tag cycle to its compare
cycle the victim way holds the new tag word under its old valid bit. No slot
compares that set in that cycle, since the slot behind the install reads the
tag macro only at its end, when the install has set or cleared the valid bit.

Queues and credits
------------------

Responses are never stalled inside the pipeline. Each slice has a response
queue in its south band, bypassed when empty. A lookup or fill response slot
is granted only while the queue has an entry for it and for every response
slot already granted and not yet in the queue. The entry that is popped at
the same edge as the grant counts as free.

A response slot granted at edge G enters the queue at G+5 (load at G+1, then
tag, compare, data and respond cycles). When the arbiter decides at edge e,
the slots granted at e-1 to e-5 are still in flight, which is 5 entries, and
the new slot needs a sixth. With one response presented and popped at every
edge the queue then sustains one hit per cycle, so the depth is 6 lines,
counting the output register. A smaller queue would cap the hit rate at 5 in
6 cycles.

Lookups and write-through reads may put a descriptor in the host queue in
their compare cycle, which a pipeline that cannot stall must always have room
for. A lookup or write-through read slot is therefore granted only while the
host queue has room for it and for every such slot granted and not yet past
its compare cycle. A slot granted at G enqueues at G+3, so 3 slots are in
flight at each decision. An entry reaches the head register one edge after
its push and leaves it one edge later at the earliest, so a full rate of
misses keeps two entries in the queue and needs 2 + 3 + 1 = 6 entries. We use
8, which lets 2 cycles of host backpressure pass without taking a slot from
lookups. Each descriptor holds
59 bits (line address, context, class and tag). A write-through read slot
also needs the single 512-bit host write data register to be free. Fill,
merge write, flush and sweep slots are not held by the host queue credit.

Memories
--------

Data sits in sixteen ``fakeram_256x128`` macros, one per way and 128-bit
slice, addressed by set. Tags sit in four ``fakeram_256x64`` macros, one per
way. Each tag word holds a 34-bit address tag, the 8-bit context and the
4-bit epoch saved at allocation, and its upper 18 bits are written as zero.
Valid bits, PLRU state and the epoch table are flops, so invalidation needs
no macro write slot.

The kit's Liberty for both macros is a typical-corner view only. It gives a
clock-to-output of 218 ps and a setup and hold of 50 ps on every input. Sign-off
derates instances with only a typical view by 10%, so we plan with 240 ps
for the read. Every figure below that rests on these values is marked as an
estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 1110 ps
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous. The register port crosses by a four-phase
request/acknowledge handshake with two-flop synchronizers, and its address,
write data and read data are held stable across the crossing. Its paths are
bounded by ``set_max_delay`` of one ``core_clk`` period.

``core_rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs. Each
passes a three-flop synchronizer without reset of its own. The second stage
resets the ready flops (and on the register side the request capture flop),
and the third stage resets every other flop of the domain synchronously, so
every flop can be a scan flop and no port accepts a transfer at an edge where
the logic behind it is in reset. The core-side read data hold register and
the synchronizers have no reset. ``core_rst_n`` is a reset of the link. The
minimum lengths and what each reset does alone are given in the interface
specification.

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1, both
clocks at 100 MHz). There are 16 scan chains. Chain 15 holds the ``reg_clk``
domain and chains 0 to 14 the ``core_clk`` domain, spare flops included. Clock
gates take ``scan_en`` on their test enable. The chains are stitched by
location after global placement. No chain starts or ends on a
synchronizer's first stage, which would put a port beside a crossing, or on
a spare flop, which would put a port register far from the logic and off the
register tree's mean arrival.

Floorplan
=========

Outline and regions
-------------------

The block sits in a 4:1 slot between the host transaction layer (north) and
the RMA engine (south). The data path is bit-sliced along the strip. Slice s
carries bits 128s to 128s+127 of every 512-bit bus, and its pins sit on the
north and south edges directly above and below its four data macros.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - x range (um)
     - Region
   * - 0 to 12
     - West end with the ``reg_clk`` logic, clock entry and west-edge pins
   * - 12 to 118.9
     - Slice 0
   * - 118.9 to 225.8
     - Slice 1
   * - 225.8 to 348.8
     - Control region with the tag macros (2 x 2, pins facing an inner
       channel), the tracker, epoch table, lookup pipeline, request table
       and register file
   * - 348.8 to 455.7
     - Slice 2
   * - 455.7 to 562.6
     - Slice 3
   * - 562.6 to 574.6
     - East end

A slice is 4 x 16.72 = 66.88 um of macros plus two channels of about 20 um,
about 107 um in all. The macros stand upright, so their single pin edge
(every signal pin of the kit's macros is on one 84 um side, on M4) is
vertical. They are placed in two mirrored pairs a slice, each pair with its
pin edges facing one channel, and the channel holds the slice's way mux,
merge logic and macro drivers. The backs of neighbouring pairs abut, across
slice boundaries too, so no sliver of rows is left between macros. The four
tag macros sit in the control region in two columns of two (2 x 42 um and a
gap of 2.16 um, one step of the row and M4 grid), pin edges facing a channel
of their own, with the tracker beside them to keep the compare's fan-out
short. The gap is there because a macro's lowest pin lies 0.048 um above its
edge: with the two macros of a column abutted, that pin broke M4 spacing to
the macro below (run record "First full pass", section "Detailed routing").

The macros are centred in height, which leaves bands of about
(143.6 - 84) / 2 = 29.8 um above and below. The fill data and host write registers sit in the
north band above their slice, and the response queue and write-through
registers in the south band below it. The macros block M1 to M4 only, so the
512-bit buses cross the macro row on M5 and M7 as well as through the
channels. A slice needs about 400 vertical wires across the row (fill data
to the response bypass, write data to the host write register, read data to
the response queue), against more than 2,000 M5 tracks over its width.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Edge
     - Interfaces
     - Pins
     - Density
   * - North
     - Fill request, fill data, flush command, host write
     - 1,306
     - 272 a slice over 107 um, 218 over the control region's 123 um
   * - South
     - Lookup request, write-through, response
     - 1,215
     - 272 a slice, 127 over the control region
   * - West
     - Register port, clocks, resets, scan
     - 112
     - over 143.6 um

A slice's north pins are ``fd_data``, ``hw_data`` and ``hw_be`` for its bits,
and its south pins ``wt_data``, ``wt_be`` and ``rsp_data``. At 272 pins over
107 um there is one pin every 0.39 um, about eight M5 tracks. The control
pins (valids, readies, addresses, contexts, tags, IDs and the flush command)
sit at the control region's own x range.

Clock tree
----------

The ``core_clk`` tree starts at the west pin and runs a trunk along the
strip's centre line, with its buffers in the channels, and branches north
and south into the bands. Macro clock pins hang on the register tree, not on
a tree of their own. The target is to keep every port register in the bands
within 55 ps (5% of the period) of the mean arrival of all ``core_clk``
registers, at every corner, which sign-off's port skew check measures. The
``reg_clk`` tree is local to the west end. Flops use RVT. Clock buffers use
SLVT (BUFx12 leaves, a BUFx24 root): measured on the placed database before
repair, they put the middle 90% of ``core_clk`` register arrivals within
58 ps of each other, against 111 ps with LVT buffers and the same clustering
and 89 ps with the stock RVT
tree (run record "First clock tree", section "Tree settings measured
afterwards"). Sinks are clustered by 20 within 50 um and clock gates by 4
within 50 um, with a buffer every 100 um. Each macro clock pin gets an SLVT
BUFx12 of its own, placed at the driver of the nearest register leaf and fed
from that driver's input net, so that the macro is clocked a little before
the registers beside it and the tree net above gains only one buffer input
where it already runs. Joined straight to that net instead, a macro drew it
out to the macro: four data macros were then clocked 177 to 302 ps after the
register mean, and the leaves on those nets late with them (run record
"Macro clock buffers").

The tree builder leaves the sparse sinks, most of them spare flops, to
leaves of their own that can span 145 um. These drove 80 ps of clock slew
at TT and were clocked up to 110 ps after the mean (run record "Third full
pass"). Once the tree is built we therefore move a sink that lies more than
30 um from its leaf buffer to a nearer ungated leaf clocked within 60 ps of
the mean, and a port register more than 35 ps from the mean to a leaf
within 25 ps of it, up to 90 um away. A late leaf that holds a port
register takes its buffer's input from a nearby leaf's input net, or from
the net one buffer above, where that times at least 10 ps better with
placement parasitics (run record "Fourth full pass"). Sinks that are still
more than 40 um from their leaf buffer after these moves, 40 in the fourth
pass and all but one of them spare flops, had no leaf near enough and drove
72 ps of clock pin slew at TT (60 allowed). Each group of them within 30 um
of its farthest member gets an SLVT BUFx4 of its own at the group's centre,
fed from the group's leaf, so the leaf wire ends at one buffer input. The
group is then clocked about one buffer delay later, which repair after the
tree and after global routing sees.

High-fanout nets
----------------

The flow's repair after global routing aims 20% inside the kit's 320 ps
slew limit on global-route estimates, which do not see the slew of a long
routed tree through a large group of loads. Before global routing, every
signal net of more than
100 loads whose driver is a combinational cell with one output therefore
has its driver cloned (``flow/grt_fanout.tcl``): the loads are split along
the longer side of their box into near-equal groups of at most 40, and each
group away from the driver is driven by a copy of it placed at the group's
centre. No stage is added to any path; the driver's input nets gain one
input a copy. The flow's repair and legalization after global routing then
take the copies with the rest.

Hold repair
-----------

Hold is repaired after the tree with placement parasitics and again after
global routing, both to 15 ps above zero at the fast corner. A path from a
data input counts from the mean register arrival, which sign-off measures
again on the routed database, and often ends behind a clock gate. Its hold
moved by 21 ps between the global-route estimate and the routed database in
the fourth pass, against a few ps for register-to-register paths, whose two
clocks move together, and 15 paths from ``fd_data`` missed by 6.4 ps at FF.
Both repairs therefore see every minimum input delay lowered by 30 ps, and
the port budgets are put back, with a check, before each stage writes its
SDC. Sign-off times the specification's budgets.

ECO on the routed database
--------------------------

After detailed routing, an ECO stage extracts the wires and times both
sign-off modes at the slow and fast corners. Where setup, hold, slew or
capacitance miss, or a clock sink lies where the clocks check could fail
it, it repairs slew and capacitance 20% inside the limits, then setup and
hold with margins of 20 and 12 ps, with every other cell locked, and routes
again only the nets that touch a new or resized cell. Spare cells keep
their size. Where nothing misses, the routed database goes on unchanged.
On the fourth pass the repair's detailed route took guides for the whole
block and did not converge (1.1 million markers 30% through its first
iteration), so the repair is held off and the stage only reports what
misses; the last misses are fixed before detailed routing. The stage reads
its extracted parasitics for each corner.

Cell and area budget
--------------------

The macros cover 16 x 16.72 x 84 = 22,472 um2 (data) and 4 x 16.72 x 42 =
2,809 um2 (tags), 25,281 um2 in all. The cell budget counts every cell that
sign-off's utilization counts. The first row is measured in the flow's
synthesis at a tracker depth of 24. The other rows are estimates until the
placement with scan, spares and repair measures them.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Basis
     - um2
   * - Synthesized cells
     - 78,722 cells, 11,604 of them ``DFFHQNx1`` flops (measured)
     - 9,090
   * - Scan flops
     - 11,604 flops swapped to ``SDFHx1``, 0.073 um2 more each
     - 850
   * - Clock tree and clock gates
     -
     - 150
   * - Timing repair and port hold buffers
     - about 10% of the synthesized cells
     - 910
   * - Macro hold buffers (estimate)
     - 2,432 used macro inputs x 5 ``HB1xp67`` at 0.058 um2
     - 710
   * - Taps
     - about 12,000 at 0.029 um2 (25 um spacing, 514 rows)
     - 350
   * - Spare cells
     - 2% of cell area
     - 240
   * - Sum
     -
     - 12,300

The macro hold buffers follow from the macros' 50 ps hold plus the 8 ps hold
uncertainty against a fast-corner clock-to-output of about 20 ps, which
leaves about 40 ps to be made up on each of the 2,432 inputs that are used
(16 x 138 data inputs and 4 x 56 tag inputs). They rest on the typical-only
macro view and are an estimate.

The first outline, 556 x 139 um, was sized from an early estimate of
10,250 um2 of cells. The measured synthesis with scan flops comes to
9,940 um2, 28% above that estimate's 7,750 um2 for logic and flops, and the
first placement already reached 46% before scan, clock tree, repair and the
macro hold buffers. We therefore size the core for 12,800 um2 of final cells,
the sum above with about 4% of margin for hold repair with a real tree:
(25,281 + 12,800) / 0.46 = 82,800 um2, which at 4:1 on the row and track grid
gives a core of 574.56 x 143.64 um (82,530 um2, 46.1%). The slices keep their
106.88 um pitch, so all the extra width goes to the control region, which
grows from 104 to 123 um. The floorplan hook sets this outline as fixed
figures (die 578.88 x 147.96 um, 85,652 um2, within the specification's
85,700 um2) and no longer derives it from a cell-area budget, so that a change
in the netlist cannot move it. The final utilization rests on the hold buffer
estimate and is confirmed only on the routed layout.

Timing budgets
==============

The block is flat: there are no hardened partitions and no timing models
inside it, so sign-off's timing of ``rmac`` is the flat timing of the whole
netlist with its extracted parasitics, in each mode at each corner. The
block's own timing views (``make views``) are for the level above.

Compare cycle
-------------

The compare cycle is the one that decides a lookup. It carries the tag
macro's read, the 46-bit tag word compare of four ways, the hit way, the
merge or allocate decision with any same-cycle poison, and the write enables
of the tracker, valid bits and PLRU. The next lookup of the same line must see
an allocation made here, so the decision cannot be pipelined further.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ps
     - Left (ps)
   * - Period
     - 1110
     - 1110
   * - Setup uncertainty
     - 33
     - 1077
   * - Scan flop setup at SS (``SDFHx1``, 26 to 41 ps at 40 to 80 ps slews)
     - 40
     - 1037
   * - 5% derate on the clock branches that launch and capture do not share
     - about 7
     - about 1030
   * - Tag macro clock-to-output, 218 ps with 10% derate (estimate)
     - 240
     - about 790

About 790 ps remain for the compare logic and its wires at their derated
delay, which is about 750 ps before the 5% derate. The whole path was
estimated to take about 800 ps including the macro's 240 ps. The first placement, of an
earlier RTL, missed the cycle by 127 ps, because the stored context selected
the epoch table right after the macro read. The RTL now reads the epoch table
by the lookup's own context in the tag cycle, and the path has not yet been
placed again. The tracker match starts from the tag-stage register and
runs beside the macro read, so it has the whole cycle. Other macro paths are
shorter. The way mux into the response register and the merge both start
from a data macro's 240 ps read (estimate), and the macro inputs have
1110 - 33 - 50 = 1027 ps from their registers in the channel (estimate).

Ports
-----

Port budgets count from the mean clock arrival at the registers. A port
register may arrive up to 55 ps away from that mean.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Ports
     - Budget outside
     - Left inside
   * - Lookup, write-through, ``rsp_ready`` (inputs)
     - 390 ps
     - 1110 - 390 - 33 - 40 - 55 = 592 ps
   * - Fill data, flush, ``fr_ready``, ``hw_ready`` (inputs)
     - 450 ps
     - 1110 - 450 - 33 - 40 - 55 = 532 ps
   * - Every core output
     - 500 ps
     - 1110 - 500 - 33 - 55 = 522 ps for clock-to-output and route
   * - Register port
     - 40% of 10 ns
     - about 5.9 ns in and out

Every output comes straight from a flop, so an output path is a clock-to-output
(about 100 ps at SS) and a route. The longest input path is ``rsp_ready`` into
the response credit and slot grant, which must settle in its 592 ps because
the popped entry counts at the same edge. The data inputs enter registers in
the band directly behind their pins. With a minimum input and output delay of
0, ports whose register lies close to the pin need hold buffers, which the
repair item of the cell budget covers.

Vt mix
------

Synthesis maps to RVT. Repair may move cells on critical paths to LVT and
SLVT, mainly in the compare cycle's cone, and SLVT stays at or below 35% of
cells. Flops stay RVT; clock buffers are SLVT (see Clock tree). The final count is recorded with the
run that measures it.

Power grid and IR drop
======================

The static drop must stay within 3% of the supply on each rail, 21 mV at the
0.7 V typical corner where the drop is analysed. The specification takes
4 mW for each data macro and 2 mW for each tag macro, 72 mW in all. The logic
adds about 15 mW by estimate, until the workload's power run gives the figure
(planned). The block draws about 87 mW / 0.7 V = 124 mA per rail.

The macros dominate. A slice's 16 mW over its macro row (107 x 84 um) is
about 1.8 W/mm2, so we size the grid from the macros' current first. The grid
is built as follows:

* M1 and M2 rails along the cell rows.
* M5 and M6 straps at 5.4 um pitch over the whole core, the M5 straps also
  picking up the macros' M4 supply pins.
* Sparse M7 straps, which leave room for the vertical buses.
* A top mesh on M8 and M9 that meets the chip's bumps.

The bumps of each rail sit over the block at a 50 um pitch in both directions,
with the two rails offset by 25 um along the strip, which is about 11 x 3
sites a rail and about 4 mA a site. The IR analysis feeds each rail at its
bump sites, spread over each bump's 16 um footprint on M9, and not along every
strap. Fed at one point a bump, the drop at this density scales to about 3.1
to 3.4% by estimate, and the 16 um footprint brings it to about 1.7%, which is
the planned figure. The integration notes state this bump plan, because the
figure holds only with it.

Spare cells
===========

Spare cells are NAND, NOR, inverter, AOI, mux, buffer and scan flop cells in
clusters of about 1 um2. They are clocked, scan-stitched and tied off. They
are placed as follows:

* Along both macro edges of every channel at a 12 um pitch, seven clusters
  an edge.
* On a 28 um grid elsewhere, in the bands (one row at mid-band), the ends
  and the control region.

The worst point over the macros is the middle of an abutted pair of backs,
16.72 um from each pair's pin edge. With a cluster within 2 um of the macro
edge and at most 6 um away along it, that point is
sqrt(18.72^2 + 6^2) = 19.7 um from a cluster. In the bands a 28 um grid
leaves every point within sqrt(14^2 + 14^2) = 19.8 um. Every core point,
over the macros included, is therefore within 20 um of a spare. The nine
channels (eight in the slices, one between the tag macros) hold 126 clusters
and the grid about 52 more, about 180 clusters and about 200 um2, within
the 240 um2 that the cell budget gives spares.

Revision A1
===========

Revision A1 adds two changes by a metal-only edit of the routed A0 database,
each with at most 30 spare gates. No instance is added, moved, resized or
removed, and an XOR of A1's and A0's non-routing layers must be empty. Each
change is a script on the A0 database, is proved equivalent to the changed
RTL, and signs off at A0's targets.

* The allocation reserve. When fewer than four tracker entries are free, only
  traffic class 3 may allocate, and other misses take the non-allocating
  read. It awaits the customer's approval of its QoS classes.
* A sticky flag, set when a poisoned fill is discarded, in the reserved bit of
  the status register.

A0 already carries what these changes need:

* A free-entry count register, read in the status register, from which the
  reserve is compared.
* An allocate permit register of its own (tracker not full, from the
  next-state count), whose output enters the merge or allocate decision. A1
  gates that one net with the registered class and a reserve register loaded
  the same way, away from the compare path.
* The traffic class carried to the allocate decision and on to ``fr_tc``.
* The poisoned-discard counter, whose increment is the flag's set event.
* A reserved status bit that reads 0, in a bit position that other registers
  use, so its read path exists.

The control region holds the tracker and the register file, and the grid puts
several spare clusters within 20 um of both, enough for 30 gates.

A1 build and sign-off
---------------------

A0's RTL, scripts and database stay as they are. ``make a1`` builds A1 in a
work folder of its own (``build/a1``) as follows:

* ``eco/apply.sh`` copies A0's RTL, bench, model and interface specification
  into an empty folder and applies the A1 patches there.
* That RTL is synthesized with A0's synthesis settings (A0's ``config.mk``,
  with only the RTL file list given on the command line). The netlist is the
  reference of A1's equivalence proof and is not placed.
* The ECO stage (``eco/a1_stage.tcl``) reads A0's final database where A0's
  flow left it, rewires spare cells and routes the changed nets, lists the
  spares whose connections changed, and writes A1's database.
* The flow's own final stage and GDS step then run on that database.

``signoff/rmac_a1.toml`` judges A1 with the same locked limits as A0. Its
``[frozen]`` table starts from A0's final database and keeps the ports, the
clock tree, the placement, the base layers, the pin shapes, the pin order and
the outline, and the wires and vias of V7, M8, V8 and M9. Its goals allow no
cell to be added, removed, resized or moved. No exception is listed. The
bench has at most twelve runs, so the two new tests run in the same runs as
``tracker`` and ``register`` (``+test=tracker,reserve`` and
``+test=register,flag``).

``make signoff`` runs A1's sign-off and project scripts after A0's, and fails
if either revision fails. The spare check leaves the spares that the ECO took
out of its coverage and area figures, so that both are recorded for the
spares that remain.

Layer XOR
---------

``scripts/xor_layers.py`` compares A1's GDS with A0's on every layer that is
not a routing layer, and fails on any polygon or label that differs. The
routing layers are the signal metals and the vias between them, with their
pin and label datatypes. The script takes their GDS numbers from the layer
map of the kit's KLayout technology when it runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - In the XOR
   * - M1 to M7, V1 to V6
     - Left out. The ECO routes signals on M2 to M7 (the flow's routing
       layers) and reaches cell pins on M1.
   * - V7, M8, V8, M9
     - Compared. They hold only the top power mesh, which the ECO does not
       touch because its router stops at M7.
   * - Cell and base layers (wells, fins, gate, active, threshold implants,
       V0, cell boundary) and the die area
     - Compared. A moved, resized, swapped or added cell, filler and decap
       cells included, shows on them.

The M1 and M2 rails and the M5 to M7 straps share their layers with signal
wires, so the XOR does not hold them. The grid and drop checks of sign-off
judge the grid on those layers in A1 as they do in A0. The flow inserts no
metal fill, so no fill shapes lie on the routing layers.

Spare-cell mapping
------------------

The procedure ``a1_rewire`` in ``eco/a1_rewire.tcl`` makes both changes on
A0's database. It only connects spare cells, moves a few pins and creates
the nets between them. It returns every net whose pins changed, the tie
nets of the used spares included, for the routing round that follows.

Tap points are found by register name, since yosys names each flop after
its register and the flow keeps those names, while abc and the repair
steps rename combinational nets. Every flop is an SDFH, whose QN is the
inverse of its state. A tap may take a buffered copy of the register's
output that repair made, whichever lies nearest its spare. The allocate
decision is the one combinational tap. It is taken from the D input of the
allocate event register, whose next state is ``!core_rst & allocate``,
ahead of the buffers that carry it to that register.

.. list-table::
   :header-rows: 1

   * - change
     - taps
     - pins moved
     - logic on spares
   * - reserve
     - QN of ``u_tracker.permit``, ``u_tracker.free_entries[5:0]``,
       ``u_lookup.c_install``, ``u_lookup.c_tc[1:0]``,
       ``u_core_reset.last_n``; D of ``u_tracker.ev_allocate``
       (``!core_rst & allocate``) ahead of its repair buffers
     - the permit flop's QN and its scan hop (the next flop's SI) go to a
       net of their own; D of a spare flop
     - a spare flop on ``core_clk`` holds the reserve,
       ``D = !core_rst & (allocate ? sum < 5 : sum < 4)`` with ``sum`` the
       count plus ``c_install`` without wrap, and the permit's old output
       net, with all its loads, is driven by
       ``!permit | (reserve & c_tc != 3)``
   * - flag
     - QN of ``u_tracker.ev_poisoned_discarded``, ``u_core_reset.last_n``
       (the core reset), ``u_regs.word_held[5:0]``; D of
       ``u_regs.read_hold[16]``
     - D of a spare flop, D of ``u_regs.read_hold[16]``
     - a spare flop on ``core_clk`` holds the flag,
       ``D = !core_rst & (ev_poisoned_discarded | flag)``, and the read hold
       register's bit 16 takes ``read_word[16] | (word_held == STATUS & flag)``

The read hold register's bit 16 exists in A0, because ID and the event
counters drive that bit. Its scan hop stays on the permit flop, so the
chains shift as in A0. Spares are chosen nearest the logic that they join.
A signal that must travel more than 60 um is carried by spare buffers, the
first beside its source and the rest at most 140 um apart, because a long
wire on an x1 output is slow and can exceed the slew limit. On the fifth
full pass's globally routed database the reserve takes 22 spare gates and
one flop, and the flag 10 gates and one flop, of which 5 and 3 are such
buffers.
``scripts/count_a1_spares.py`` counts them from A0's and A1's netlists and
fails above 30 a change.

In that pass the free count's flops were placed at the west end, near the
register file that reads them, about 200 um from the permit flop and on a
clock about 150 ps later than the request table's. A decode of the current
count, carried to the merge or allocate decision, reached it late, and A1
missed setup by 61 ps where A0 missed by 6 ps, at global routing (run
record "Revision A1 on spare cells"). The reserve is therefore a register
like the permit. Both of its outcomes are decoded beside the count early in
the cycle and carried to a spare flop beside the source of the allocate
decision, which only selects one. The decision then sees register outputs
alone, and A1's setup WNS equals A0's there (run record "Revision A1
reserve register").

Protocol models
===============

The ordering rules of the lookup pipeline, the tracker and the invalidation
engine are model-checked in Murphi before their RTL is written (``make
model``). One model covers the messages at the ports, and one the pipeline
cycle by cycle with its flop tables and only the stalls and bypasses stated
here. Both run at the smallest size at which requests collide, and check
ownership, data, order and deadlock. Both pass. Their sizes, results and
limits are given in the protocol models notes, and the rules they settled are
stated in the interface specification and above.
