# Heaven-RMAC

Heaven-RMAC is the remote memory access read cache of the NIC, one instance
per host link. It holds 64-byte host lines in 4 ways by 256 sets, tagged by
a 48-bit virtual address, an 8-bit translation context and a 4-bit context
epoch. Lookups from the RMA engine hit in 5 cycles at one line per cycle,
misses are merged into up to 24 fills in flight, writes go through to the
host and merge into hit lines, and the host flushes by context or by address
range. The block is one flat level, `rmac`, in ASAP7 at 900 MHz at SS, with
sixteen 256x128 data macros and four 256x64 tag macros in a 4:1 strip.

![final layout](runs/full_pass_10.png)

The picture is A0's final database from the release run of main
(runs/release_4.rst; the database and the picture equal the tenth full
pass's, whose file name it keeps), drawn by `scripts/layout_png.py`:
macros in blue, standard cells by density, spare cells in green.

## Status

**Revisions A0 (`rmac`) and A1 (`rmac_a1`) of main are signed off:
`SIGNOFF PASS rmac` and `SIGNOFF PASS rmac_a1` from one `make signoff` in
a clean clone of 4ee09e5** (runs/release_4.rst), with every script of the
project's own passing on both, A1's layer XOR against A0 empty, and spare
gates and flops at 2.21% of cell area in A0 and 2.18% in A1 after its ECO.

Main differs from release 1.0 (3505052) in its RTL, its spare cells and its
flow:

- Two register-port faults are mended in the RTL: a register access that
  the master had completed or abandoned was performed again after a core
  reset, or after both resets, and `LOOKUPS` was counted two stages ahead
  of its outcomes, so a counter clear or a `count_enable` change during
  lookups broke its sum.
- The spare check counts only spare gates and flops, not the clusters' tie
  cells, and A0's floorplan places 291 spare clusters. Counted that way,
  release 1.0 had 2.01% of cell area in spare gates and flops in A0 and
  1.99% in A1, so its A1 missed the 2% spare share.
- The tree step moves a gated leaf buffer to its registers where the tree
  builder left it far from them (`flow/cts_sinks.tcl`).
- Before global routing, the driver of every signal net of more than 100
  loads is cloned into groups of at most 40, each copy at its group's
  centre (`flow/grt_fanout.tcl`).

No ECO script or patch of release 1.0 became unneeded: the A1 patches and
scripts in `eco/` made A1 again on the new A0 database, with one change to
the held-net routing step (it now passes a marker against a held net on to
the next round instead of stopping).

Release 1.0 (3505052, runs/release_3.rst) stays as it was: both revisions
signed off from one `make signoff` in a clean clone, with the RTL before
these mends.

Every figure in the table comes from the release run of main
(runs/release_4.rst) unless the column "run" names another record in
`runs/`.

| target | specification | A0 (`rmac`) | A1 (`rmac_a1`) | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (`lock`, not applicable in the clone, passes in the workspace) | SIGNOFF PASS, 28 checks passed (`lock` as for A0) | release_4 |
| core clock | 900 MHz at SS (constrained at 1110 ps) | setup slack +6.5 ps, hold +4.2 ps, worst of `func` and `shift` at SS, TT and FF (55,032 timed endpoints) | setup +6.5 ps, hold +4.3 ps (55,036 timed endpoints) | release_4 |
| register clock | 100 MHz, asynchronous | crossings 8 of 8 | crossings 8 of 8 | release_4 |
| hit bandwidth | at least 57.6 GB/s | 57.66 GB/s | 57.66 GB/s (A1's bench) | release_4 |
| hit latency | at most 6 cycles | 5 cycles | 5 cycles | release_4 |
| cells | about 50,000 (ceiling 100,000) | 66,999 cells in sign-off's size check (buffers and ties aside); 88,011 placed cells | 66,859 cells in the size check of A1's resynthesized netlist; the same 88,011 placed cells | release_4 |
| die area | at most 85,700 um2 | 85,651 um2 (578.88 x 147.96 um) | the same outline | release_4 |
| utilization | 46% | 45.5% of the core (cells 12,295 um2, macros 25,281 um2, core 82,530 um2) | 45.5% | release_4 |
| SLVT share | at most 35% of cells | 6.3% | 6.3% | release_4 |
| spare cells | gates and flops at 2% of cell area, every point within 20 um | spare gates and flops 2.21% of cell area (271.5 um2 of 12,295 um2, tie cells not counted), worst point 19.45 um | 2.18% of cell area in spare gates and flops (267.8 um2), worst point 19.47 um, with the 36 spares that the ECO took left out | release_4 |
| metal-only change | at most 30 spare gates per change, no cell added, moved, resized or removed | - | reserve 24 gates and 1 flop, flag 10 gates and 1 flop; 0 cells added, removed, resized or moved; 76 nets rerouted; XOR of 23 non-routing layers against A0 empty | release_4 |
| routing layers | signals on M1 to M7 | M2 to M7; 0 router markers; sign-off's routing check passes | M2 to M7; 0 router markers, 0 markers of the router's rule check at new shapes after two rounds; sign-off's routing check passes | release_4 |
| static IR drop | within 3% per rail | VDD 1.20%, VSS 1.15%, fed at the bump sites | VDD 1.20%, VSS 1.15% | release_4 |
| clocks | port registers within 55.5 ps of the mean; clock pin slew at TT at most 60 ps | port skew 44.8 ps at SS, 35.7 at TT, 35.6 at FF; clock pin slew 52.1 ps at TT | port skew 44.8 ps at SS, 35.7 at TT, 35.6 at FF; clock pin slew 52.3 ps at TT (the clock tree is A0's, unchanged) | release_4 |
| electrical | Liberty and SDC limits, a buffer at every port | worst signal slew 292.8 ps at SS, 259.3 ps at FF (320 allowed), every port buffered | worst signal slew 292.8 ps at SS (electrical 13 of 13) | release_4 |
| DRC, LVS, antennas | sign-off | DRC passes (0 judged markers; 95,993 markers in 16 rules that stock blocks also break are not judged); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins); antenna not applicable (the kit has no antenna rules) | DRC passes (0 judged markers; 95,999 not judged, as for A0); LVS passes; antenna not applicable | release_4 |
| power | reported | 142.1 mW on the workload at TT | 142.1 mW | release_4 |
| testbench | all runs pass | 16 of 16 items pass | 16 of 16 on A1's bench, with the directed tests of both changes | release_4 |
| gate-level simulation | the bench on both netlists | 24 of 24 (12 runs each on the synthesized and the final netlist) | 24 of 24 | release_4 |
| coverage | 90% lines and branches | pass (coverage 3 of 3); 99.7% lines, 99.3% branches in the bench run of 98c873a | 99.7% lines, 99.3% branches | release_4 |
| mutants | 26 of 30 and 14 of 20 | pass (mutants 2 of 2); 30 of 30 and 19 of 20 at 98c873a, the survivor shown unobservable at the ports | 96.7% and 95.0% (mutants 2 of 2) | release_4; mutants_2 |
| scan and reset (own scripts) | every chain shifts; no control output unknown after reset | 16 chains of 12,030 flops shift; no control output unknown | the same on A1's final netlist | release_4 |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode, each read back | all made and read back by `make views` from the run's final database | all made and read back by the same `make views`, from the run's A1 database | release_4 |
| protocol models | pass | `make model` passes | - | protocol models note |

What is open or weak:

- the ECO stage's timing repair on the routed database is held off: A0
  meets every target without it, and a routing round in the database
  costs about a full detailed route and can stop on DRT-1231 at a net that
  the edit did not touch (run record full_pass_10); the stage judges the routed
  database in both modes at both corners;
- the fanout split takes every net of more than 100 loads, by count, not
  by routed slew; a net below that count whose routed tree still breaks
  the slew limit would show only at the ECO stage's judgement and at
  sign-off;
- A1's ECO stage routes its nets in a scratch design with every other net
  held; markers between a new net and a held one are mended in later
  rounds, and the rounds end after six, with a warning, if markers remain,
  and sign-off judges what is left;
- the A0 views are built again on every `make views`, since their rules
  follow the dates that each make renews on A0's kept stages; A1's ECO
  stage follows its inputs' content;
- one mutant of A1's draw survives A1's bench: entry 22's context compare
  in the fill tracker reading entry 18's context (runs/release_4.rst,
  design review, Known gaps in verification); the test that would catch
  it is still to be written;
- CI (`.ci/run` with an empty `HOME`) passed from a clean clone of
  0632b3c in 13 min 44 s at `CORES=3`.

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
modes at both corners; its repair is held off), `make final` (each stage is kept while its inputs'
content is unchanged), `make model` (protocol models, outside CI), `make signoff`
(the layout, the full `signoff run`, and the project's own scripts: final
utilization, spare coverage, Vt mix, a scan shift simulation through every
chain and a four-state reset simulation; revision A1 is built beside A0's
checks, its output in `build/a1.log`, then judged the same way, with the
layer XOR against A0), `make a1` (revision A1 from A0's final database; its
ECO stage runs again only when the content of its inputs changes),
`make views` (hand-off views of both revisions, each read back once).
