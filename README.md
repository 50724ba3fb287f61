# Heaven-RMAC

Heaven-RMAC is the remote memory access read cache of the NIC, one instance
per host link. It holds 64-byte host lines in 4 ways by 256 sets, tagged by
a 48-bit virtual address, an 8-bit translation context and a 4-bit context
epoch. Lookups from the RMA engine hit in 5 cycles at one line per cycle,
misses are merged into up to 24 fills in flight, writes go through to the
host and merge into hit lines, and the host flushes by context or by address
range. The block is one flat level, `rmac`, in ASAP7 at 900 MHz at SS, with
sixteen 256x128 data macros and four 256x64 tag macros in a 4:1 strip.

![final layout](runs/full_pass_7.png)

The picture is the final database of the seventh full pass (34a5a4c), drawn by
`scripts/layout_png.py`: macros in blue, standard cells by density, spare
cells in green.

## Status

**Revision A0 (`rmac`) is signed off**: `make signoff CORES=12` in a clean
checkout of bcda3b5 with an empty build folder rebuilt the flow from the
RTL, every stage at 12 threads, and gave `SIGNOFF PASS rmac` with every
figure equal to the seventh pass's (runs/release_1.rst); the seventh pass
(34a5a4c, runs/full_pass_7.rst) had first signed it off from a build folder
that kept earlier stages. Every check passes, and the project's own
scripts pass on the same database. Only SIGNOFF PASS is signed off.

Revision A1 is **not signed off**: its routed database has passed part of
sign-off in a trial (see "What is open"). Release 1.0 has not been made.

The seventh pass closed the last open class of A0, clock pin slew at TT
(66.1 ps in the sixth pass, 43.7 ps now): the tree step moves register
clock pins that lie far from their leaf buffer to a nearer leaf that clocks
them alike, before detailed routing. A second hold repair after global
routing's legalization (`flow/grt_post.tcl`) took back the hold that the
legalizer had cost at the data macros' write inputs (-4.1 ps before, +15.0
ps after it at global routing; +5.4 ps at sign-off).

The table is from the seventh pass. The column "run" names the record in
`runs/` and the commit the figure comes from.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at SS (constrained at 1110 ps) | sign-off setup slack +6.7 ps, hold +5.4 ps, worst of `func` and `shift` at SS, TT and FF (54,970 timed endpoints) | full_pass_7, 34a5a4c |
| register clock | 100 MHz, asynchronous | crossings 7 of 7 | full_pass_7, 34a5a4c |
| hit bandwidth | at least 57.6 GB/s | 57.66 GB/s | sign-off goals, full_pass_7, 34a5a4c |
| hit latency | at most 6 cycles | 5 cycles | sign-off goals, full_pass_7, 34a5a4c |
| cells | about 50,000 (ceiling 100,000) | 66,850 cells in sign-off's size check (buffers and ties aside); 88,122 placed cells in the Vt count | full_pass_7, 34a5a4c |
| die area | at most 85,700 um2 | 85,651 um2 (578.88 x 147.96 um) | full_pass_7, 34a5a4c |
| utilization | 46% | 45.6% of the core (cells 12,323 um2, macros 25,281 um2, core 82,530 um2) | full_pass_7, 34a5a4c |
| SLVT share | at most 35% of cells | 4.8% | full_pass_7, 34a5a4c |
| spare cells | 2% of cell area, every point within 20 um | 2.11%, worst point 19.45 um | full_pass_7, 34a5a4c |
| routing layers | signals on M1 to M7 | M2 to M7; 0 router markers; sign-off's routing check passes | full_pass_7, 34a5a4c |
| static IR drop | within 3% per rail | VDD 1.24%, VSS 1.14%, fed at the bump sites | full_pass_7, 34a5a4c |
| setup and hold in both modes, all corners | sign-off | pass (slack 36 of 36 items) | full_pass_7, 34a5a4c |
| clocks | port registers within 55.5 ps of the mean; clock pin slew at TT at most 60 ps | pass: port skew 45.8 ps at SS, 39.9 at TT, 37.8 at FF; clock pin slew 43.7 ps at TT | full_pass_7, 34a5a4c |
| electrical | Liberty and SDC limits, a buffer at every port | pass: worst signal slew 302.8 ps at SS (320 allowed), every port buffered | full_pass_7, 34a5a4c |
| DRC, LVS, antennas | sign-off | DRC passes (0 judged markers on the 174 of 870 windows the deck ran; 95,160 markers in 17 rules that stock blocks also break are not judged); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins); antenna not applicable (the kit has no antenna rules), the flow's check finds 0 | full_pass_7, 34a5a4c |
| power | reported | 141.9 mW on the workload at TT | full_pass_7, 34a5a4c |
| testbench | all runs pass | 16 of 16 items pass | full_pass_7, 34a5a4c |
| gate-level simulation | the bench on both netlists | 24 of 24 (12 runs each on the synthesized and the final netlist, from three random starts and all ones) | full_pass_7, 34a5a4c |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | full_pass_7, 34a5a4c |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor is shown unobservable at the ports | full_pass_7, 34a5a4c; mutants_2 |
| scan and reset (own scripts) | every chain shifts; no control output unknown after reset | 16 chains of 12,002 flops shift; no control output unknown | full_pass_7, 34a5a4c |
| hand-off views (A0) | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode, each read back | all made and read back from this pass's final database by `make views` from an empty views folder | views_4, 34a5a4c (views scripts as at bcda3b5) |
| protocol models | pass | `make model` passes | protocol models note |

What is open:

- revision A1: its RTL, bench and interface changes are patches in `eco/`
  that pass design, bench and coverage on a patched copy
  (runs/a1_function_1.rst). `eco/a1_rewire.tcl` maps both changes onto
  spare cells (22 spare gates and one spare flop for the reserve, 10 and
  one spare flop for the flag). Routing those 71 nets in A0's database
  itself stopped twice with DRT-1231 (runs/a1_route_1.rst); since bcda3b5
  they are routed in a scratch design in which every other net is held
  fixed, and their wires are replayed on the database. A trial on the
  seventh pass's database routed them with 0 markers in 21 minutes; the
  layer XOR against A0 was empty, the spare checks passed on A1 (34 spares
  used, worst point 19.47 um, 2.08%), and 19 sign-off checks passed,
  among them frozen, equiv, slack (+6.7 ps, +5.4 ps), electrical and lvs,
  before that run was stopped for memory (runs/a1_route_2.rst). A1 is not
  signed off until a clean `make signoff` passes it;
- the ECO stage's timing repair on the routed database is held off for the
  same routing cost; the stage judges the routed database and lists the
  clock sink moves it would make (none in the seventh pass);
- the views of the release run: `make views` ran end to end on the
  seventh pass's A0 database and the A1 trial's database (every view made
  and read back, runs/views_4.rst), not yet on the release run's;
- A1's make rules follow file dates, so A1's ECO stage runs again when A0's
  final database only gets a new date (about 35 minutes at 4 threads);
- release 1.0.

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
