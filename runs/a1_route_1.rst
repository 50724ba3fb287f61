Revision A1, first routing round on the signed-off A0 database
==============================================================

``make signoff CORES=12`` at 34a5a4c (run record Seventh full pass) went on,
after A0's checks, to build revision A1: the patched sources were
synthesized with A0's settings, and ``eco/a1_stage.tcl`` read A0's final
database, rewired the spare cells (``eco/a1_rewire.tcl``) and ran the
routing round of ``eco/eco_route.tcl`` in metal mode, at 12 threads.

.. code-block:: text

   a1_rewire: reserve uses 22 spare gates and 1 spare flops
   a1_rewire: flag uses 10 spare gates and 1 spare flops
   [INFO FLW-0981] A1: 71 nets changed by the rewire.
   [INFO FLW-0993] ECO route: 0 cells added or resized, 0 moved, 71 nets to route.
   [INFO DRT-0199]   Number of violations = 722.
   [INFO DRT-0267] cpu time = 06:20:19, elapsed time = 00:34:38, memory = 39125.41 (MB), peak = 41861.48 (MB)
   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0267] cpu time = 06:36:48, elapsed time = 00:36:20, memory = 39167.12 (MB), peak = 42384.67 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 10% with 490 violations.
   [ERROR DRT-1231] Pin u_slice_s2.fill_line\[123\]$_DFF_P_/SE does not have access point
   Error: a1_stage.tcl, 48 DRT-1231
   FAIL revision A1 was not built

The round's first two iterations rip up and route every region of the die,
as a full route's do (26,708 and 3,443 markers in A0's own route), and cost
what they do there: 35 and 36 minutes, up to 42.4 GB. Its third iteration,
the first that ran fast (37 seconds for a tenth of the die), stopped on a
pin without an access point. The pin is a scan enable input, on a net that
the rewire does not touch; the router had ripped that net up near a marker.
The round was told to reuse the access points that the database holds
(``-no_pin_access``), and A0's final database does not hold one for every
pin: the flow computes them at global routing, before its repair moves and
adds cells, and its own detailed route computes them again.

Fix (committed with this record): the round lets the router compute the
access points in metal mode too (about 6 minutes at A0's global routing).
This changes no cell and no placement. It has not run yet, so whether the
round ends with 0 markers is still open; A1's final database, its sign-off,
the layer XOR, the spare counts on A1 and A1's views have not run.

Second round, with the access points computed
---------------------------------------------

``make a1 CORES=12`` at 1649efb ran the round again with the fix above. The
router computed the access points (4 min 57 s), then:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 731.
   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_slice_s2.fill_line\[123\]$_DFF_P_/SE does not have access point

The same pin stopped it at the same point, so the reuse of the database's
access points was not the cause; the fix stays, since it costs only the
5 minutes. Not yet tried: routing the round before fill (A0's own route
ran with no filler cells, and the metal-only round keeps them), and
destroying the wires of the nets at such a pin so that the router connects
them afresh. A1 is still not routed.
