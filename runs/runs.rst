Runs
====

Each row is one flow run that decided something. Timing is setup at SS
(WNS and TNS in ps), hold at FF, overflow from global routing, area in um2
of standard cells. A dash marks a figure the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - flow-rmac place 1
     - 6aef4dc
     - detailed placement
     - -126.8
     - -112,244
     - -5.7 (ideal clocks)
     - 0 (estimate at placement)
     - -
     - 9,090 (synthesis)
     - trial_place_1.rst
   * - place 2
     - between 380c093 and 4bea8b3 (RTL), 91c9ef8 (flow)
     - detailed placement with setup repair
     - +5.1
     - 0
     - -10.2 (ideal clocks)
     - 0 (estimate at placement)
     - -
     - 11,274
     - place_2.rst
   * - place 3
     - f507d64 (RTL), 91c9ef8 (flow)
     - detailed placement with setup repair
     - -1.1
     - -1.5
     - -10.2 (ideal clocks)
     - 0 (estimate at placement)
     - -
     - 10,917
     - place_3.rst
   * - cts 1
     - f507d64 (RTL), 91c9ef8 (flow)
     - clock tree, stopped in hold repair (RSZ-0060)
     - -269.7 (clock-gate enables)
     - -10,058
     - -236.4 (5,838 endpoints)
     - -
     - -
     - -
     - cts_1.rst
   * - full pass 1
     - ba58c4e (RTL and flow), 7b2b899 (tie names)
     - detailed routing, 2 router markers; the layout was cleared before sign-off
     - -159.5 (``scan_out[14]``, after global routing)
     - -159.5
     - -219.8 (spare scan inputs, after global routing)
     - 0
     - 2 router markers (M4, stacked tag macros)
     - -
     - full_pass_1.rst
   * - full pass 2
     - 773ca7a
     - sign-off: SIGNOFF FAIL (slack, clocks, electrical, record)
     - -284.7 at sign-off (func, SS); +0.2 in the flow's report at global routing, taken before hold repair
     - -13,700 at sign-off
     - -52.6 at sign-off (func, FF); -121.3 in the flow after hold repair at global routing
     - 0
     - 0 router markers; 0 from sign-off's deck on 174 of 870 windows
     - 12,465 (final, fill and decaps left out)
     - full_pass_2.rst
   * - macro clock buffers (clock tree and global routing from pass 2's placement)
     - 773ca7a with the change to ``flow/post_cts.tcl`` that landed with the record
     - global routing
     - -21.7 (probe after hold repair at global routing, slow corner)
     - -29.7
     - +15.0 after hold repair (the flow's margin)
     - 0
     - -
     - 12,177 (after global routing)
     - macro_clock_1.rst
   * - full pass 3
     - 17ef04b
     - sign-off: SIGNOFF FAIL (clocks, electrical; record erred for want of a recorded row)
     - +16.0 (sign-off, worst of both modes and all corners); -19.2 in a probe at global routing
     - 0
     - +1.3 (sign-off)
     - 0
     - 0 router markers; sign-off drc passes
     - 12,157
     - full_pass_3.rst
   * - full pass 4
     - 37b23a5 (placement), the commit after bb2cfd4 (clock tree on)
     - sign-off of the routed database before the ECO (by hand): slack (hold
       at FF), clocks (slew at TT) fail
     - met at sign-off; +0.5 in a probe at global routing
     - 0
     - -6.4 (sign-off, FF, 15 endpoints)
     - 0
     - 0 router markers
     - 12,197
     - full_pass_4.rst
   * - full pass 5
     - 3aa13bc (placement), 0f7f7fc (clock tree on), 903d556 (ECO stage and sign-off)
     - sign-off: SIGNOFF OPEN (clocks: slew at TT on 2 spare flops, pending)
     - +1.9 (sign-off, worst of both modes and all corners); +0.7 in a probe at global routing
     - 0
     - +2.5 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,980 (sign-off); 12,320 with taps and spares (own script)
     - full_pass_5.rst
   * - full pass 6
     - b1847f7 (placement), 90d97c0 (clock tree on), 21f082a (ECO stage)
     - sign-off (final step called directly, without the clock sink moves,
       whose routing round did not converge): SIGNOFF OPEN (clocks: slew at
       TT 66.1 ps on 5 pins, pending)
     - +7.8 (sign-off); +0.1 in a probe at global routing
     - 0
     - +0.7 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,983 (sign-off)
     - full_pass_6.rst
   * - tree step with the sibling moves, trial
     - 5ae2f45, then 4106dc3 (placement of full pass 6)
     - global routing; TT clock estimate 0 pins over 60 ps
     - +0.2 in a probe at global routing
     - 0
     - -4.1 in a two-corner probe (macro write input)
     - 0
     - -
     - -
     - full_pass_6.rst
   * - A1 rewire, development
     - A0 at 0f7f7fc (full pass 5), a1_rewire as committed with the record
     - spares rewired on the globally routed database, timed with
       global-routing parasitics in a scratch session; not routed
     - -61.0 (A0 there: -6.4)
     - -1,892.9 (A0: -8.5)
     - +9.8 (FF, as A0)
     - -
     - -
     - A0's (no cell added or resized)
     - a1_spares_1.rst
   * - A1 reserve register, development
     - A0 at 0f7f7fc (full pass 5), a1_rewire and a1_rtl.patch as committed
       with the record
     - spares rewired on the globally routed database, timed with
       global-routing parasitics in a scratch session; not routed
     - -6.4 (A0 there: -6.4)
     - -8.5 (A0: -8.5)
     - +9.8 (FF, as A0)
     - -
     - -
     - A0's (no cell added or resized)
     - a1_reserve_1.rst
   * - A0 hand-off views, first build
     - A0 at 903d556 (full pass 5's final database), view scripts at 2979da0
     - every A0 view made and read back once, one make target at a time
     - +1.86 (read-back timing of the views, ``func``)
     - -
     - -
     - -
     - -
     - -
     - views_1.rst
   * - full pass 7
     - 4106dc3 (placement and clock tree, from the trial above), 09d3cd8
       (second hold round at global routing), 34a5a4c (pending rows removed)
     - ``make signoff`` from a clean checkout: SIGNOFF PASS rmac (27
       passed); TT clock slew 43.7 ps
     - +6.7 (sign-off); -0.1 at global routing (the flow's own report)
     - 0
     - +5.4 (sign-off); -4.1 before the second hold round at global
       routing, +15.0 after it
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,983 (sign-off); 12,323 with taps and spares (own script)
     - full_pass_7.rst
   * - A0 hand-off views, from the seventh pass
     - A0 at 34a5a4c (full pass 7's final database)
     - every A0 view made and read back, as make targets at ``-j2``
     - +6.71 (read-back timing of the views, ``func``)
     - -
     - -
     - -
     - -
     - -
     - views_2.rst
   * - A1 routing round, first
     - A0 at 34a5a4c (full pass 7's final database)
     - rewire (22 + 1 and 10 + 1 spares, 71 nets), then the round stopped in
       its third iteration with DRT-1231 on an untouched scan enable pin
       (490 markers after its second)
     - -
     - -
     - -
     - -
     - 722, then 490 router markers
     - A0's (no cell added or resized)
     - a1_route_1.rst
   * - A1 routed with every other net held (trial)
     - A0 at 34a5a4c (full pass 7's final database), ``eco/`` at bcda3b5
     - 71 nets routed in a scratch design, 0 markers in 21 minutes; own
       scripts pass (XOR empty, 34 spares, coverage 19.47 um, 2.08%);
       sign-off in part, stopped for memory (19 checks passed, nine not run)
     - +6.7 (sign-off, in part)
     - 0
     - +5.4 (sign-off, in part)
     - 0
     - 0 router markers; sign-off lvs passes, drc not run
     - A0's (no cell added, removed, resized or moved)
     - a1_route_2.rst
   * - A1 hand-off views, from the trial database
     - A1 trial database (A0 at 34a5a4c, ``eco/`` at bcda3b5)
     - every A1 view made and read back, as make targets at ``-j1``
     - +6.72 (read-back timing of the views, ``func``)
     - -
     - -
     - -
     - -
     - -
     - views_3.rst
   * - ``make views`` end to end, trial databases
     - A0 at 34a5a4c, A1 trial (``eco/`` and ``Makefile`` at bcda3b5)
     - ``make -j2 views CORES=4`` from an empty views folder: every view of
       both revisions made and read back, status 0, 1 h 3 min (A1 rebuilt
       on a file date)
     - +6.71 (A0), +6.72 (A1), read-back timing of the views, ``func``
     - -
     - -
     - -
     - -
     - -
     - views_4.rst
   * - release run, A0
     - bcda3b5, clean checkout, empty build folder
     - ``make signoff CORES=12``: SIGNOFF PASS rmac (27 passed), every
       figure as in the seventh pass
     - +6.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,983 (sign-off); 12,323 with taps and spares (own script)
     - release_1.rst
   * - release run, A1
     - bcda3b5, the same run
     - A1 from A0's final database, 71 nets routed with every other net
       held, 0 router markers; SIGNOFF FAIL rmac_a1: 26 passed, routing
       and drc fail on 16 corner spacing pairs at the ECO's wires
     - +6.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 16 corner spacing pairs (routing check), 5 M2.S.6 and 11 M3.S.6
       (drc); lvs passes
     - A0's (no cell added, removed, resized or moved)
     - release_1.rst
   * - A1 with rule-check rounds (trial)
     - A0 of the release run at bcda3b5, ``eco/`` at dbd02be
     - ECO stage: markers at new shapes 20, 2, 1, 0 in four rounds, 16
       held nets added kept their wires; sign-off's routing check stopped
       for memory before a verdict
     - -
     - -
     - -
     - 0
     - 0 router markers, 0 markers of the router's rule check at new
       shapes
     - A0's (no cell added, removed, resized or moved)
     - a1_route_3.rst
   * - release run, A0
     - A0 stages from a clean build at 1a4686c, ``make signoff`` at 3505052
     - SIGNOFF PASS rmac (27 passed); every database and figure as in the
       previous release run (final database SHA-1 equal)
     - +6.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,983 (sign-off); 12,323 with taps and spares (own script)
     - release_2.rst
   * - release run, A1
     - 3505052, the same run
     - A1 from A0's final database, 71 nets routed with every other net
       held, rule-check rounds 20, 2, 1, 0; SIGNOFF PASS rmac_a1 (28
       passed); own scripts pass (XOR empty, 22 and 10 spare gates)
     - +6.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 router markers; sign-off routing, drc and lvs pass
     - A0's (no cell added, removed, resized or moved)
     - release_2.rst
   * - hand-off views of release 1.0
     - the release run's clone at 3505052
     - ``make -j2 views CORES=4`` from an empty views folder: every view of
       both revisions made and read back, status 0, 16 min (A1 kept by
       content)
     - +6.71 (A0 and A1, read-back timing of the views, ``func``)
     - -
     - -
     - -
     - -
     - -
     - views_5.rst
   * - release run, single call, A0
     - a clean checkout of 3505052, one ``make signoff CORES=12``
     - SIGNOFF PASS rmac (27 passed); every database and figure as in the
       earlier release runs (final database SHA-1 equal); own scripts pass
     - +6.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,983 (sign-off); 12,323 with taps and spares (own script)
     - release_3.rst
   * - release run, single call, A1
     - 3505052, the same run
     - A1 from A0's final database, rule-check rounds 20, 2, 1, 0; SIGNOFF
       PASS rmac_a1 (28 passed); own scripts pass (XOR empty, 22 and 10
       spare gates); routed database SHA-1 equal to the earlier run's
     - +6.7 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 router markers; sign-off routing, drc and lvs pass
     - A0's (no cell added, removed, resized or moved)
     - release_3.rst
   * - hand-off views, single-call release run
     - the clone of that run at 3505052
     - ``make -j2 views CORES=4`` from an empty views folder: every view of
       both revisions made and read back, status 0, 16 min (A1 kept by
       content); Liberty models equal to views_5's
     - +6.71 (A0 and A1, read-back timing of the views, ``func``)
     - -
     - -
     - -
     - -
     - -
     - views_6.rst
   * - eighth full pass, A0
     - 98c873a (register port mend, LOOKUPS event, spare share without tie
       cells), empty build folder, ``make final`` and ``make signoff`` at
       ``CORES=12``
     - SIGNOFF FAIL rmac: 27 passed, clocks failed (clock pin slew at TT
       69.0 ps on 6 pins, 60 allowed); own scripts pass (spares 2.21%)
     - +12.7 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,953 (sign-off); 12,293 with taps and spares (own script)
     - full_pass_8.rst
   * - eighth full pass, A1
     - 98c873a, the same run
     - A1 from A0's new database, rule-check rounds 11, 5, 5, 5, 5, 5 (5
       markers left at one spot); SIGNOFF FAIL rmac_a1: 28 passed, clocks
       failed on A0's 6 pins; own scripts pass (XOR empty, 24 and 10 spare
       gates, spares 2.18%)
     - +12.7 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 5 markers of the ECO's rule check; sign-off routing, drc and lvs pass
     - A0's (no cell added, removed, resized or moved)
     - full_pass_8.rst
   * - ninth full pass, A0
     - ee3ac8d (gated leaf buffers moved to their registers), from the
       eighth pass's placement
     - SIGNOFF FAIL rmac: 26 passed, electrical failed (signal slew at FF
       327.7 ps on 18 pins, 320 allowed) and clocks only on the stale
       pending row; clock pin slew at TT 44.5 ps; A1 not run
     - +1.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,951 (sign-off)
     - full_pass_9.rst
   * - tenth full pass, A0
     - 6582291 (nets of more than 100 loads split before global routing;
       the ECO judgement reads its parasitics at each corner), from the
       ninth pass's clock tree
     - SIGNOFF PASS rmac: 28 passed; worst signal slew 292.8 ps at SS
       (320 allowed); clock pin slew at TT 52.1 ps
     - +6.5 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,955 (sign-off)
     - full_pass_10.rst
   * - tenth full pass, A1
     - ea47ff5 (A1's held-net routing writes its wires past a marker
       against a held net), on the tenth pass's A0 database
     - SIGNOFF PASS rmac_a1: 29 passed; 0 markers at new shapes after two
       rounds; layer XOR empty; spare gates and flops 2.18%
     - +6.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - -
     - 0 router markers; sign-off drc and lvs pass
     - 11,955 (sign-off)
     - full_pass_10.rst
   * - views of the tenth full pass
     - ea47ff5
     - every view of both revisions made and read back
     - -
     - -
     - -
     - -
     - -
     - -
     - views_7.rst
   * - release run of main, A0
     - 4ee09e5, one ``make signoff CORES=12`` in a clean clone
     - SIGNOFF PASS rmac: 27 passed (lock passed in the workspace);
       own scripts pass; final database equal to the tenth pass's
     - +6.5 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 11,955 (sign-off)
     - release_4.rst
   * - release run of main, A1
     - 4ee09e5, the same ``make signoff``
     - SIGNOFF PASS rmac_a1: 28 passed (lock passed in the workspace);
       0 markers at new shapes after two rounds; layer XOR empty; spare
       gates and flops 2.18%
     - +6.5 (sign-off)
     - 0
     - +4.3 (sign-off)
     - -
     - 0 router markers; sign-off drc and lvs pass
     - 11,955 (sign-off)
     - release_4.rst
   * - views of the release run of main
     - 4ee09e5
     - every view of both revisions made and read back
     - -
     - -
     - -
     - -
     - -
     - -
     - release_4.rst

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - record
   * - coverage and mutants
     - 380c093
     - lines 99.7%, branches 99.2%, mutants 27 of 30 and 15 of 20, eight survivors
     - mutants_1.rst
   * - mutants in CI
     - f507d64
     - 26 of 30 and 17 of 20, seven survivors, six answered by the bench since
     - mutants_2.rst
   * - mutants, improved bench
     - f507d64 (RTL), bench after it
     - 30 of 30 and 19 of 20, the epoch table's reset survives
     - mutants_2.rst
   * - CI from a clean clone (``HOME`` empty, ``.ci/run``)
     - 64be581, again at 0fdd347, f8cc17c, bc7524e, 4ca874f and f5924e4;
       bb2cfd4 with coverage added, 8b980cb, and ad627d1 (the A1 and view
       targets in the Makefile); 3f6ed81, after the release run at
       3505052 (20 min 43 s, with nothing beside it); c78886f, after the
       single-call release run (22 min 19 s); 98c873a, with the register
       port mend (16 min 29 s at ``CORES=3``, beside the eighth pass's
       detailed routing); ea47ff5, after the tenth full pass (14 min
       46 s at ``CORES=3``, beside A1's sign-off); 0632b3c (13 min 44 s
       at ``CORES=3``, beside the start of main's release run)
     - passed each time in about 25 minutes (bb2cfd4: 23 minutes at
       ``CORES=3``; 8b980cb: 25 minutes at ``CORES=4``; ad627d1: 32 minutes
       at ``CORES=4`` beside a sign-off run, every check passing and no
       make error in its log, whose exit status was not kept): lock not applicable outside the project's workspace,
       design, bench, mutants, coverage (from bb2cfd4), flow to global
       placement, placed checks, early sign-off (exceptions, constrained,
       sdc, placement)
     - check_scripts.rst
