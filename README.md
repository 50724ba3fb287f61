# Heaven-RMAC

Heaven-RMAC is the remote memory access read cache of the NIC, one instance
per host link. It holds 64-byte host lines in 4 ways by 256 sets, tagged by
a 48-bit virtual address, an 8-bit translation context and a 4-bit context
epoch. Lookups from the RMA engine hit in 5 cycles at one line per cycle,
misses are merged into up to 24 fills in flight, writes go through to the
host and merge into hit lines, and the host flushes by context or by address
range. The block is one flat level, `rmac`, in ASAP7 at 900 MHz at SS, with
sixteen 256x128 data macros and four 256x64 tag macros in a 4:1 strip.

![final layout](runs/release_1.png)

The picture is A0's final database from the release run (bcda3b5), drawn by
`scripts/layout_png.py`: macros in blue, standard cells by density, spare
cells in green.

## Status

**Release 1.0 has not been made**: revision A1 is not signed off.
`make signoff CORES=12` in a clean checkout of bcda3b5, with an empty build
folder, built revision A0 from the RTL and revision A1 from A0's final
database. It gave `SIGNOFF PASS rmac`, and for A1 `SIGNOFF FAIL rmac_a1`:
26 checks pass, and routing and drc fail on 16 corner spacing pairs
between the ECO's new wires and untouched nets (runs/release_1.rst). Only
SIGNOFF PASS is signed off.

- **Revision A0 (`rmac`) is signed off.** Every stage ran at 12 threads and
  every figure equals the seventh pass's (34a5a4c, runs/full_pass_7.rst),
  which had first signed A0 off from a build folder that kept earlier
  stages.
- **Revision A1 (`rmac_a1`) is not signed off.** It is the specification's
  metal-only respin of A0's routed database: the allocation reserve takes
  22 spare gates and one spare flop, the sticky poisoned-fill flag 10 spare
  gates and one spare flop (`scripts/count_a1_spares.py`). Its 71 nets are
  routed in a scratch design in which every other net is held fixed, and
  their wires are replayed on A0's database (`eco/eco_route.tcl`,
  runs/a1_route_2.rst). Sign-off's `frozen` finds no cell added, removed,
  resized or moved and A0's ports, clock tree, pins, pin order, outline,
  base layers and M8/M9 power layers unchanged; `equiv` proves it equal to
  A1's RTL synthesized; the project's layer XOR finds every non-routing GDS
  layer equal to A0's. Its routing and drc
  checks fail: 5 corner spacing pairs on M2 and 11 on M3, each between a
  new wire and a held one, which the router, seeing the held nets as
  special nets, did not keep apart; `signoff/pending` lists them, and the
  fix is not yet made.

The seventh pass closed the last open class of A0, clock pin slew at TT
(66.1 ps in the sixth pass, 43.7 ps now): the tree step moves register
clock pins that lie far from their leaf buffer to a nearer leaf that clocks
them alike, before detailed routing. A second hold repair after global
routing's legalization (`flow/grt_post.tcl`) took back the hold that the
legalizer had cost at the data macros' write inputs (-4.1 ps before, +15.0
ps after it at global routing; +5.4 ps at sign-off).

Every figure in the table comes from the release run (runs/release_1.rst,
commit bcda3b5) unless the column "run" names another record in `runs/`.

| target | specification | A0 (`rmac`) | A1 (`rmac_a1`) | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | SIGNOFF FAIL: 26 checks passed, routing and drc failed | release_1 |
| core clock | 900 MHz at SS (constrained at 1110 ps) | setup slack +6.7 ps, hold +5.4 ps, worst of `func` and `shift` at SS, TT and FF (54,970 timed endpoints) | setup +6.7 ps, hold +5.4 ps | release_1 |
| register clock | 100 MHz, asynchronous | crossings 7 of 7 | crossings 7 of 7 | release_1 |
| hit bandwidth | at least 57.6 GB/s | 57.66 GB/s | 57.66 GB/s (A1's bench) | release_1 |
| hit latency | at most 6 cycles | 5 cycles | 5 cycles | release_1 |
| cells | about 50,000 (ceiling 100,000) | 66,850 cells in sign-off's size check (buffers and ties aside); 88,122 placed cells | 66,993 cells in the size check of A1's resynthesized netlist; the same 88,122 placed cells | release_1 |
| die area | at most 85,700 um2 | 85,651 um2 (578.88 x 147.96 um) | the same outline | release_1 |
| utilization | 46% | 45.6% of the core (cells 12,323 um2, macros 25,281 um2, core 82,530 um2) | 45.6% | release_1 |
| SLVT share | at most 35% of cells | 4.8% | 4.8% | release_1 |
| spare cells | 2% of cell area, every point within 20 um | 2.11%, worst point 19.45 um | 2.08%, worst point 19.47 um, with the 34 spares that the ECO took left out | release_1 |
| metal-only change | at most 30 spare gates per change, no cell added, moved, resized or removed | - | reserve 22 gates and 1 flop, flag 10 gates and 1 flop; 0 cells added, removed, resized or moved; 71 nets rerouted; XOR of 23 non-routing layers against A0 empty | release_1 |
| routing layers | signals on M1 to M7 | M2 to M7; 0 router markers; sign-off's routing check passes | M2 to M7; 0 markers of the router's own; **sign-off's routing check fails** on 16 corner spacing pairs | release_1 |
| static IR drop | within 3% per rail | VDD 1.24%, VSS 1.14%, fed at the bump sites | pass (ir 2 of 2) | release_1 |
| clocks | port registers within 55.5 ps of the mean; clock pin slew at TT at most 60 ps | port skew 45.8 ps at SS, 39.9 at TT, 37.8 at FF; clock pin slew 43.7 ps at TT | pass (clocks 16 of 16; the clock tree is A0's, unchanged) | release_1 |
| electrical | Liberty and SDC limits, a buffer at every port | worst signal slew 302.8 ps at SS (320 allowed), every port buffered | pass (electrical 13 of 13) | release_1 |
| DRC, LVS, antennas | sign-off | DRC passes (0 judged markers; 95,160 markers in 17 rules that stock blocks also break are not judged); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins); antenna not applicable (the kit has no antenna rules) | **DRC fails**: 5 M2.S.6 and 11 M3.S.6 corner-to-corner markers at the ECO's wires; LVS passes; antenna not applicable | release_1 |
| power | reported | 141.9 mW on the workload at TT | 141.8 mW | release_1 |
| testbench | all runs pass | 16 of 16 items pass | 16 of 16 on A1's bench, with the directed tests of both changes | release_1 |
| gate-level simulation | the bench on both netlists | 24 of 24 (12 runs each on the synthesized and the final netlist, from three random starts and all ones) | 24 of 24 | release_1 |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | pass (coverage 3 of 3) | release_1 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor is shown unobservable at the ports | pass (mutants 2 of 2) | release_1; mutants_2 |
| scan and reset (own scripts) | every chain shifts; no control output unknown after reset | 16 chains of 12,002 flops shift; no control output unknown | the same on A1's final netlist | release_1 |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode, each read back | all made and read back by `make views` from an empty views folder, from the seventh pass's database (the release run's A0 figures are equal) | all made and read back by the same `make views`, from the A1 trial's database (preliminary) | views_4, 34a5a4c and bcda3b5 |
| protocol models | pass | `make model` passes | - | protocol models note |

What is open or weak:

- the ECO stage's timing repair on the routed database is held off: A0
  meets every target without it, and its routing round in the database
  costs about a full detailed route; the stage judges the routed database
  and lists the clock sink moves it would make (two flagged port registers
  of slice 3, none needed);
- A1's make rules follow file dates, so A1's ECO stage runs again when A0's
  final database only gets a new date (about 35 minutes at 4 threads,
  runs/views_4.rst);
- the views were made from the seventh pass's A0 database and the A1
  trial's database, not from the release run's;
- revision A1's 16 corner spacing pairs (routing and drc checks), and with
  them A1's sign-off and release 1.0. The next step is to route the held
  neighbours of the new wires as regular nets, so that the router keeps
  its corner rule against them, and to judge that on sign-off's routing
  check over the whole die.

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
chain and a four-state reset simulation; revision A1 is built beside A0's
checks, its output in `build/a1.log`, then judged the same way, with the
layer XOR against A0), `make a1` (revision A1 from A0's final database; its
ECO stage runs again only when the content of its inputs changes),
`make views` (hand-off views of both revisions, each read back once).
