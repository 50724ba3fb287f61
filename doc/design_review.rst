==========================
Heaven-RMAC design review
==========================

Heaven-RMAC is the NIC's remote memory access read cache, a 4-way, 256-set
cache of 64-byte host lines with a fill tracker, an invalidation engine and a
write-through merge path, in ASAP7 at 900 MHz. Its plan was checked before
design work by working concrete cases through it and recomputing its budgets.

Findings
========

The table below keeps every fault found that way, DR-1 to DR-16 on the first
plan and SR-1 and SR-2 on the revised one. Each row gives the failing case,
its severity, the fix now in the plan and the interface specification, and
the test, model or run that covers it.

* Bench runs are named by their test (``+test=`` name), each run with
  ``+seed=1``. All twelve pass on the present RTL, and so do seeds 2 to 6,
  with the RTL's assertions on.
* ``make model`` runs the two protocol models, and both pass.
* Layout and timing items name the script or sign-off check that measures
  them. Their status is from the release run of main (run record
  release_4: SIGNOFF PASS for A0 and A1 from one ``make signoff`` from a
  clean checkout of 4ee09e5) unless a row names another run.

The status is "covered" where the named test or run exists and passes now,
"planned" where it still has to run, and "open" where a run has shown the fix
to be short.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 22 12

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
     - ``hits`` (every hit timed at 5 cycles amid fills with many waiters,
       write-throughs, flushes and sweeps), ``workload`` (figure
       ``hit_latency_cycles``)
     - covered
   * - DR-2
     - With ``rsp_ready`` low for one cycle, the next hit's response
       overwrites the single response register, and the macro output is
       unknown one cycle later.
     - serious
     - A 6-line response queue in each slice. Response slots are granted only
       against free entries, counting those in flight.
     - ``backpressure`` (random and long ``rsp_ready`` stalls, 64 IDs behind
       one stall), ``random``, assertion ``a_response_room``
     - covered
   * - DR-3
     - During a long range sweep, two misses to one line in an already swept
       set allocate and install it twice, leaving two valid copies.
     - serious
     - A fill whose line lies inside the active range is not installed and
       answers its waiters like a poisoned fill.
     - ``make model`` (pipeline model), ``slots`` (range sweep with fills
       returning during it), assertion ``a_unique_tag``
     - covered
   * - DR-4
     - A fill install next to a flush installs data from before the flush
       under the new epoch, and a lookup just ahead of an install misses the
       entry it should join.
     - serious
     - Flop state is read and written in the compare cycle. The install
       writes the epoch saved at allocation and sets the valid bit in its
       compare cycle only if the entry is unpoisoned and outside every active
       range. The entry takes waiters until then.
     - ``make model`` (pipeline model), ``slots`` (context flush, range
       flush, write-through and lookup with fill data returned from 3 edges
       before to 6 edges after them)
     - covered
   * - DR-5
     - With ``fr_ready`` low, a host write from a later write-through leaves
       before an earlier fill request, and the fill returns data that
       includes a write ordered after its lookup.
     - serious
     - Fill requests and host writes leave through one queue in slot order.
     - ``order`` (fill request held by ``fr_ready``, then a write-through of
       its line)
     - covered
   * - DR-6
     - A ready flop still high at the first edge of a reset lets a lookup or
       write-through in, and the reset then loses it.
     - serious
     - The ready flops and the register request capture clear one
       synchronizer stage before the rest of their domain. The minimum reset
       length includes that stage.
     - ``core_reset`` (core reset started in each cycle of a transfer
       window), ``reg_reset`` (register reset in each cycle of an access,
       both resets in mid-traffic)
     - covered
   * - DR-7
     - Fill data requested before a core reset returns with the tag of an
       entry that was reallocated after it, and is installed as the wrong
       line.
     - serious
     - ``core_rst_n`` is a link reset, so the host and engine drop their
       requests with it. Fill data naming a free entry or idle request is
       discarded and counted.
     - ``core_reset`` (fill data from before the reset returned after it),
       ``register`` (stray fill data)
     - covered
   * - DR-8
     - A stream of write-throughs with no lookups starves the sweep, so a
       range flush never ends and context flushes hang at the wrap guard.
     - serious
     - A pending sweep takes one slot in four against every kind below fill
       install and fill response. The interface specification gives the
       worst-case flush wait.
     - ``flush`` (write-through stream during range flushes, 16 context
       flushes under full hit load), flush wait bound checked in every run,
       assertion ``a_bump_guard``
     - covered
   * - DR-9
     - Over two macros back to back, the middle of the pair lies 18.7 um
       across from the channel rows, so a cluster 14 um away along the edge
       leaves it 23.4 um from a spare cell.
     - serious
     - Pair backs abut, across slices too. Clusters sit along both macro
       edges of every channel at 12 um pitch, and on a 28 um grid elsewhere.
     - ``scripts/check_spares.py`` on the placed and final layout
     - covered: passes on the final layout (worst point 19.45 um, spare
       gates and flops 2.21% of cell area, 2.18% in A1 after its ECO, run
       record release_4)
   * - DR-10
     - Fed at one point a bump at a 50 um pitch, the slices' macro power
       density gives an estimated 3.1 to 3.4% static drop.
     - serious
     - Bumps at 50 um per rail, an M8 and M9 mesh, and feeds over each bump's
       16 um footprint on M9 (about 1.7% by estimate). The grid is sized from
       the macros' current first.
     - sign-off check ``ir``
     - covered: 1.20% on VDD and 1.15% on VSS, fed at the bump sites (run
       record release_4)
   * - DR-11
     - Synthesis folds "tracker not full" into the match logic, leaving only
       the high-fanout allocate enable for A1 to cut, which a spare gate
       cannot drive in time.
     - minor
     - An allocate permit register of its own, whose output enters the merge
       or allocate decision.
     - Permit register in the RTL with assertions ``a_permit`` and
       ``a_permit_free`` (every run), then the A1 ECO script with sign-off
       checks ``equiv``, ``rtl`` and ``slack`` on A1
     - covered: A1's routed database signs off, ``equiv``, ``rtl`` and
       ``slack`` passing (setup +6.5 ps at SS; run record release_4). A
       reserve decoded from the count missed setup by 61 ps at
       global routing, because the free count's flops sit about 200 um from
       the permit flop (run record a1_spares_1). The reserve is now a register
       of its own on a spare flop, ``equiv`` passes on the rewired globally
       routed database, and A1's setup WNS there equals A0's (run record
       a1_reserve_1)
   * - DR-12
     - A core reset after the register side has seen the acknowledge clears
       the held read data, and the read returns 0.
     - minor
     - The core-side read data hold register has no reset.
     - ``register`` (core reset in each cycle of a register read)
     - covered
   * - DR-13
     - Hold buffers on the 2,432 used macro inputs and about 12,000 taps push
       utilization at the planned core to 47.5%.
     - minor
     - Cell budget counts macro hold buffers and taps, and starts from the
       measured synthesis (9,090 um2 at a tracker depth of 24). The core is
       sized for 12,800 um2 of final cells, 574.56 x 143.64 um.
     - ``scripts/check_floorplan.py`` at placement and on the final layout
     - covered: 45.5% on the final layout (12,295 um2 of cells, run
       record release_4), within 46 +/- 2%
   * - DR-14
     - A 1.111 ns period rounds to 1.112 ns in simulation, which gives
       57.55 GB/s, below 57.6.
     - minor
     - SDC and testbench at 1110 ps.
     - ``workload`` (figure ``hit_gbps``, 57.66 GB/s)
     - covered
   * - DR-15
     - The compare-cycle budget misstated the tag word's width and took
       1078 ps as usable time.
     - minor
     - Budget restated for the 46-bit tag word and about 1030 ps.
     - Placed timing at SS (run records trial_place_1 and place_3)
     - partly covered: the first placement missed the compare cycle by
       127 ps; after the RTL changes placement reads -1.1 ps at SS with
       ideal clocks, and the worst tag-macro path (to the allocate permit)
       has +8.3 ps; at sign-off on the routed layout every setup path is met,
       +6.5 ps at worst (run record release_4; +6.7 ps in release_3)
   * - DR-16
     - Port register skew was measured against the port registers' own mean
       arrival.
     - minor
     - Port registers are held within 55 ps of the mean arrival of all
       ``core_clk`` registers, at every corner.
     - sign-off check ``clocks``
     - covered: every port register within 55.5 ps of the mean at SS, TT
       and FF (44.8, 35.7 and 35.6 ps at worst) at sign-off of the release
       run of main, after late leaves were fed from near the mean (run records
       release_4, release_3, full_pass_7 and full_pass_4; 48.4 ps
       at SS in full_pass_5, 77.0 ps in full_pass_3)
   * - SR-1
     - A lookup accepted the cycle after a write-through of the same line
       takes its tag cycle before the write's read slot and returns the old
       bytes. A flush is overtaken the same way.
     - serious
     - Port order rule. A lookup is ordered after a write-through or flush
       once that channel's ready has been sampled high again, which happens
       only after its slot. Earlier overlap is free, and the reference model
       follows the rule.
     - ``order`` (lookups of a cached line in every cycle around a
       write-through), the reference model's port order rule in every run
     - covered
   * - SR-2
     - With the host holding ``fr_ready`` low, 64 misses enter a pipeline
       that cannot stall, the host queue overflows and a fill request is lost.
     - serious
     - Lookup and write-through read slots are granted only while the 8-entry
       host queue has room for them and for every such slot in flight.
     - ``order`` (64 misses with ``fr_ready`` low, alone and behind a host
       write held by ``hw_ready``), assertions ``a_queue_room`` and
       ``a_store_room``
     - covered

Assertions
==========

The RTL carries these assertions, and every bench run above passes with them
on.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Assertion
     - Module
     - Checks
   * - ``a_unique_tag``
     - ``rmac_lookup``
     - No two valid ways of a set hold equal tag words in the compare cycle
       of a lookup, write-through read or sweep read
   * - ``a_one_way``
     - ``rmac_lookup``
     - At most one way hits a lookup or write-through read
   * - ``a_install_apart``
     - ``rmac_lookup``
     - Two fill installs are never in neighbouring slots
   * - ``a_response_room``, ``a_store_room``
     - ``rmac_lookup``
     - The response queue never holds more than 6 lines and takes no push
       when full
   * - ``a_one_live``
     - ``rmac_fill_tracker``
     - At most one unpoisoned tracker entry matches a line
   * - ``a_permit``, ``a_permit_free``
     - ``rmac_fill_tracker``
     - The allocate permit register equals "free count not zero" and the
       free entry search
   * - ``a_id_idle``, ``a_response_busy``, ``a_install_valid``
     - ``rmac_fill_tracker``
     - A lookup never uses an ID in flight, a fill response names an ID in
       flight, and an install names a valid entry
   * - ``a_queue_room``, ``a_store_room``
     - ``rmac_host_if``
     - The host queue never holds more than 8 entries and takes no push when
       full
   * - ``a_one_write``
     - ``rmac_host_if``
     - No host write is pushed while the host write data register is busy
   * - ``a_bump_guard``
     - ``rmac_invalidate``
     - No epoch bump while 15 bumps are counted
   * - ``a_single_range``, ``a_pass_order``
     - ``rmac_invalidate``
     - No range starts while one is active, and a pass ends only while it
       runs

Model cases in the bench
========================

Each case below is a sequence on which a protocol model failed with one rule
broken. The sequences are given in the protocol models notes, section "Cases
for the testbench". The table names the bench run that plays each sequence.
A case that no run plays is marked as such, and is not counted as covered.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Bench run
   * - ``write_poisons_fill``
     - ``order`` (a fill request held by ``fr_ready``, a write-through of its
       line, the old data returned, later lookups checked), ``slots``
       (write-through next to a held fill)
   * - ``poisoned_entry_not_joined``
     - ``order`` (directed: a lookup ordered after the write-through must
       send its own fill request and return the written bytes), and
       ``slots`` by chance
   * - ``fill_request_after_host_write``
     - ``order`` (a host write of the line held by ``hw_ready``; no fill
       request for the line may leave before it)
   * - ``all_waiters_answered``
     - ``tracker`` (64 lookups on 4 lines with fills held), ``slots`` (two
       lookups on each held fill)
   * - ``range_fill_twice``
     - ``slots`` (lookups repeated during a 256-set range sweep, fills
       returning in 2 to 12 cycles), assertion ``a_unique_tag``
   * - ``epoch_wrap_held``
     - ``sweep`` (256 cached lines of one context changed behind the cache,
       then 16 context flushes of that context; every line must return the
       new data)
   * - ``context_flush_needs_pass``
     - ``flush`` (16 context flushes back to back, each wait checked against
       the worst-case bound)
   * - ``host_queue_credit``
     - ``order`` (misses with ``fr_ready`` low, and behind a host write held
       by ``hw_ready``), assertion ``a_queue_room``
   * - ``flush_then_install``
     - ``slots`` (host store and context flush, held fill data returned from
       3 edges before to 6 edges after the flush)
   * - ``lookup_joins_installing_entry``
     - ``slots`` (lookup with held fill data returned from 3 edges before to
       6 edges after it)
   * - ``range_install_after_sweep``
     - Partly: ``sweep`` runs a write-through and lookups of a line while its
       range is active and checks the lookup after the range ends, but the
       fill is not timed to fall between two set sweeps.
   * - ``lookup_after_write_accept``
     - ``order`` (lookups of a cached line in every cycle around a
       write-through)

Known gaps in verification
==========================

* The core reset is applied at a random phase against the core ports (24
  resets in ``core_reset``), not in every cycle of each transfer. The
  register crossing is swept cycle by cycle in ``register`` and
  ``reg_reset``.
* A random start state before reset is reached only by sign-off's gate-level
  simulation, which ran every bench test on the synthesized and the final
  netlist from three random starts and from all ones, and passed (run
  records release_4 and release_3). The RTL runs start from the
  simulator's initial values, ``reg_reset`` after 30 cycles without reset.
  A write held in the register side before both resets is reached through the
  ports in ``reg_reset`` (the core held in reset while the write is taken), not
  from a random start.
* After each reset the bench checks that an access offered at once is served
  correctly, not that it is accepted in the first cycle in which the ready
  output is high.
* Context 0xEE is left out of the hit checks of ``flush``, because the bench
  returns every fill of that context with ``fd_err``.
* The protocol models leave out what their note lists (data of one address
  only, no resets, no stray fill data, no register port, no livelock check).
* The bench's flush-wait check still bounds a range flush's wait by 1,032
  cycles, and counts fill slots as the fill data accepted in the wait plus
  the responses that answer fills. That count can fall short of the fill
  slots granted in the wait, so the check can fail a wait that meets the
  bound of the interface specification (Worst-case flush wait). It has
  passed on every run so far.
* The derivation of the 2,056-cycle context flush bound (interface
  specification, Worst-case flush wait) leaves out the one or two edges
  between the end of one pass and the start of the next. The sweep slots
  that the running pass takes before the fifteenth bump should cover them,
  but that is not derived in full.
* One mutant of A1's draw survives A1's bench (mutant 16 in A1's sign-off,
  run record release_4): entry 22's context compare in the fill tracker
  reads entry 18's context. No bench run of A1 tells it from the design,
  so the bench lacks a case with entry 22 in flight whose context differs
  from entry 18's, and a lookup or flush of entry 22's context that the
  compare decides. That test is still to be written; sign-off's mutant
  check passes with it (29 of 30, 85% wanted).
