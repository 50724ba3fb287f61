--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -40,7 +40,8 @@
    * - ``lk_tc``
      - in
      - 2
-     - Traffic class, passed to ``fr_tc`` on a miss
+     - Traffic class, passed to ``fr_tc`` on a miss. In A1, class 3 may
+       allocate from the reserve (see Revision A1).
    * - ``lk_id``
      - in
      - 6
@@ -311,7 +312,9 @@
 context, current epoch and traffic class, and the block sends a fill request
 with ``fr_tag[6]`` = 0. With no free
 entry, it sends a non-allocating read with ``fr_tag[6]`` = 1, which answers
-only that lookup. A miss is answered from the fill data.
+only that lookup. In A1 the last free entries are held for class 3, and a miss
+of another class meets them as a full tracker (see Revision A1). A miss is
+answered from the fill data.
 
 Responses carry the lookup's ``lk_id`` and may return in any order. The engine
 keeps at most 64 lookups in flight, with distinct IDs, and reuses an ID only
@@ -709,7 +712,8 @@
      - RO
      - [5:0] free tracker entries, [8] sweep active, [9] range flush active,
        [10] flush waiting, [15:12] epoch bumps since the start of the last
-       completed pass, [16] reserved, reads 0 in A0. Other bits read 0.
+       completed pass, [16] poisoned-fill flag in A1 (see Revision A1), reads
+       0 in A0. Other bits read 0.
    * - 0x10
      - ``LOOKUPS``
      - RO
@@ -760,8 +764,7 @@
      - Flushes taken, context and range
 
 With no transfer in flight, ``LOOKUPS`` equals the sum of ``HITS``, ``MERGES``,
-``ALLOCATIONS`` and ``NONALLOC_READS``. In revision A1, ``STATUS[16]`` is the
-sticky poisoned-fill flag.
+``ALLOCATIONS`` and ``NONALLOC_READS``.
 
 Resets
 ======
@@ -856,3 +859,69 @@
 completes normally. The register side takes it once it sees, each through its
 synchronizer, the core's acknowledge low and the core side out of reset. At
 power-up both resets must be asserted with both clocks running.
+
+Revision A1
+===========
+
+Revision A1 makes two changes at the ports and registers. Everything not
+named here behaves as in A0.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 38 38
+
+   * - Item
+     - A0
+     - A1
+   * - Miss that joins no entry
+     - Allocates while any entry is free
+     - Allocates while at least 4 entries are free. Below 4, only class 3
+       (``lk_tc`` = 3) allocates, while any entry is free.
+   * - ``STATUS[16]`` (0x0C)
+     - Reserved, reads 0
+     - Poisoned-fill flag, read-only, sticky until a core reset
+
+Class 3 reserve
+---------------
+
+The free count is the one that ``STATUS[5:0]`` shows. A miss that finds no
+unpoisoned entry for its line allocates if at least 4 entries are free, or if
+its class is 3 and at least one entry is free. Any other such miss becomes a
+non-allocating read as under "Tracker full" in Special cases, with ``fr_tag`` =
+{1, ``lk_id``} and its own class on ``fr_tc``. ``NONALLOC_READS`` counts it.
+Merges are not affected: a miss of any class joins an unpoisoned entry of its
+line.
+
+A miss sees the count left by every earlier slot, because the reserve is
+decided from the same next-state count as the allocate permit. The table adds
+these cases to the ones in Meeting on one line or resource.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Pair
+     - Outcome
+   * - Allocation in slot k leaves 3 entries free, a miss below class 3 to
+       another line in k+1
+     - Non-allocating read. A class 3 miss in k+1 allocates.
+   * - Install in slot k raises the count from 3 to 4, a miss below class 3
+       in k+1
+     - The miss allocates and the count returns to 3.
+   * - Poisoned fill discarded in slot k with no entry free, a miss in k+1
+     - The freed entry is the last one, so only a class 3 miss takes it.
+
+Poisoned-fill flag
+------------------
+
+``STATUS[16]`` is set by every fill that ``POISONED_DISCARDED`` counts, so a
+fill for a poisoned entry or for a line inside the active range, returned with
+``fd_err`` = 0. It is set whether or not ``count_enable`` is 1, and
+``clear_counters`` leaves it as it is. It is read like the other status bits,
+as it stands when the core performs the access.
+
+The specification gives status bits no clear of their own, and ``STATUS`` is
+read-only, so we clear the flag only by a core reset, with the rest of the
+core domain. A register reset alone leaves it set, since it clears the
+register side only. With counting on and no ``clear_counters`` since the core
+reset, the flag reads 1 exactly when ``POISONED_DISCARDED`` is not 0.
