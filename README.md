# Heaven-RMAC

Heaven-RMAC is the remote memory access read cache of the NIC, one instance
per host link. It holds 64-byte host lines in 4 ways by 256 sets, tagged by
a 48-bit virtual address, an 8-bit translation context and a 4-bit context
epoch. Lookups from the RMA engine hit in 5 cycles at one line per cycle,
misses are merged into up to 24 fills in flight, writes go through to the
host and merge into hit lines, and the host flushes by context or by address
range. The block is one flat level, `rmac`, in ASAP7 at 900 MHz at SS, with
sixteen 256x128 data macros and four 256x64 tag macros in a 4:1 strip.

![placed layout](runs/place_3.png)

The picture is the placed design of run place_3, drawn by
`scripts/layout_png.py`: macros in blue, standard
cells by density, spare clusters in green.

## Status

**Not signed off.** The first full pass (runs/full_pass_1.rst) built the
clock tree, routed globally with no overflow and routed in detail to 2
markers, but its routed layout was cleared by the stage check before the
full `signoff run` read it, so no sign-off verdict exists yet and no layout
figure below is final. A second pass with the fixes that the first one
called for (runs/full_pass_2.rst) has met setup through global routing
and is under way. The column "run" names the record in `runs/` and
the commit the figure comes from.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at SS (constrained at 1110 ps) | after global routing with the clock tree built: setup WNS +0.2 ps; hold -121.3 ps on spare flops' scan inputs after repair (the flow's estimate, not sign-off's) | full_pass_2, 773ca7a |
| register clock | 100 MHz, asynchronous | met at placement (crossings under their 1111 ps bounds) | place_3, f507d64 |
| hit bandwidth | at least 57.6 GB/s | 57.66 GB/s | sign-off bench check (workload run), ba58c4e |
| hit latency | at most 6 cycles | 5 cycles | sign-off bench check (workload run), ba58c4e |
| cells | about 50,000 (ceiling 100,000) | 67,216 logic cells at a tracker depth of 24, the nearest accepted depth | place_3 synthesis, trial_synthesis |
| utilization | 46% | 45.6% after the clock tree and its repair; 43.7% at global placement (44% planned there) | full_pass_2, 773ca7a |
| SLVT share | at most 35% of cells | 3.5% at global placement | CI, bc7524e |
| spare cells | 2% of cell area, every point within 20 um | 2.41%, worst point 19.1 um, at placement | full_pass_1, ba58c4e |
| routing layers | signals on M1 to M7 | routed on M2 to M7: no global-routing overflow, 2 router markers (M4, stacked tag macros, fixed in 773ca7a) | full_pass_1, ba58c4e |
| static IR drop | within 3% per rail | not run | |
| setup and hold in both modes, both corners | sign-off | not run | |
| DRC, LVS, antennas | sign-off | not run | |
| testbench | all runs pass | 12 of 12 runs pass | sign-off bench check, ba58c4e |
| coverage | 90% lines and branches | 99.7% lines, 99.2% branches | mutants_1, 380c093 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor is shown unobservable at the ports | mutants_2, f507d64 RTL with the later bench |
| protocol models | pass | `make model` passes | protocol models note |

What is open:

- the full `signoff run` on a routed layout, and the project's own scripts
  on its netlist; `signoff/pending` will list each miss of that run with its
  figure;
- the clock tree: a late branch of the register tree and the lone spare
  flops are clocked up to 380 ps after the mean, which leaves hold misses on
  the spare flops' scan inputs that repair does not clear;
- the hand-off views (`make views`) have only been tried on a globally
  routed database, and the revision A1 metal-only change is not started.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rmac` |
| `tb/`, `model/` | self-checking testbench, its reference model, and the Murphi protocol models |
| `constraints/` | the SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks (floorplan, macros, pins, power grid, scan, spares, clock tree, repair) |
| `scripts/` | the project's own checks (floorplan, placement, spares, Vt mix) and flow helpers |
| `signoff/` | sign-off configuration; `rmac.limits.toml` holds the specification's limits |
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

It runs `signoff run signoff/rmac.toml --only lock,design,bench,mutants`, the flow
through global placement, the placement checks of `scripts/`, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final` (each stage is kept while its inputs' content is
unchanged), `make model` (protocol models, outside CI), `make signoff`
(the layout, the full `signoff run`, and the project's own scripts: final
utilization, spare coverage, Vt mix, a scan shift simulation through every
chain and a four-state reset simulation), `make views` (hand-off views).
