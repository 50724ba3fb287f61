# Heaven-RMAC

Heaven-RMAC is the remote memory access read cache of the NIC, one instance
per host link. It holds 64-byte host lines in 4 ways by 256 sets, tagged by
a 48-bit virtual address, an 8-bit translation context and a 4-bit context
epoch. Lookups from the RMA engine hit in 5 cycles at one line per cycle,
misses are merged into up to 24 fills in flight, writes go through to the
host and merge into hit lines, and the host flushes by context or by address
range. The block is one flat level, `rmac`, in ASAP7 at 900 MHz at SS, with
sixteen 256x128 data macros and four 256x64 tag macros in a 4:1 strip.

![final layout](runs/full_pass_5.png)

The picture is the final database of the fifth full pass (903d556), drawn by
`scripts/layout_png.py`: macros in blue, standard cells by density, spare
cells in green.

## Status

**Not signed off.** The latest sign-off is of the fifth full pass, a clean
clone of 903d556 built by `make final` and `make signoff`
(runs/full_pass_5.rst): `SIGNOFF OPEN rmac (not signed off): 26 passed;
open: clocks`. Every check that applies passes except two items of `clocks`, which
stand in `signoff/pending`: clock pin slew at TT in both modes is 74.0 ps on
`spare_262_flop` and over 60 ps on one more spare flop (2 of 12,002
pins, 60 ps allowed), on leaves whose nets still reach out to the buffers
of far spare flops. Setup (+1.9 ps), hold (+2.5 ps), port skew at every
corner, signal slew, DRC and LVS pass, and the project's own scripts all
pass on the same database. Only SIGNOFF PASS is signed off.

A sixth full pass is under way (runs/full_pass_6.rst). Its far sink
buffers now hang behind a trunk buffer beside each leaf buffer, and after
routing every spare flop is under the TT clock slew limit in a probe that
reads as sign-off does. Five pins of two other leaves were over it: fill
line registers of slice 1 whose gated leaf buffer stands 47 to 59 um from
them (61.5 ps), and the port register `u_slice_s0.out_from_store`, 98 um
from its leaf buffer (66.1 ps). The ECO stage now moves such sinks to a
nearer leaf that clocks them alike and routes the changed leaf nets again
(`flow/eco_clock.tcl`), but its routing round did not converge (519
markers after the router's first iteration, 494 after its second, 31
minutes each), so the moves are held off and only listed. Sign-off of the
sixth pass's database without them (the flow's final step called directly
in a clone of 21f082a, not a clean `make signoff`) gave `SIGNOFF OPEN rmac
(not signed off): 26 passed; open: clocks`, with clock pin slew 66.1 ps at
TT on those 5 of 12,002 pins, setup +7.8 ps, hold +0.7 ps, port skew 45.5
ps at SS, DRC and LVS passing. The tree step now makes the moves before
detailed routing (92312d5, 4106dc3); only its tree and global routing have
run.

The fifth pass closed the fourth pass's hold misses at FF (port paths are
repaired to 30 ps more margin and the budgets put back) and its far spare
flops' clock slew (a buffer for each group of far sinks). Its first
sign-off found that the ECO stage wrote its database after extraction,
which had dropped the router's patch shapes (DRC and LVS failed); the stage
now writes first. The table below is from the fifth pass. The column "run"
names the record in `runs/` and the commit the figure comes from.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at SS (constrained at 1110 ps) | sign-off setup slack +1.9 ps, hold +2.5 ps, worst of `func` and `shift` at SS, TT and FF (54,970 timed endpoints) | full_pass_5, 903d556 |
| register clock | 100 MHz, asynchronous | crossings 7 of 7 | full_pass_5, 903d556 |
| hit bandwidth | at least 57.6 GB/s | 57.66 GB/s | sign-off goals, full_pass_5, 903d556 |
| hit latency | at most 6 cycles | 5 cycles | sign-off goals, full_pass_5, 903d556 |
| cells | about 50,000 (ceiling 100,000) | 66,850 cells in sign-off's size check (buffers and ties aside); 88,099 placed cells in the Vt count | full_pass_5, 903d556 |
| die area | at most 85,700 um2 | 85,651 um2 (578.88 x 147.96 um) | full_pass_5, 903d556 |
| utilization | 46% | 45.6% of the core (cells 12,320 um2, macros 25,281 um2, core 82,530 um2) | full_pass_5, 903d556 |
| SLVT share | at most 35% of cells | 4.8% | full_pass_5, 903d556 |
| spare cells | 2% of cell area, every point within 20 um | 2.11%, worst point 19.45 um | full_pass_5, 903d556 |
| routing layers | signals on M1 to M7 | M2 to M7; 0 router markers; sign-off's routing check passes | full_pass_5, 903d556 |
| static IR drop | within 3% per rail | VDD 1.24%, VSS 1.14%, fed at the bump sites | full_pass_5, 903d556 |
| setup and hold in both modes, all corners | sign-off | pass (slack 36 of 36 items) | full_pass_5, 903d556 |
| clocks | port registers within 55.5 ps of the mean; clock pin slew at TT at most 60 ps | port skew passes (48.4 ps at SS, 39.1 at TT, 36.5 at FF); open: clock pin slew 74.0 ps at TT on 2 of 12,002 pins (spare flops), a row of `signoff/pending` | full_pass_5, 903d556 |
| electrical | Liberty and SDC limits, a buffer at every port | pass: worst signal slew 316 ps at FF (320 allowed), every port buffered | full_pass_5, 903d556 |
| DRC, LVS, antennas | sign-off | DRC passes (0 judged markers on the 174 windows the deck ran; 95,353 markers in 17 rules that stock blocks also break are not judged); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins); antenna not applicable (the kit has no antenna rules), the flow's check finds 0 | full_pass_5, 903d556 |
| power | reported | 141.8 mW on the workload at TT | full_pass_5, 903d556 |
| testbench | all runs pass | 16 of 16 items pass | full_pass_5, 903d556 |
| gate-level simulation | the bench on both netlists | 24 of 24 (12 runs each on the synthesized and the final netlist, from three random starts and all ones) | full_pass_5, 903d556 |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | full_pass_5, 903d556 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor is shown unobservable at the ports | full_pass_5, 903d556; mutants_2 |
| scan and reset (own scripts) | every chain shifts; no control output unknown after reset | 16 chains of 12,002 flops shift; no control output unknown | full_pass_5, 903d556 |
| protocol models | pass | `make model` passes | protocol models note |

What is open:

- clock pin slew at TT (above): in the fifth pass on two spare flops, in
  the sixth pass's sign-off on five pins of two other leaves. From 92312d5
  the tree step moves such sinks to a nearer leaf that clocks them alike,
  before detailed routing (far group nets excluded from 4106dc3). At
  global routing that clears every pin in the TT estimate but reads hold
  -4.1 ps at a data macro's write input in a two-corner probe; no detailed
  route has run with it yet (runs/full_pass_6.rst);
- the ECO stage's timing repair is held off: a routing round on the
  routed database costs about a full detailed route here (the router visits
  the whole die in each iteration; 31 minutes for its first iteration when
  15 clock sinks moved, and that round did not converge). The stage
  judges the routed database and lists the clock sink moves it would make;
- revision A1's routing round meets the same cost and markers, so A1 has
  not been routed;
- the hand-off views: A0's were built and read back from the fifth
  pass's final database, one make target at a time (runs/views_1.rst);
  `make views` end to end and A1's views have not run;
- revision A1: its RTL, bench and interface changes are patches in `eco/`
  that pass design, bench and coverage on a patched copy
  (runs/a1_function_1.rst). `eco/a1_rewire.tcl` maps both changes onto
  spare cells (22 spare gates and one spare flop for the reserve, 10 and
  one spare flop for the flag), and sign-off's `equiv` proves the rewired
  globally routed database equal to the A1 RTL synthesized. The reserve is
  a register loaded from the next-state count, like the permit, because A0
  places the free count's flops about 200 um from the permit flop. A1's
  setup WNS there equals A0's (runs/a1_reserve_1.rst). The routing round
  (`eco/eco_route.tcl`), A1's routed database, its sign-off and the layer
  XOR have not run on the routed A0 database.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rmac` |
| `tb/`, `model/` | self-checking testbench, its reference model, and the Murphi protocol models |
| `constraints/` | the SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks (floorplan, macros, pins, power grid, scan, spares, clock tree, repair) |
| `scripts/` | the project's own checks (floorplan, placement, spares, Vt mix) and flow helpers |
| `signoff/` | sign-off configuration; `rmac.limits.toml` holds the specification's limits |
| `eco/` | revision A1 patches on a copy of the A0 sources, `apply.sh`, which makes that copy, and the ECO stage on A0's final database |
| `designs/` | the design description of revision A1, on its patched copy |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The build needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform,
Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout,
and Python 3. `make model` also needs the Murphi model checker `rumur`
(Debian package `rumur`) and a C compiler.

## Commands

The test command, which CI runs through `.ci/run`:

    make check

It runs `signoff run signoff/rmac.toml --only lock,design,bench,mutants,coverage`, the flow
through global placement, the placement checks of `scripts/`, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco` (judges the routed database in both sign-off
modes; its repair is held off), `make final` (each stage is kept while its inputs'
content is unchanged), `make model` (protocol models, outside CI), `make signoff`
(the layout, the full `signoff run`, and the project's own scripts: final
utilization, spare coverage, Vt mix, a scan shift simulation through every
chain and a four-state reset simulation, then the same for revision A1 with
the layer XOR against A0), `make a1` (revision A1 from A0's final database),
`make views` (hand-off views of both revisions, each read back once).
