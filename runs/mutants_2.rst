Second mutant draw
==================

The CI run of commit f507d64 (``signoff run signoff/rmac.toml --only
lock,design,bench,mutants``) drew mutants afresh from the changed RTL.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 402 s
   figures: mutants_percent=86.67 control_mutants_percent=85.0

Both bars were met (26 of 30 and 17 of 20). Each survivor except the epoch
table's reset, shown unobservable in the first mutant record, got a port-level
check. Each was applied by hand to a copy of the RTL, failed the improved
bench on seeds 1 to 6, and the clean RTL passed all twelve runs on seeds 1
to 6.

.. list-table::
   :header-rows: 1

   * - mutant
     - change (index it hits)
     - new check
     - run that fails
   * - 1
     - the bump enable of context 0x9F inverted
     - a line in each of the 256 contexts, flushed in groups of eight; only
       the flushed group may miss
     - flush
   * - 20
     - context 0x62's bump compare never matches
     - the same every-context check
     - flush
   * - 17, 19
     - the pending sweep clear keeps a way it should clear (set 67 way 3,
       set 55 way 1)
     - two range flushes over a full cache, each covering way 0 of half the
       sets; every other line must still hit and every flushed one miss
     - sweep
   * - 91
     - set 243's pending clear compare inverted
     - the same range check
     - sweep
   * - 97
     - set 64's PLRU write compare inverted
     - every set driven to a known PLRU victim and given one new line
     - sweep
   * - 103
     - the epoch table's reset lost
     - none: no port can observe it (see the first mutant record)
     - survives

Gaps left open:

* Context 0xEE is left out of the hit checks, because the bench returns every
  fill of that context with ``fd_err``; a mutant that stops only that
  context's bump would not show.
* The every-set PLRU check skips sets 37 and 38, whose layout the earlier
  replacement-order checks leave unknown; those sets have their own order
  checks.

Run again with the improved bench (``signoff run signoff/rmac.toml --only
design,bench,mutants`` on the same RTL and the same draw):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 568 s
           note: survivor 103 (control): rtl/rmac_invalidate.sv:152: u_core_reset.last_n stuck at 1 in 'epoch[i] <= 4'd0', in the logic of u_invalidate.epoch
   figures: mutants_percent=100.0 control_mutants_percent=95.0
