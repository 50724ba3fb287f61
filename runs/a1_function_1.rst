Revision A1: RTL and bench patches
==================================

The two A1 changes are patches in ``eco/`` on the frozen A0 tree:
``a1_rtl.patch`` (allocation reserve and poisoned-fill flag, 24 lines added
and 9 removed in ``rmac.sv``, ``rmac_fill_tracker.sv`` and
``rmac_regs.sv``), ``a1_tb.patch`` (reference model and bench) and
``a1_doc.patch`` (the interface specification). ``eco/apply.sh DEST``
copies ``rtl``, ``tb``, ``doc`` and ``model`` into an empty folder and
applies them; the A0 files are never patched in place.

Changes
-------

- Reserve: ``reserve = free_entries[5:2] == 0`` and the allocate permit
  becomes ``permit && (!reserve || c_tc == 3)`` at its four loads. Both
  inputs are registers.
- Flag: one flop in the register file, set by the poisoned-discard event
  whether or not counting is enabled, kept through ``clear_counters`` and a
  register reset, cleared by a core reset, read in STATUS bit 16. The
  interface specification's Resets section clears only the register side
  on a register reset, and the flag is a core-domain flop, so a register
  reset alone keeps it.

Bench
-----

Two new tests, ``reserve`` and ``flag``, check the reserve at four and
three free entries, class 3 against the other classes, a fill returning
while the count crosses the threshold, the reserve with a full tracker and
a poisoned fill, and the flag set in mid-traffic, held, read through the
register port and cleared by a core reset but not by a register reset
alone. ``tracker`` takes its expected allocation count from the A1 rule.
The reference model takes both changes.

.. code-block:: text

   A1 copy, signoff run --only design,bench,coverage (12 runs, tracker and
   register folded with reserve and flag):
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed      (lines 99.70%, branches 99.30%)

   A1 copy, every test at seeds 1 to 3: 48 runs, BENCH PASS
   A0 RTL with the A1 bench, seeds 1 to 3: reserve, flag, tracker,reserve
   and register,flag fail, e.g.
     BENCH FAIL 551.670 ns, edge 497: entry 22 allocated for class 1 with at most 2 of 24 entries free

Four broken versions of the A1 RTL (threshold at three, the reserve a cycle
late, a flag that is not sticky, no flag) were each caught by the new
tests. ``eco/apply.sh`` fails with exit status 1 on an A0 tree whose
tracker line no longer matches the patch ("Hunk #3 FAILED") and on a
folder that is not empty.

Not yet done
------------

The A1 sign-off configuration, the gate count of each change, the
metal-only ECO scripts on the A0 database, the layer XOR, gate-level
simulation and equivalence of A1, and its views. The A1 bench was run on a
copy with the configuration files added by hand; no committed target runs
it yet.
