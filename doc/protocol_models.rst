Protocol models
===============

The ordering rules of the lookup pipeline, the fill tracker and the
invalidation engine are checked in two Murphi models with rumur before their
RTL is written. The message model (``model/rmac_messages.m``) treats each slot
as one atomic step and the traffic between the RMA engine, the cache and the
host as messages. The pipeline model (``model/rmac_pipeline.m``) steps the
block one ``core_clk`` edge at a time, with the slot arbiter, the tag, compare
and data stages and every flop table the compare cycle reads and writes.
``make model`` builds both with ``cc -O2 -mcx16``, runs each configuration
under a 300 s limit and fails on any error, uncovered slot pair or timeout.
It runs outside CI.

Properties
----------

Both models check the same five properties.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - How it is checked
   * - Data
     - A line's bytes are split into the engine's bytes and the host's bytes,
       each carrying the number of the last write to it. When a lookup is
       accepted, the engine records the oldest data it may see: every
       write-through and every flush ordered before it by the port order rule.
       Each response is checked against that floor, against the newest data
       written so far, and against the line it asked for.
   * - Order
     - The host applies host writes in queue order, and when it takes a fill
       request it checks that every host write sent before that request's
       slot has reached memory.
   * - Ownership
     - A response for an ID that is not in flight is an error, and every
       waiting request belongs to exactly one tracker entry or one
       non-allocating read.
   * - No two copies
     - No set holds two valid ways with equal tag, context and epoch.
   * - Deadlock
     - The engine and the host may stop sending at any point. From then on the
       block must drain to no request in flight and every channel empty. In
       the message model a state with no enabled rule is a deadlock, in the
       pipeline model a clock edge that changes nothing.

Any message that its receiver does not expect (fill data for a free entry or
an idle read, a second fill request for one tag, a response for an idle ID, a
lookup for an ID in flight, a push into a full queue) is an error.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Run
     - Size
     - States
     - Time (s)
   * - messages
     - 2 lines in 1 set of 2 ways, 1 context, 2 entries, 2 IDs, 1-bit epoch,
       host queue 2, 2 write-throughs, 1 host store, unlimited flushes
     - 14,192,900
     - 39
   * - messages, contexts
     - as above with 1 line in 2 contexts
     - 19,694,120
     - 54
   * - pipeline
     - 2 lines in 2 sets of 2 ways, 1 context, 2 entries, 2 IDs, 1-bit epoch,
       host queue 2, response queue 2, sweep every fourth slot,
       1 write-through, 1 host store, 1 flush
     - 4,678,084
     - 32
   * - pipeline, wrap
     - as above with 2 flushes and no write-through
     - 7,789,402
     - 54

Every run reports no error. Times are the verifier's own on 15 threads, and
the whole target, compiles included, took 4 minutes 17 seconds. On a loaded
machine a second run took up to 66 s for one configuration and 4 minutes
52 seconds in all, so the 300 s limit applies to each configuration, not to
the target. The pipeline runs
must also reach the slot pairs below, and every one is reached.

* A flush in its compare cycle while the install of an entry it poisoned is in
  its tag cycle.
* A lookup in its compare cycle joining the entry whose install is in its tag
  cycle.
* A merge write in its compare cycle while the install of the entry its
  write-through poisoned is in its tag cycle (not in the wrap run).
* The install of a line inside the active range after the range's sweep has
  passed that line's set, with the sweep still running.
* A lookup of a line accepted while a write-through of that line waits in its
  input register and the line hits (not in the wrap run).

What the models leave out
-------------------------

The full size (two lines and two contexts in the message model, two flushes
with write-throughs in the pipeline model) ran past five minutes, so each
model is run in two smaller configurations, which leave out the following.

* Data is tracked for one address only. Writes and host stores go to one
  line and context, and the other lines only compete for ways and entries.
* The pipeline model has one context and no range flush with ``fl_limit``
  below ``fl_base``.
* The message model has no lookup register and no response channel. A
  lookup is taken in the slot that accepts it, and the engine takes a response
  as it is sent. The overlap of lookups with waiting write-throughs is left to
  the pipeline model.
* The pipeline model takes at most one transfer into the block at an edge,
  holds ``rsp_ready`` high, has no ``fd_err``, and merges the respond stage
  into the data stage.
* The response queue credit is modelled but never binds at two IDs, so the
  queue's depth rule is left to the testbench.
* The PLRU order is not modelled. The victim is any way when all are valid,
  which covers every replacement order.
* Resets, stray fill data and the register port are not modelled.
* Livelock is not checked. A cycle of more than one clock edge that never
  drains is not detected.
* The model releases the flush register at the flush's compare cycle, later
  than the specification's ``fl_ready``, which rises at the grant edge, so
  the model is coarser there.
* The model's sweep turn counts every slot, fill slots included, where the
  specification skips fill install and fill response slots, so the model is
  coarser there.
* The pipeline model runs the range and the pass one after the other, the
  range first when both wait, where the specification shares each sweep slot
  between them. A pass starts there at its first sweep grant and counts only
  the bumps taken after that grant, so a bump taken between the start of a
  pass and its first sweep grant stays in the specification's bump count when
  the pass ends but not in the model's.
* The pipeline model counts a lookup grant against the credits only if a
  lookup is accepted with it.

Decisions the specification must state
--------------------------------------

The models needed these points. The interface specification and the plan
state them, and where the RTL settles one differently they describe the
RTL.

* The fill response slots of an entry are granted after the install's compare
  cycle has taken the list of waiting requests. Other sources may take the
  slots between the install and its first response.
* An install that is not made (poisoned, inside the active range, or
  ``fd_err``) still overwrites the victim's tag word and clears its valid bit,
  so the victim line is lost.
* The victim is chosen in the install's tag cycle from the valid bits before
  that edge. This is safe because two install slots are never adjacent, since
  every fill has at least one response slot.
* For one cycle, from the install's tag cycle to its compare cycle, the victim
  way keeps its old valid bit under the new tag word, and no slot reads the
  pair in that cycle. A testbench assertion of the no-two-copies rule must
  leave that way out in that cycle.
* Poison, active range and epoch must be read by the install in one cycle.
  Deciding in the tag cycle is as safe as deciding in the compare cycle, and
  the failure comes only from reading poison before a flush and the epoch after
  it (see the mixed-cycle case below). We keep the specification's rule that
  all three are read in the compare cycle.
* One sweep sequencer serves two jobs: the active range's sets and a full
  pass. Neither job interrupts the other, every swept set clears both
  stale-epoch and in-range lines, and the range ends only after its own sets
  have been swept. A pass starts at the edge after the bump count is left
  nonzero with no pass running. At its end the bump count becomes the number
  of bumps taken since that edge, including a bump whose compare cycle ends
  at it.
* A write-through inside the active range is not a hit and merges into no way,
  even if the line is valid in a set not yet swept. That line is cleared before
  the range ends.
* A lookup slot counts against the host queue and response queue credits in
  the cycle in which ``lk_ready`` is high, whether or not a lookup is accepted
  in it.
* A flush's eligibility (bump guard, active range) is checked at its grant.
  Only one flush is in flight, so nothing can make it ineligible before its
  compare cycle.
* For the data check, a response may carry any write accepted before the
  response, and must carry every write-through and flushed host store ordered
  before the lookup. The host reads memory when it takes the fill request.

Cases for the testbench
-----------------------

Each case below failed a model with one rule broken, and the working rules
passed it. Each should become a directed test. The broken variants are not
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Case
     - Rule broken, property failed
     - Sequence
   * - ``write_poisons_fill``
     - install without the poison check (messages), stale write data
     - Lookup of X misses and allocates E. Its fill request reaches the host.
       A write-through of X poisons E and its host write follows. The host
       returns the old data. Then a lookup of X, accepted after ``wt_ready``
       has risen again, must return the written bytes.
   * - ``poisoned_entry_not_joined``
     - lookup joins a poisoned entry (messages), stale write data
     - Lookup of X allocates E, a write-through of X poisons E, and a second
       lookup of X must allocate a new entry or take a non-allocating read,
       and must return the written bytes.
   * - ``fill_request_after_host_write``
     - fill request may pass a host write (messages), order
     - A write-through of X puts its host write in the queue with ``hw_ready``
       low and ``fr_ready`` high. A lookup of X misses. Its fill request must
       not leave before the host write.
   * - ``all_waiters_answered``
     - install answers one waiter (messages), ownership
     - Two lookups of X with different IDs join E. The fill answers both
       IDs, once each.
   * - ``range_fill_twice``
     - install without the range check (messages), two valid copies
     - A range flush over X becomes active. Two lookups of X, one after the
       other's fill has returned, both miss. Neither fill may be installed,
       and no set may hold X twice.
   * - ``epoch_wrap_held``
     - no bump guard (messages), stale host data
     - X is cached under epoch e. The host stores to X and sends two context
       flushes. The second must wait until a full pass has ended, and a
       lookup of X must return the stored bytes.
   * - ``context_flush_needs_pass``
     - no pass after a bump (both models), deadlock
     - Two context flushes back to back, then no traffic. The second must be
       taken within the specification's worst-case flush wait.
   * - ``host_queue_credit``
     - lookups granted without host queue room (both models), queue overflow
     - ``fr_ready`` low. A lookup, a write-through and a second lookup to
       different lines. ``lk_ready`` and the write-through read must stall
       rather than overrun the host queue.
   * - ``flush_then_install``
     - install decides poison in its tag cycle and takes the epoch in its
       compare cycle (pipeline), stale host data
     - A lookup of X allocates E and its fill request reaches the host. The
       host stores to X, sends a context flush, and returns E's data at the
       next edge, so the flush slot is followed at once by E's install slot.
       A later lookup of X must miss and return the stored bytes.
   * - ``lookup_joins_installing_entry``
     - entry freed in the install's tag cycle (pipeline), two valid copies
     - A lookup of X is accepted so that its compare cycle meets the tag
       cycle of E's install. It must join E and be answered by E's response
       slots, with no second fill request for X.
   * - ``range_install_after_sweep``
     - install without the range check (pipeline), stale write data
     - A range flush covers sets 0 and 1. Once set 0 has been swept, a lookup
       of X in set 0 misses, its fill returns before set 1 is swept, and a
       write-through of X arrives while the range is active. After the range
       ends, a lookup of X must return the written bytes and no set may hold
       X twice.
   * - ``lookup_after_write_accept``
     - port order by acceptance instead of by ``wt_ready`` (pipeline), stale
       write data
     - X is cached. A write-through of X is accepted at edge n and a lookup
       of X at edge n+1. The lookup may return the old bytes. A lookup
       accepted at the first edge after ``wt_ready`` rises again must return
       the new bytes.

Three further variants gave no counterexample at these sizes. An install that
decides in its tag cycle, reading poison, range and the current epoch there,
passed, because the flush in the slot ahead is seen consistently. So did an
install that takes the current epoch instead of the saved one under the same
rule. Dropping the response queue credit passed because the pipeline model
always takes responses. The first two confirm the decision above on where the
install reads its state, and the third is left to the testbench's
backpressure runs.
