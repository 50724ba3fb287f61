Revision A1, rule-check rounds against the held nets' corners
=============================================================

The release run at bcda3b5 (run record "Release run: make signoff from a
clean checkout of bcda3b5") built A1 with the held-net routing of run
record "Revision A1, routed with every other net held", and sign-off's
routing check failed on 16 corner spacing pairs (5 on M2, 11 on M3), its
drc check on the same pairs (M2.S.6 and M3.S.6). Each pair was a new wire
of the ECO and a wire of a held net, for example ``_006140_`` and
``net27706`` at (41.358, 78.363) um on M2.

Cause
-----

In the scratch design the held nets are special nets. The router kept its
spacing rules against their shapes (no short or spacing marker at sign-off)
but not its corner spacing rule. With every net regular again, the
router's own rule check (``drt::check_drc``) finds the pairs: run on a box
of 2 x 2 um around (41.358, 78.363) um of the release run's A1 database, it
reported the three pairs there, ``_006140_``/``net27706`` on M2,
``_006141_``/``net27706`` and ``_005764_``/``_006138_`` on M3, as sign-off
did.

Fix
---

Since dbd02be, ``eco/eco_route.tcl`` routes the held nets' scratch design
in rounds. After each round's replay, ``eco/held_check.tcl``, in a process
of its own, runs the router's rule check on the ECO's database, where every
net is regular, over boxes around the shapes that the start database did
not have: squares of 15 um within 1 um of a new shape, joined along each
row up to 105 um, each grown by 1 um. A marker counts when its box, grown
by 0.1 um, meets a new shape of one of its nets. Markers elsewhere involve
only wires of the start database, on which sign-off's routing check passed
(the single-box try below reported 357 of them). The nets with a new shape at a marker lose their
wires and are routed again in the next round, in which the other nets at
the marker are regular nets that keep their wires. The router then applies
all its rules between them, and rips up a net that keeps its wires only at
a marker of its own. Rounds stop when no marker is at a new shape, at most
six; markers left after the last round are reported (FLW-1046) and
sign-off judges them.

A first try checked one box over all new wires (290 x 107 um): 4 min 38 s
and 33.4 GB, and 373 markers, of which the 16 at the ECO's nets were the
sign-off's pairs. The boxes above keep each check at about 2 GB.

The marker reader was seen to fail on a bad input: a marker report whose
second marker had ``bbox = garbage`` stopped it with ``[ERROR FLW-1050]
ECO route: a marker of type Metal Spacing in bad.rpt is not read.``; on the
report of the 2 x 2 um box it found 1 marker at the new shape given and
returned ``_006140_`` afresh and ``net27706`` held.

Trial
-----

The A1 stage at dbd02be's ``eco/`` with the release run's ``Makefile`` and
A0 final database (bcda3b5, kept in its work folder), ``CORES=12``, from
14:08 to 15:12, beside the A0 stages of the next release run:

.. code-block:: text

   [INFO FLW-0981] A1: 71 nets changed by the rewire.
   [INFO FLW-1044] ECO route: held nets, round 1, 71 nets to route.
   [INFO FLW-1036] ECO route: wires of 71 nets replayed, 0 of them unchanged.
   [INFO FLW-1049] ECO route: 17 boxes to check around 2671 new shapes of 71 nets.
   [INFO FLW-1051] ECO route: 20 markers of type Corner Spacing at new shapes.
   [INFO FLW-1045] ECO route: held nets, round 1: 20 markers at new shapes of 13 nets, 13 other nets at them.
   [INFO FLW-1044] ECO route: held nets, round 2, 84 nets to route.
   [INFO FLW-1036] ECO route: wires of 84 nets replayed, 71 of them unchanged.
   [INFO FLW-1051] ECO route: 2 markers of type Corner Spacing at new shapes.
   [INFO FLW-1052] ECO route: round 3 routes _005572_, _006141_ afresh, with _048378_, net21672 added with their wires.
   [INFO FLW-1036] ECO route: wires of 86 nets replayed, 84 of them unchanged.
   [INFO FLW-1051] ECO route: 1 markers of type Corner Spacing at new shapes.
   [INFO FLW-1052] ECO route: round 4 routes _006141_ afresh, with net24531 added with their wires.
   [INFO FLW-1036] ECO route: wires of 87 nets replayed, 86 of them unchanged.
   [INFO FLW-1045] ECO route: held nets, round 4: 0 markers at new shapes of 0 nets, 0 other nets at them.
   [INFO FLW-1047] ECO route: 71 nets with new wires, 0 of them among the 16 held nets routed again.
   [INFO FLW-0983] A1: 34 spare cells used, listed in .../5_4_eco_spares.txt.

.. list-table:: Rounds of the trial
   :header-rows: 1

   * - round
     - nets routed afresh / kept with wires
     - router markers by iteration
     - detailed route
     - markers at new shapes
   * - 1
     - 71 / 0
     - 124, 5, 4, 3, 3, 0
     - 6 min 50 s, 9.1 GB
     - 20 (corner spacing)
   * - 2
     - 13 / 71
     - 101, 6, 6, 6, 0
     - 9 min 9 s, 9.8 GB
     - 2
   * - 3
     - 2 / 84
     - 7, 4, 4, 4, 0
     - 7 min 4 s, 9.9 GB
     - 1
   * - 4
     - 1 / 86
     - 0
     - 4 min 10 s, 9.6 GB
     - 0

Round 1 equals the release run's routing (124 markers down to 0, 2,048 um
of wire). The 16 held nets that joined the rounds kept their wires; only
the ECO's 71 nets have new wires. The stage took 64 minutes, with the
other run's placement, clock tree and global routing beside it.

What was not run
----------------

Sign-off's routing check on the trial's routed database (``--only routing
-j 1``, with a ``[vars]`` entry pointing at a copy of it) was started beside
the next release run's detailed routing and stopped by the memory guard
after 19 minutes, at 2.3 GB of available memory, before its first verdict.
The drc check was not run. So the fix is judged by the next release run's
sign-off of A1, not here; the rounds' own check (the router's rule check,
the engine of sign-off's routing check) found no marker at a new shape.
That release run (run record "Release run: make signoff at 3505052, A0
stages from a clean build at 1a4686c") repeated these rounds and gave
``SIGNOFF PASS rmac_a1``, its routing and drc checks passing.
