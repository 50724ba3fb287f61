# Heaven-RMAC

Heaven-RMAC is the remote memory access read cache of the NIC, one instance
per host link. It holds 64-byte host lines in 4 ways by 256 sets, tagged by
a 48-bit virtual address, an 8-bit translation context and a 4-bit context
epoch. Lookups from the RMA engine hit in 5 cycles at one line per cycle,
misses are merged into up to 24 fills in flight, writes go through to the
host and merge into hit lines, and the host flushes by context or by address
range. The block is one flat level, `rmac`, in ASAP7 at 900 MHz at SS, with
sixteen 256x128 data macros and four 256x64 tag macros in a 4:1 strip.

![final layout](runs/full_pass_3.png)

The picture is the final database of the third full pass (17ef04b), drawn by
`scripts/layout_png.py`: macros in blue, standard cells by density, spare
cells in green.

## Status

**Not signed off.** The latest sign-off is of the third full pass, a
clean clone of 17ef04b built by `make final` and `make signoff`
(runs/full_pass_3.rst): `SIGNOFF FAIL rmac (not signed off): 25 passed;
failed: clocks, electrical, record`. Setup and hold now pass in both modes
at every corner. What fails: clock pin slew at TT on leaves of left-over
sinks (mostly spare flops), one port register 77 ps from the mean clock
arrival, and signal slew over 320 ps on 43 to 50 pins per corner. The
`record` check erred because that commit predates `runs/signoff.csv`;
`make signoff` now records its figures in the same run.

A fourth pass carries the fixes: far clock sinks and late leaves holding
port registers are moved after the tree, global-route repair aims 20%
inside the slew limit, and an ECO stage judges the routed database
(runs/full_pass_4.rst). Its routed database, signed off before the ECO
(a diagnostic run started by hand, since the ECO stage stopped on a fault
fixed since), meets port skew at every corner and has no signal slew
miss; still open are hold at FF (-6.4 ps on 15 port inputs) and clock
pin slew at TT (72.1 ps on 24 spare flops), each a row of
`signoff/pending`. The ECO stage's repair, tried on a copy of that
database, did not converge in detailed routing, so it is held off and the
stage only reports what misses. The table below is from the third pass. The column
"run" names the record in `runs/` and the commit the figure comes
from.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz at SS (constrained at 1110 ps) | sign-off setup slack +16.0 ps, hold +1.3 ps, worst of `func` and `shift` at SS, TT and FF (54,970 timed endpoints) | full_pass_3, 17ef04b |
| register clock | 100 MHz, asynchronous | crossings 7 of 7 | full_pass_3, 17ef04b |
| hit bandwidth | at least 57.6 GB/s | 57.66 GB/s | sign-off goals, full_pass_3, 17ef04b |
| hit latency | at most 6 cycles | 5 cycles | sign-off goals, full_pass_3, 17ef04b |
| cells | about 50,000 (ceiling 100,000) | 66,850 cells in sign-off's size check (buffers and ties aside); 86,574 placed cells in the Vt count | full_pass_3, 17ef04b |
| die area | at most 85,700 um2 | 85,651 um2 (578.88 x 147.96 um) | full_pass_3, 17ef04b |
| utilization | 46% | 45.4% of the core (cells 12,157 um2, macros 25,281 um2, core 82,530 um2) | full_pass_3, 17ef04b |
| SLVT share | at most 35% of cells | 4.8% | full_pass_3, 17ef04b |
| spare cells | 2% of cell area, every point within 20 um | 2.14%, worst point 19.45 um | full_pass_3, 17ef04b |
| routing layers | signals on M1 to M7 | M2 to M7; 0 router markers; sign-off's routing check passes | full_pass_3, 17ef04b |
| static IR drop | within 3% per rail | VDD 1.03%, VSS 0.92%, fed at the bump sites | full_pass_3, 17ef04b |
| setup and hold in both modes, all corners | sign-off | pass (slack 36 of 36 items) | full_pass_3, 17ef04b |
| clocks | port registers within 55.5 ps of the mean; clock pin slew at TT at most 60 ps | fails: port skew 77.0 ps at SS, 67.9 at TT, 63.4 at FF (u_lookup.ev_write_through); clock pin slew 80.5 ps at TT on 17 of 12,002 pins | full_pass_3, 17ef04b |
| electrical | Liberty and SDC limits, a buffer at every port | fails: 50 pins over the 320 ps slew limit at SS (worst 409 ps), 43 at TT, 45 at FF; every port buffered | full_pass_3, 17ef04b |
| DRC, LVS, antennas | sign-off | DRC passes (0 markers on the windows the deck ran; 95,147 markers in 17 rules that stock blocks also break are not judged); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins); antenna not applicable (the kit has no antenna rules), the flow's check finds 0 | full_pass_3, 17ef04b |
| power | reported | 141.5 mW on the workload at TT | full_pass_3, 17ef04b |
| testbench | all runs pass | 16 of 16 items pass | full_pass_3, 17ef04b |
| gate-level simulation | the bench on both netlists | 24 of 24 (12 runs each on the synthesized and the final netlist, from three random starts and all ones) | full_pass_3, 17ef04b |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | full_pass_3, 17ef04b |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor is shown unobservable at the ports | full_pass_3, 17ef04b; mutants_2 |
| scan and reset (own scripts) | every chain shifts; no control output unknown after reset | 16 chains of 12,002 flops shift; no control output unknown | full_pass_3, 17ef04b |
| protocol models | pass | `make model` passes | protocol models note |

What is open:

- the three classes above, with their fixes not yet signed off;
- the hand-off views (`make views`) were made once from the second pass's
  final database and are not yet judged by a sign-off check; `make views`
  now builds them for both revisions and reads each one back, which has run
  only on views of a placed database;
- revision A1: its RTL, bench and interface changes are patches in
  `eco/` that pass design, bench and coverage on a patched copy
  (runs/a1_function_1.rst). `make a1` builds A1 from A0's final database,
  and `make signoff` judges it with its own configuration, the project's
  scripts and the layer XOR; these have run only on stand-ins made from a
  placed database, with the ECO's rewire and route steps stubbed. The
  rewire and route scripts, the gate counts and A1's sign-off are not yet
  done.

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
