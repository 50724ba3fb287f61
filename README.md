# Heaven-RMAC

Heaven-RMAC is the remote memory access read cache of the NIC, one instance
per host link. It holds 64-byte host lines in 4 ways by 256 sets, tagged by
a 48-bit virtual address, an 8-bit translation context and a 4-bit context
epoch. Lookups from the RMA engine hit in 5 cycles at one line per cycle,
misses are merged into up to 24 fills in flight, writes go through to the
host and merge into hit lines, and the host flushes by context or by address
range. The block is one flat level, `rmac`, in ASAP7 at 900 MHz at SS, with
sixteen 256x128 data macros and four 256x64 tag macros in a 4:1 strip.

![final layout](runs/full_pass_2.png)

The picture is the final database of the second full pass, drawn by
`scripts/layout_png.py`: macros in blue, standard cells by density, spare
cells in green.

## Status

**Not signed off.** `make signoff` has run from a clean checkout of
773ca7a to a verdict (runs/full_pass_2.rst):
`SIGNOFF FAIL rmac (not signed off): 24 passed; failed: slack, clocks,
electrical, record`. Every miss is a row of `signoff/pending`. The
`record` check erred only because no figures had been recorded; they were
recorded from a second run on the same layout (`runs/signoff.csv`). Fixes
for three of the five classes of miss have landed since and are not yet
routed: a clock buffer for each macro (runs/macro_clock_1.rst) and a
buffer on each scan port. A third pass with both (runs/full_pass_3.rst,
17ef04b) has reached global routing, where the flow's estimate after hold
repair is -19.2 ps of setup at two scan outputs and hold is met; its
detailed routing and sign-off are still to run. The column "run" names
the record in `runs/` and the commit the figure comes from.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at SS (constrained at 1110 ps) | sign-off setup -284.7 ps (func, SS; 251 endpoints, all at data-macro write inputs of slices 0 and 3), hold -52.6 ps (func, FF; 5 endpoints); shift mode meets setup (+165.8 ps) | full_pass_2, 773ca7a |
| register clock | 100 MHz, asynchronous | crossings 7 of 7; `reg_clk` port skew 1.7 ps | full_pass_2, 773ca7a |
| hit bandwidth | at least 57.6 GB/s | 57.66 GB/s | sign-off goals, full_pass_2, 773ca7a |
| hit latency | at most 6 cycles | 5 cycles | sign-off goals, full_pass_2, 773ca7a |
| cells | about 50,000 (ceiling 100,000) | 66,850 logic cells in synthesis (sign-off size check passes); 90,050 placed cells in sign-off's placement figure | full_pass_2, 773ca7a |
| utilization | 46% | 45.7% of the core (cells 12,465 um2, macros 25,281 um2, core 82,530 um2) | full_pass_2, 773ca7a |
| SLVT share | at most 35% of cells | 4.6% | full_pass_2, 773ca7a |
| spare cells | 2% of cell area, every point within 20 um | 2.08%, worst point 19.45 um (by the corrected script, ebe69fc) | full_pass_2, 773ca7a |
| routing layers | signals on M1 to M7 | M2 to M7; 0 router markers; 0 opens, shorts or rule violations in sign-off's routing check | full_pass_2, 773ca7a |
| static IR drop | within 3% per rail | VDD 1.24%, VSS 1.25% (8.8 mV), fed at the bump sites | full_pass_2, 773ca7a |
| setup and hold in both modes, all corners | sign-off | fails: setup at SS in func, hold at all corners in both modes (see core clock) | full_pass_2, 773ca7a |
| clocks | port registers within 55.5 ps of the mean; clock pin slew | port skew 62.9 ps at SS and 56.1 at TT (3 and 1 of 2,618 port registers); clock pin slew 80.2 ps at TT against 60 (34 pins) | full_pass_2, 773ca7a |
| electrical | Liberty and SDC limits, a buffer at every port | fails: 18 clock-tree pins over the slew limit at SS (worst 639 ps against 320), 2 scan ports without a buffer | full_pass_2, 773ca7a |
| DRC, LVS, antennas | sign-off | DRC passes (0 markers on the 174 of 870 windows the deck ran); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins); antenna not applicable (the kit has no antenna rules), the flow's check finds 0 | full_pass_2, 773ca7a |
| power | reported | 141.7 mW on the workload at TT, 123.2 mW of it in the macros | full_pass_2, 773ca7a |
| testbench | all runs pass | 16 of 16 items pass | full_pass_2, 773ca7a |
| gate-level simulation | the bench on both netlists | 24 of 24 (12 runs each on the synthesized and the final netlist, from three random starts and all ones) | full_pass_2, 773ca7a |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | full_pass_2, 773ca7a |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor is shown unobservable at the ports | full_pass_2, 773ca7a; mutants_2 |
| scan and reset (own scripts) | every chain shifts; no control output unknown after reset | 16 chains of 12,002 flops shift; no control output unknown | full_pass_2, 773ca7a |
| protocol models | pass | `make model` passes | protocol models note |

What is open, by class (runs/full_pass_2.rst, "Violations by class"):

- setup into the data macros of slices 0 and 3, where the four ways were
  clocked up to 403 ps apart and hold cells for the late ones lengthened
  the shared write data; with a clock buffer per macro the globally routed
  database reads -21.7 ps at the slow corner (two clock-gate enables)
  against -235.4 ps before;
- the tree net that three macros' clock pins were joined to: clock slew
  and the hold misses on spare flops under it; the macro clock buffers
  take that load off;
- scan ports without a buffer, fixed in the flow;
- clock pin slew at TT on leaf `clknet_leaf_18_core_clk_regs`, and the
  port skew of `u_slice_s3.read_pointer[1]`, whose causes are not yet
  traced;
- the hand-off views (`make views`) were made once from the second pass's
  final database and are not yet judged by a sign-off check; the revision
  A1 metal-only change is not started.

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
