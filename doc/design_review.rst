==========================
Heaven-RMAC design review
==========================

Heaven-RMAC is the NIC's remote memory access read cache, a 4-way, 256-set
cache of 64-byte host lines with a fill tracker, an invalidation engine and a
write-through merge path, in ASAP7 at 900 MHz. Its plan was checked before
design work by working concrete cases through it and recomputing its budgets.

The table below keeps every fault found that way, DR-1 to DR-16 on the first
plan and SR-1 and SR-2 on the revised one. Each row gives the failing case,
its severity, the fix now in the plan and the interface specification, and
the test, model or run that covers it. Bench runs are named by their test,
layout and timing items by their run record and the script or sign-off check
that measures them. The status column says whether that coverage has run and
passed ("covered") or is still to come ("planned").

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A hit accepted at the same edge as fill data or a write-through waits
       behind the fill's install and responses or the write-through's slots,
       so it can answer well after 6 cycles.
     - serious
     - Slots are granted one edge ahead, and other sources take a slot by
       holding ``lk_ready`` low. An accepted lookup always enters the tag
       stage next, and the others wait in their own input registers.
     - ``bench test=latency_mix``, ``bench test=workload`` (goal
       ``bench_hit_latency_cycles``)
     - planned
   * - DR-2
     - With ``rsp_ready`` low for one cycle, the next hit's response
       overwrites the single response register, and the macro output is
       unknown one cycle later.
     - serious
     - A 6-line response queue in each slice. Response slots are granted only
       against free entries, counting those in flight.
     - ``bench test=backpressure``
     - planned
   * - DR-3
     - During a long range sweep, two misses to one line in an already swept
       set allocate and install it twice, leaving two valid copies.
     - serious
     - A fill whose line lies inside the active range is not installed and
       answers its waiters like a poisoned fill.
     - ``make model`` (pipeline model), ``bench test=range_flush``
     - planned
   * - DR-4
     - A fill install next to a flush installs data from before the flush
       under the new epoch, and a lookup just ahead of an install misses the
       entry it should join.
     - serious
     - Flop state is read and written in the compare cycle. The install
       writes the epoch saved at allocation and sets the valid bit in its
       compare cycle only if the entry is unpoisoned and outside every active
       range. The entry takes waiters until then.
     - ``make model`` (pipeline model), ``bench test=slot_pairs``
     - planned
   * - DR-5
     - With ``fr_ready`` low, a host write from a later write-through leaves
       before an earlier fill request, and the fill returns data that
       includes a write ordered after its lookup.
     - serious
     - Fill requests and host writes leave through one queue in slot order.
     - ``bench test=host_order``
     - planned
   * - DR-6
     - A ready flop still high at the first edge of a reset lets a lookup or
       write-through in, and the reset then loses it.
     - serious
     - The ready flops and the register request capture clear one
       synchronizer stage before the rest of their domain. The minimum reset
       length includes that stage.
     - ``bench test=resets``
     - planned
   * - DR-7
     - Fill data requested before a core reset returns with the tag of an
       entry that was reallocated after it, and is installed as the wrong
       line.
     - serious
     - ``core_rst_n`` is a link reset, so the host and engine drop their
       requests with it. Fill data naming a free entry or idle request is
       discarded and counted.
     - ``bench test=resets``
     - planned
   * - DR-8
     - A stream of write-throughs with no lookups starves the sweep, so a
       range flush never ends and context flushes hang at the wrap guard.
     - serious
     - A pending sweep takes one slot in four against every kind below fill
       install and fill response. The interface specification gives the
       worst-case flush wait.
     - ``bench test=flush_bound``
     - planned
   * - DR-9
     - Over two macros back to back, the middle of the pair lies 18.7 um
       across from the channel rows, so a cluster 14 um away along the edge
       leaves it 23.4 um from a spare cell.
     - serious
     - Pair backs abut, across slices too. Clusters sit along both macro
       edges of every channel at 12 um pitch, and on a 28 um grid elsewhere.
     - runs/spares.rst, ``scripts/check_spares.py`` on the placed and final
       layout
     - planned
   * - DR-10
     - Fed at one point a bump at a 50 um pitch, the slices' macro power
       density gives an estimated 3.1 to 3.4% static drop.
     - serious
     - Bumps at 50 um per rail, an M8 and M9 mesh, and feeds over each bump's
       16 um footprint on M9 (about 1.7% by estimate). The grid is sized from
       the macros' current first.
     - runs/ir.rst, sign-off check ``ir``
     - planned
   * - DR-11
     - Synthesis folds "tracker not full" into the match logic, leaving only
       the high-fanout allocate enable for A1 to cut, which a spare gate
       cannot drive in time.
     - minor
     - An allocate permit register of its own, whose output enters the merge
       or allocate decision.
     - runs/a1.rst, A1 ECO script with sign-off checks ``equiv``, ``rtl`` and
       ``slack`` on A1
     - planned
   * - DR-12
     - A core reset after the register side has seen the acknowledge clears
       the held read data, and the read returns 0.
     - minor
     - The core-side read data hold register has no reset.
     - ``bench test=resets``
     - planned
   * - DR-13
     - Hold buffers on the 2,432 used macro inputs and about 12,000 taps push
       utilization at the planned core to 47.5%.
     - minor
     - Cell budget of about 10,250 um2 and a core of about 77,200 um2
       (556 x 139 um).
     - runs/floorplan.rst, ``scripts/check_floorplan.py`` at floorplan and on
       the final layout
     - planned
   * - DR-14
     - A 1.111 ns period rounds to 1.112 ns in simulation, which gives
       57.55 GB/s, below 57.6.
     - minor
     - SDC and testbench at 1110 ps.
     - ``bench test=workload``, sign-off check ``goals`` (``bench_hit_gbps``)
     - planned
   * - DR-15
     - The compare-cycle budget misstated the tag word's width and took
       1078 ps as usable time.
     - minor
     - Budget restated for the 46-bit tag word and about 1030 ps. The path,
       about 800 ps, still fits.
     - runs/first_synthesis.rst, placed timing at SS of the first netlist
     - planned
   * - DR-16
     - Port register skew was measured against the port registers' own mean
       arrival.
     - minor
     - Port registers are held within 55 ps of the mean arrival of all
       ``core_clk`` registers, at every corner.
     - runs/clocks.rst, sign-off check ``clocks``
     - planned
   * - SR-1
     - A lookup accepted the cycle after a write-through of the same line
       takes its tag cycle before the write's read slot and returns the old
       bytes. A flush is overtaken the same way.
     - serious
     - Port order rule. A lookup is ordered after a write-through or flush
       once that channel's ready has been sampled high again, which happens
       only after its slot. Earlier overlap is free, and the reference model
       follows the rule.
     - ``bench test=port_order``
     - planned
   * - SR-2
     - With the host holding ``fr_ready`` low, 64 misses enter a pipeline
       that cannot stall, the host queue overflows and a fill request is lost.
     - serious
     - Lookup and write-through read slots are granted only while the 8-entry
       host queue has room for them and for every such slot in flight.
     - ``bench test=host_order``
     - planned
