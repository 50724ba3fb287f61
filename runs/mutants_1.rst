First mutant run
================

``signoff run signoff/rmac.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit 380c093 with the eleven bench runs of that time.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 210 s
           pass lines: 99.674 % (at least 90), 612 of 614 covered
           pass branches: 99.234 % (at least 90), 259 of 261 covered
   PASS  mutants      2 of 2 items passed, 813 s
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The bars were met, but every survivor gets a better test. Each new check
judges behaviour that the interface specification states at the ports or
registers. Each was seen to fail on a hand-made copy of the mutant and to
pass on the clean RTL for seeds 1 to 6.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - new check
     - run that fails
   * - 11
     - way 3's tag word loses line address bit 38
     - a line is installed in every way of all 256 sets, with address bit 38
       set, and each must then hit in exactly 5 cycles
     - sweep
   * - 104
     - way 1's tag word is never written
     - the same every-way check
     - sweep
   * - 96
     - set 235's valid bits held at 0 (a per-set reset branch no run used)
     - the same every-way check
     - sweep
   * - 101
     - a write-through's merge slot also counts as a sweep slot
     - 256 cached lines, one a set, are changed behind the cache and flushed
       by range under a full-rate write-through stream; each must then
       return the new data
     - sweep
   * - 103
     - a sweep pass ends after its first set
     - ``STATUS`` shows one bump and an active sweep after a context flush,
       and 16 context flushes of one context after a change behind the
       cache must not return stale data after the epoch wraps
     - sweep
   * - 28
     - tracker entry 7 is not poisoned by a range flush
     - twelve fills held at the host while a range flush covers their lines,
       released after the range ends; later lookups must see the new data
     - sweep
   * - 25
     - PLRU bit 0 held at 0
     - the specification now states the tree PLRU, and the replacement
       order is checked in two sets
     - sweep
   * - 95
     - the epoch table is not cleared by a core reset
     - none: no port can observe it
     - survives

Mutant 95 cannot be seen at the ports. A core reset clears every valid bit,
the tracker and the bump count at the same edge. Afterwards every install
and every compare reads the same epoch table, so a context whose epoch did
not restart at 0 only has all its epoch values shifted by a constant modulo
16. The tag compare and the sweep's stale test compare for equality, so the
shift never changes a hit or a clear, and the wrap guard and ``STATUS``
count bumps, never epoch values. The reset stays in the design, which is
not changed to remove a mutant.

A new mutant run on the final RTL has not been made in this record.
