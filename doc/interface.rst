===================================
Heaven-RMAC interface specification
===================================

Heaven-RMAC caches 64-byte host lines for the RMA engine, 4 ways by 256 sets,
tagged by line address, translation context and context epoch. The engine
sends lookups and write-throughs on the south edge and receives responses
there. The block sends fill requests and host writes to the host transaction
layer on the north edge and receives fill data and flush commands from it.
A 32-bit register port on its own clock sits on the west edge. Every transfer
below is on ``core_clk`` except the register port, which is on ``reg_clk``.

Ports
=====

South edge (RMA engine)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lk_valid``
     - in
     - 1
     - Lookup offered
   * - ``lk_addr``
     - in
     - 48
     - Virtual byte address. Bits 5:0 are not used, because a response is
       the whole line.
   * - ``lk_ctx``
     - in
     - 8
     - Translation context
   * - ``lk_tc``
     - in
     - 2
     - Traffic class, passed to ``fr_tc`` on a miss
   * - ``lk_id``
     - in
     - 6
     - Request ID, returned on ``rsp_id``
   * - ``lk_ready``
     - out
     - 1
     - Lookup accepted at an edge where both are high
   * - ``wt_valid``
     - in
     - 1
     - Write-through offered
   * - ``wt_addr``
     - in
     - 42
     - Line address (bits 47:6)
   * - ``wt_ctx``
     - in
     - 8
     - Translation context
   * - ``wt_data``
     - in
     - 512
     - Write data, byte b in bits 8b+7 to 8b
   * - ``wt_be``
     - in
     - 64
     - Byte enables, bit b for byte b
   * - ``wt_ready``
     - out
     - 1
     - Write-through accepted at an edge where both are high
   * - ``rsp_valid``
     - out
     - 1
     - Response offered
   * - ``rsp_id``
     - out
     - 6
     - The lookup's ``lk_id``
   * - ``rsp_err``
     - out
     - 1
     - The fill that answers this lookup returned with ``fd_err``.
       ``rsp_data`` is then undefined.
   * - ``rsp_data``
     - out
     - 512
     - The whole line
   * - ``rsp_ready``
     - in
     - 1
     - Response taken at an edge where both are high

North edge (host transaction layer)
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fr_valid``
     - out
     - 1
     - Fill request offered
   * - ``fr_addr``
     - out
     - 42
     - Line address
   * - ``fr_ctx``
     - out
     - 8
     - Translation context
   * - ``fr_tc``
     - out
     - 2
     - Traffic class of the lookup that caused the request
   * - ``fr_tag``
     - out
     - 7
     - ``fr_tag[6]`` = 0 names tracker entry ``fr_tag[5:0]``.
       ``fr_tag[6]`` = 1 is a non-allocating read for request ID
       ``fr_tag[5:0]``.
   * - ``fr_ready``
     - in
     - 1
     - Fill request taken
   * - ``fd_valid``
     - in
     - 1
     - Fill data offered
   * - ``fd_tag``
     - in
     - 7
     - The ``fr_tag`` of the request it answers
   * - ``fd_err``
     - in
     - 1
     - The host could not read the line
   * - ``fd_data``
     - in
     - 512
     - The line
   * - ``fd_ready``
     - out
     - 1
     - Fill data accepted
   * - ``fl_valid``
     - in
     - 1
     - Flush command offered
   * - ``fl_op``
     - in
     - 1
     - 0 is a context flush, 1 a range flush
   * - ``fl_ctx``
     - in
     - 8
     - Context to flush
   * - ``fl_base``
     - in
     - 42
     - First line address of a range flush (ignored for a context flush)
   * - ``fl_limit``
     - in
     - 42
     - Last line address of a range flush, inclusive (ignored for a context
       flush)
   * - ``fl_ready``
     - out
     - 1
     - Flush accepted
   * - ``hw_valid``
     - out
     - 1
     - Host write offered
   * - ``hw_addr``
     - out
     - 42
     - Line address
   * - ``hw_ctx``
     - out
     - 8
     - Translation context
   * - ``hw_data``
     - out
     - 512
     - Write data as received on ``wt_data``
   * - ``hw_be``
     - out
     - 64
     - Byte enables as received on ``wt_be``
   * - ``hw_ready``
     - in
     - 1
     - Host write taken

West edge
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - Core and link reset, asynchronous, active low
   * - ``reg_clk``
     - in
     - 1
     - Register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, chain 15 on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs
   * - ``reg_req``
     - in
     - 1
     - Register request
   * - ``reg_we``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high

Every output comes straight from a flop (``scan_out`` aside).

Addresses
---------

The line address is ``addr[47:6]``, the set index ``addr[13:6]`` and the
address tag ``addr[47:14]``. A line is named by its line address and its
context, so the same address in two contexts is two lines.

Transfers
=========

Valid and ready
---------------

* A transfer takes place at a rising edge of its clock at which valid and
  ready are both high.
* The block samples an input payload only at the accepting edge. A sender may
  lower valid or change the payload before the transfer, and the block does
  not rely on it being held.
* When the block raises an output valid, it keeps valid high and the payload
  unchanged until the transfer.
* The block's ready outputs come from flops and never depend on the valid in
  the same cycle. They may fall without a transfer, as ``lk_ready`` does when
  a slot is given to another source.
* The block accepts any pattern on ``rsp_ready``, ``fr_ready`` and
  ``hw_ready``, and each may be held low for any time.
* ``fr_valid`` and ``hw_valid`` are never high together, because both
  channels show the head of one queue.
* Every ready output is low at every edge at which the logic behind it is in
  reset.

Lookups and responses
---------------------

A lookup hits when a valid way of its set holds its address tag and context
with the context's current epoch, and the line is not inside the active range
flush. A hit updates the set's PLRU state and is answered with the line from
the data macros.

A lookup that misses joins an unpoisoned tracker entry for the same line if
there is one. Otherwise it allocates the lowest free entry, saving the line,
context, current epoch and traffic class, and the block sends a fill request
with ``fr_tag[6]`` = 0. With no free
entry, it sends a non-allocating read with ``fr_tag[6]`` = 1, which answers
only that lookup. A miss is answered from the fill data.

Responses carry the lookup's ``lk_id`` and may return in any order. The engine
keeps at most 64 lookups in flight, with distinct IDs, and reuses an ID only
after its response has been taken. A lookup whose ID is still in flight is an
error of the engine and its outcome is undefined.

Hit latency is counted from the edge that accepts the lookup to the first edge
that samples ``rsp_valid`` high with its ID. It is exactly 5 cycles when
``rsp_ready`` is high and the response queue holds no earlier response, which
is always the case while ``rsp_ready`` stays high. The specification's limit
is 6 cycles under a workload with fills, write-throughs and sweeps mixed in.
Between slots given to other sources the block takes one lookup a cycle, so
back-to-back hits return one line a cycle (57.66 GB/s at 1110 ps).

``lk_ready`` is low in a cycle whose slot is given to another source, while the
response queue has no room for another response slot, and while the host
queue has no room for another lookup or write-through read. A lookup slot is
held back by the host queue even when the lookup would hit.

Write-throughs
--------------

A write-through always goes to the host as a host write with its data and byte
enables. If the line is cached, the enabled bytes are merged into it. A
write-through never allocates. A write-through that matches a tracker entry
poisons it, because the host may return data from before the write.

A write-through inside the active range is not a hit and merges into no way,
even where the line is still valid in a set that the sweep has not reached.
The sweep clears that line before the range ends.

A write-through takes a read slot, an empty slot and a merge write slot in a
row. ``wt_ready`` falls at the accepting edge and rises at the edge that ends
the merge write's data cycle, so the block takes at most one write-through
every 8 cycles.

Fills
-----

Fill data for tracker entry E is installed in a victim way (an invalid way
first, lowest index, else the PLRU victim) unless E has been poisoned, the line
lies inside the active range flush, or ``fd_err`` is 1. The install reads
the poison bit, the active range and the epoch in the same cycle, its compare
cycle, so it sees every earlier slot's effect on all three. The tag word
carries the epoch saved when E was allocated, so a context flush after the
allocation leaves the installed line stale.

An install that is not made still writes its tag word into the victim way and
clears that way's valid bit, so the victim line is lost.

The PLRU state of a set is three bits, all 0 after a core reset. Bit 0 points
to the pair of ways to replace (0 for ways 0 and 1, 1 for ways 2 and 3), bit 1
to the way within the lower pair and bit 2 to the way within the upper pair,
so the PLRU victim is way 2 + bit 2 when bit 0 is 1 and way bit 1 otherwise.
A lookup hit and a made install touch their way w, which points bit 0 away
from w's pair and the bit of w's pair away from w. A write-through hit, a sweep
and an install that is not made leave the state as it is.

The install's compare cycle records the lookups waiting on E, and E takes
waiters until then. Each of them is answered, one response slot each, in an
order that is free. For fill data accepted at edge n, the install is granted
at edge n + 2 at the earliest, and so is the one response slot of a
non-allocating read's data. The response slots are granted only after the
install's compare cycle, the first at edge g + 4 at the earliest for an
install granted at edge g. Other sources may take slots between the install
and the first response and between responses. ``fd_ready`` stays low until
the last of these responses has taken the data.

Flushes and sweeps
------------------

* A context flush (``fl_op`` = 0) bumps the epoch of ``fl_ctx`` modulo 16 and
  poisons every tracker entry of that context. Lines of the context stop
  hitting at once.
* A range flush (``fl_op`` = 1) covers the lines of ``fl_ctx`` from
  ``fl_base`` to ``fl_limit`` inclusive. It poisons the tracker entries of that
  context inside the range and becomes the active range. The sweep then clears
  the covered sets, all 256 when ``fl_limit - fl_base`` is at least 255, else
  the sets from ``fl_base[13:6]`` to ``fl_limit[13:6]``, wrapping. A range
  that becomes active while a pass is running is swept over all 256 sets,
  starting at the pass's next set. While the range is active, lookups inside
  it miss and their fills are not installed. The range stops being active in
  the compare cycle of the sweep slot of its last set, so only after its own
  sets have been swept.
* A range flush with ``fl_limit`` below ``fl_base`` covers no line. It is taken
  and counted like any range flush, and whether it sweeps is free.
* Only one range is active at a time. A range flush waits in the flush
  register while another range is active.
* A full sweep pass over 256 sets runs whenever an epoch has been bumped since
  the start of the last completed pass. A pass starts at the edge after the
  one that leaves the bump count not zero with no pass running, so a range
  that becomes active at that edge finds no pass running and sweeps only its
  own sets. The pass ends in the compare cycle of its last sweep slot. The
  bump count then becomes the number of bumps whose compare cycle ended at or
  after the pass's start edge, so a bump whose compare cycle ends at that edge
  is counted and another pass follows.
* One sweep sequencer with one set pointer serves both the active range and
  the pass, and each sweep slot counts for both. A range that becomes active
  with no pass running moves the pointer to its first set, so its sets are
  swept first when both wait. Neither job restarts or moves the other. Each
  swept set loses the lines whose epoch differs from their context's current
  epoch and the lines inside the active range, whichever job it is swept for.
* A context flush waits in the flush register while 15 bumps have been taken
  since the start of the last completed pass, counting context flushes that
  have been granted but have not reached their compare cycle. An epoch value
  is therefore never reused while lines carrying it remain.
* A flush's eligibility is checked at its grant. A context flush needs the
  bump guard above to be clear, and a range flush needs no active range and
  no other range flush granted and not past its compare cycle. Nothing
  granted after it can make it ineligible before its compare cycle.

Slot arbitration
================

Each cycle's slot goes to one source. These rules fix the order of effect and
the bounds given below.

* The arbiter registers its grant one edge before the slot's request enters
  the tag stage. A lookup slot is the cycle in which ``lk_ready`` is high.
* A write-through read slot is followed by one empty slot and then its merge
  write slot. Nothing, fills and sweeps included, is granted into those two
  slots.
* Otherwise a waiting source is served in this order: fill install and fill
  response, flush, write-through read, sweep read, lookup. A fill gets one
  install slot and then one response slot for each lookup waiting on it. A
  non-allocating read's data gets one response slot.
* A pending sweep takes one slot in every four, counted over slots that are
  not fill install or fill response. That slot goes to the sweep ahead of
  flushes, write-through reads and lookups. While a sweep is pending, a
  write-through read is granted only while no slot other than a fill install
  or fill response has followed the last sweep slot. The sweep's turn
  therefore falls on a write-through's empty or merge write slot only when the
  sweep starts there, and the sweep then takes the next slot that is not a
  fill install or fill response. The sweep takes no other slot. A range that
  becomes active at an edge, or a pass that starts at an edge, can be granted
  its first sweep slot at the next edge.
* A lookup or fill response slot is granted only while the response queue (6
  lines) has room for it and for every response slot in flight. A lookup or
  write-through read slot is granted only while the host queue (8 entries) has
  room for it and for every such slot not yet past its compare cycle, and a
  write-through read also needs the host write data register to be free. A
  lookup slot counts against both credits in the cycle in which ``lk_ready``
  is high, whether or not a lookup is accepted in it. An accepted lookup
  counts against both until its compare cycle ends. After that only a hit
  holds a response queue line, and only a miss that sends a fill request
  holds a host queue entry.
* Stray fill data (see Special cases) takes no slot.

Worst-case flush wait
---------------------

The flush wait is counted in ``core_clk`` cycles from the edge that accepts the
flush to the next edge at which ``fl_ready`` is sampled high. ``fl_ready``
rises at the edge that registers the flush's grant, one edge before the flush
enters the tag stage, so the shortest wait is 2 cycles.

The longest wait is for a context flush that meets the 15-bump guard just
after a pass has started, with all 15 bumps taken after that start. The
running pass must end, and then a second pass must run, before the bump count
falls. Each pass is 256 sweep slots at one slot in four, 1,024 cycles, so
the two passes take 2,048 cycles from the first grant edge after acceptance.
The last sweep grant is therefore at most 2,048 edges after acceptance. Its
compare cycle ends 3 edges later, the arbiter grants the flush at the next
edge unless a write-through's empty and merge write slots and one sweep slot
come first (4 edges at most), ``fl_ready`` rises at the grant edge, and it is
sampled high at the next edge. The wait is at most 2,048 + 3 + 4 + 1 = 2,056
edges, not counting cycles whose slot is a fill install or fill response.

The worst-case flush wait is 2,056 ``core_clk`` cycles plus one cycle for
each fill install or fill response slot granted during the wait.

A range flush waits for one range at most. That range is active when the
flush is accepted, or it was granted at the edge before and becomes active 2
edges after the acceptance. A sweep slot granted at the edge at which it
becomes active does not count for it, and its 256 sweep slots at one slot in
four take 1,024 cycles from that edge, so its last sweep grant is at most
2 + 1,024 = 1,026 edges after the acceptance. The same count then gives a
range flush a wait of at most 1,026 + 3 + 4 + 1 = 1,034 cycles, with fill
slots added in the same way.

Order
=====

Order of effect
---------------

The order of effect is the order of slots. Flop state is read and written in
a slot's compare cycle, so every slot sees the effect of every earlier slot,
and two slots never share a stage in the same cycle.

Port order
----------

* Lookups are ordered among themselves by acceptance, and so are
  write-throughs and flushes.
* A lookup is ordered after a write-through if it is accepted at or after the
  first edge at which ``wt_ready`` is sampled high after that write-through's
  acceptance. Such a lookup sees the write.
* A lookup is ordered after a flush in the same way, using ``fl_ready``.
* A write-through is ordered after a flush, and a flush after a write-through,
  by the same rule.
* A lookup accepted earlier than that edge, at the same edge as the
  write-through or flush included, is unordered against it, and either
  result is correct.

The engine has no write acknowledgement. To have a lookup see a write, it
waits for ``wt_ready`` to return.

A response may carry any write-through accepted before the response is
taken. It must carry every write-through ordered before its lookup, and every
host store to the line made before a flush that covers the line and is
ordered before the lookup.

Host side order
---------------

Fill requests and host writes leave through one queue in slot order, each on
its own channel, so neither passes the other. Fill data may return in any
order, and responses leave in the order of their response slots.

The host must return, for each fill request, data that includes every host
write it accepted before that fill request's transfer, so the host reads the
line when it takes the fill request. The block relies on this, together with
the queue order, to keep a line that is installed after a write-through up to
date.

Meeting on one line or resource
-------------------------------

The table gives the outcome wherever two requests can meet on one line (same
line address and context) or on one resource. "Slot k then k+1" means
neighbouring slots in that order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pair
     - Outcome
   * - Lookup and write-through of one line accepted at the same edge, or the
       lookup accepted before ``wt_ready`` returns
     - Order free. The lookup returns the line with or without the write.
   * - Lookup accepted after ``wt_ready`` returns
     - The lookup sees the write, from the merged line or from fill data that
       includes the host write.
   * - Lookup and flush accepted at the same edge, or the lookup accepted
       before ``fl_ready`` returns
     - Order free. The lookup may hit or miss.
   * - Lookup accepted after ``fl_ready`` returns
     - The lookup misses if the flush covers its line. Its fill is installed
       only if no range covering the line is active at the install.
   * - Two lookups of one line, the first a miss, in slots k then k+1
     - The second joins the entry that the first allocated. One fill request
       is sent.
   * - Lookup in slot k, fill install of that line in slot k+1
     - The lookup joins the entry, which stays matchable until the install's
       compare cycle, and is answered with the fill data.
   * - Fill install in slot k, lookup of that line in slot k+1
     - The lookup hits if the install set the valid bit, and sees the tag and
       data written. Otherwise it misses and allocates a new entry.
   * - Two fill installs
     - Never in neighbouring slots, because every fill has at least one
       response slot after its install and one fill data register.
   * - Write-through read in slot k
     - Slots k+1 and k+2 are the empty and merge write slots. A lookup in
       slot k-1 or earlier returns the old line, a lookup in k+3 or later the
       merged line.
   * - Write-through read and an earlier tracker entry of that line
     - The entry is poisoned. Its waiters get the returned data and the line
       is not installed. A later lookup allocates a new entry whose fill
       request follows the host write in the host queue.
   * - Fill install in slot k, write-through read of that line in slot k+1
     - The write-through hits the installed line and merges into it.
   * - Write-through read in slot k, fill install of that line after it
     - The entry was poisoned and is not installed.
   * - Write-through and a non-allocating read of one line
     - The read is not affected. Its lookup is ordered before the write, and
       its data may predate the write.
   * - Context flush in slot k, fill install of that context in slot k+1
     - Not installed. The waiters get the returned data, and
       ``POISONED_DISCARDED`` counts it.
   * - Fill install in slot k, context flush of that context in slot k+1
     - The line is installed under the old epoch and stops hitting from slot
       k+1. A later pass clears it.
   * - Range flush in slot k, fill install of a line inside it in slot k+1
     - Not installed. The waiters get the returned data, and
       ``POISONED_DISCARDED`` counts it.
   * - Fill install in slot k, range flush covering the line in slot k+1
     - Installed, then cleared when the sweep reaches its set. Lookups of the
       line miss from slot k+1 on.
   * - Lookup inside the active range
     - Miss. It allocates or joins an entry, and the fill answers it but is
       not installed while the range is active.
   * - Sweep read in slot k, lookup of a line it clears in slot k+1
     - The lookup misses.
   * - Lookup in slot k, sweep read of its set in slot k+1
     - The lookup's result stands.
   * - Sweep read in slot k, fill install in that set in slot k+1
     - The install's own valid decision stands.
   * - Fill install in slot k, sweep read of that set in slot k+1
     - The sweep sees the new tag word and clears the line only if its epoch
       is stale or it lies inside the active range.
   * - Victim choice in slot k+1 after a PLRU or valid update in slot k
     - The install picks its victim in its tag cycle, before slot k's update
       lands, so the previous slot's update may not steer the choice. Only
       the replacement choice is affected.
   * - Sweep read in slot k, fill install in that set in slot k+2
     - The install picks its victim as if the ways that the sweep finds stale
       were still valid, and treats only the ways that it clears inside the
       active range as invalid. Only the replacement choice is affected.
   * - Two flushes
     - In acceptance order. One flush register serves both kinds.
   * - Last free entry allocated in slot k, a miss to another line in k+1
     - The miss becomes a non-allocating read, because the permit comes from
       the next-state count. A miss to the same line joins the entry.
   * - Entry freed by an install in slot k, a miss in slot k+1
     - The entry may be allocated again in slot k+1.
   * - Stray fill data at any time
     - Discarded and counted. It takes no slot and changes no line.
   * - Counter event and ``clear_counters`` in the same cycle
     - The clear wins and the event is not counted.

Special cases
=============

* Stray fill. Fill data with ``fd_tag[6]`` = 0 is stray when ``fd_tag[5:0]``
  names a free entry or one at or above ``TRACKER_DEPTH``. With
  ``fd_tag[6]`` = 1 it is stray when ``fd_tag[5:0]`` is not a request ID
  waiting on a non-allocating read. Stray fill data is accepted and discarded,
  and ``STRAY_FILLS`` counts it.
* Fill error. Fill data with ``fd_err`` = 1 is not installed. Every lookup
  waiting on it gets ``rsp_err`` = 1, and ``FILL_ERRORS`` counts it.
* Poisoned fill. Fill data for a tracker entry that is poisoned, or whose
  line is inside the active range, answers its waiters with the returned data
  and ``rsp_err`` = 0, and is not installed. ``POISONED_DISCARDED`` counts it
  unless ``fd_err`` is 1, in which case only ``FILL_ERRORS`` counts it. A
  non-allocating read's data is never counted by ``POISONED_DISCARDED``, even
  for a line inside the active range.
* Tracker full. A miss that finds no unpoisoned entry for its line and no free
  entry becomes a non-allocating read with ``fr_tag`` = {1, ``lk_id``}. Its
  data answers only that lookup and is never installed. A second lookup of the
  same line never joins it.

Register port
=============

Protocol
--------

The port is a four-phase handshake on ``reg_clk``.

#. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The master lowers ``reg_req``. The address and data may change after this.
#. The block lowers ``reg_ack``. The master may raise a new request once it
   has seen ``reg_ack`` low.

The access takes a few cycles of each clock and has no fixed latency. A write
has taken effect when ``reg_ack`` rises.

Register map
------------

Registers are 32-bit words at byte addresses. Counters are 32 bits, wrap,
count while ``count_enable`` is 1, and clear on a core reset and on
``clear_counters``. Counters are exact when read with no transfer in flight.
Unmapped addresses read 0, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 62

   * - Addr
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x524D4143 ("RMAC")
   * - 0x04
     - ``CONFIG``
     - RO
     - [5:0] ``TRACKER_DEPTH``, [15:8] response queue depth (6), [23:16] host
       queue depth (8)
   * - 0x08
     - ``CONTROL``
     - RW
     - [0] ``count_enable``, reset 1. [1] ``clear_counters``, a write of 1
       clears every counter, reads 0.
   * - 0x0C
     - ``STATUS``
     - RO
     - [5:0] free tracker entries, [8] sweep active, [9] range flush active,
       [10] flush waiting, [15:12] epoch bumps since the start of the last
       completed pass, [16] reserved, reads 0 in A0. Other bits read 0.
   * - 0x10
     - ``LOOKUPS``
     - RO
     - Lookups accepted
   * - 0x14
     - ``HITS``
     - RO
     - Lookups that hit
   * - 0x18
     - ``MERGES``
     - RO
     - Misses that joined an existing tracker entry
   * - 0x1C
     - ``ALLOCATIONS``
     - RO
     - Misses that allocated a tracker entry
   * - 0x20
     - ``NONALLOC_READS``
     - RO
     - Misses that became non-allocating reads
   * - 0x24
     - ``FILLS_INSTALLED``
     - RO
     - Fills installed
   * - 0x28
     - ``POISONED_DISCARDED``
     - RO
     - Poisoned or in-range fills not installed
   * - 0x2C
     - ``FILL_ERRORS``
     - RO
     - Fill data with ``fd_err``
   * - 0x30
     - ``STRAY_FILLS``
     - RO
     - Fill data discarded as stray
   * - 0x34
     - ``WRITE_THROUGHS``
     - RO
     - Write-throughs accepted
   * - 0x38
     - ``WRITE_HITS``
     - RO
     - Write-throughs merged into a cached line
   * - 0x3C
     - ``FLUSHES``
     - RO
     - Flushes taken, context and range

With no transfer in flight, ``LOOKUPS`` equals the sum of ``HITS``, ``MERGES``,
``ALLOCATIONS`` and ``NONALLOC_READS``. In revision A1, ``STATUS[16]`` is the
sticky poisoned-fill flag.

Resets
======

Each reset input passes a three-flop synchronizer in its own domain. The
second stage clears the ready flops (on the register side, the request capture
flop) and the third stage clears every other flop of the domain except the
synchronizers, the register side's held access and the core-side read data
hold register.

Minimum length
--------------

Each reset must be low across at least 4 rising edges of its own clock, so
``core_rst_n`` for 4 ``core_clk`` cycles and ``reg_rst_n`` for 4 ``reg_clk``
cycles. This is enough for the following reasons:

* The first and the last of those edges may sample the input while it
  changes, so at least two edges sample it low and the reset cannot be lost.
* The early stage clears the ready flops one edge before the rest of the
  domain, so no port takes a transfer at an edge where the logic behind it is
  in reset.
* Every flop of the domain resets synchronously, so one edge clears the
  pipeline, queues, tracker and tables, and the domain reset lasts at least
  two.
* The register handshake does not depend on the reset's length. It recovers
  by its levels, as described below.

Core reset alone
----------------

``core_rst_n`` is a reset of the link. After it falls, the ready outputs are
low from the third or fourth ``core_clk`` edge, and the rest of the domain is
reset one edge later. Every lookup, write-through, fill and flush in flight is
dropped, responses not yet delivered are never delivered, and the valid bits,
tracker, request table, epoch table, queues and counters are cleared, and
``rsp_valid``, ``fr_valid`` and ``hw_valid`` are low. The host
and the RMA engine drop their requests in flight with the same reset, so no
fill data or response from before it is expected after it. Fill data that
arrives anyway is stray. The engine may reuse the IDs of its dropped lookups
from the first edge after ``core_rst_n`` falls. A lookup accepted before the
ready outputs fall is dropped as well.

After ``core_rst_n`` rises, the ready outputs rise at the third or fourth
``core_clk`` edge, and a transfer offered in the first cycle in which they are
high is accepted and served normally.

A core reset also resets the core side of the register handshake. From then
until it has seen the register side's request low, the core performs no access
and holds its acknowledge low. The register side sees this through a
synchronizer. It then withdraws a request that has no acknowledge yet, takes no
new request, and takes requests again once the core has seen the request low.
An access fares as follows, by its phase when the core reset starts:

* Idle, or ``reg_ack`` high. A completed access is not performed again.
  ``reg_ack`` falls as usual after ``reg_req``, and a write is cleared by the
  reset like the rest of the core's state.
* ``reg_req`` high and ``reg_ack`` low. The access completes normally. If the
  register side sees an acknowledge from before the reset first, the access
  completes on it. A write is then cleared by the reset, and a read returns
  the value from before the reset. Otherwise the register side issues the
  access again and the core performs it after the reset, a second time if it
  had already performed it. A write then has taken effect when ``reg_ack``
  rises, and a read returns the value after the reset.
* ``reg_req`` raised during the core reset. The access waits and is performed
  after the reset.

So every access completes, and an access whose ``reg_req`` has fallen is never
performed after a core reset.

Register reset alone
--------------------

``reg_rst_n`` clears the register side only. An access in progress is
abandoned from the master's point of view, and the master must restart it
after the reset. The core side finishes any access whose request it has
already seen, so a write may have been performed, and lowers its acknowledge
once it sees the request low. The held access changes only when a request is
accepted, so it is stable whenever the core samples it. The
register side takes no new request until the acknowledge it sees from the core
is low. A request raised in the first
``reg_clk`` cycle after the reset, with no access abandoned, is taken at once.
``reg_ack`` and ``reg_rdata`` are 0 after the reset.

Both resets
-----------

When both resets are asserted, each for at least its own minimum length and
in any order, both domains start from their reset state, and the handshake
starts idle. No access from before the resets, and no access held at power-up,
is performed after them. The first register access after both have ended
completes normally. The register side takes it once it sees, each through its
synchronizer, the core's acknowledge low and the core side out of reset. At
power-up both resets must be asserted with both clocks running.
