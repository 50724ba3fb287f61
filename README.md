# Heaven-RMAC

Heaven-RMAC is the remote memory access read cache of the NIC, one instance
per host link. It holds 64-byte host lines in 4 ways by 256 sets, tagged by
a 48-bit virtual address, an 8-bit translation context and a 4-bit context
epoch. Lookups from the RMA engine hit in 5 cycles at one line per cycle,
misses are merged into up to 24 fills in flight, writes go through to the
host and merge into hit lines, and the host flushes by context or by address
range. The block is one flat level, `rmac`, in ASAP7 at 900 MHz at SS, with
sixteen 256x128 data macros and four 256x64 tag macros in a 4:1 strip.

![final layout](runs/release_2.png)

The picture is A0's final database from the release run (runs/release_3.rst),
drawn by `scripts/layout_png.py`: macros in blue, standard cells by density,
spare cells in green. Drawn from the earlier release runs' databases, which
are bit-identical, it is the same picture byte for byte.

## Status

**Main is ahead of release 1.0 in its RTL and spare cells, and that design
is not signed off.** Two register-port faults are mended in the RTL: a
register access that the master had completed or abandoned was performed
again after a core reset, or after both resets, and `LOOKUPS` was counted
two stages ahead of its outcomes, so a counter clear or a `count_enable`
change during lookups broke its sum. The spare check now counts only spare
gates and flops, not the clusters' tie cells, and A0's floorplan places 291
spare clusters. Counted that way, release 1.0 has 2.01% of cell area in
spare gates and flops in A0 and 1.99% in A1, so its A1 misses the 2% spare
share.

The eighth full pass laid out the mended design at 98c873a from an empty
build folder (runs/full_pass_8.rst). **`SIGNOFF FAIL rmac` and `SIGNOFF
FAIL rmac_a1`**, on one check each: clock pin slew at TT is 69.0 ps on six
merge line registers of slice 2 (60 allowed), whose gated leaf buffer the
tree builder left 42 to 53 um from them. Every other check and every
project script passes on both, with setup +12.7 ps, hold +8.8 ps, spare
gates and flops at 2.21% in A0 and 2.18% in A1 after its ECO (24 and 10
spare gates), and an empty layer XOR. Both misses stand in
`signoff/pending` at that pass.

The ninth full pass (runs/full_pass_9.rst, at ee3ac8d) moves such gated
leaf buffers to their registers in the tree step (`flow/cts_sinks.tcl`),
which closes the clock class for A0 (44.5 ps at TT), but **`SIGNOFF FAIL
rmac`** on a new miss: signal slew at FF is 327.7 ps on 18 loads of one
113-load net (320 allowed). Setup is +1.5 ps and hold +4.3 ps, and every
other check passes. A1, the project's scripts and the views have not been
run on that database. `signoff/pending` holds this miss. The table below is
release 1.0's, from the RTL of 3505052.

**Release 1.0 is commit 3505052: revision A0 (`rmac`) and revision A1
(`rmac_a1`) are both signed off**, `SIGNOFF PASS rmac` and `SIGNOFF PASS
rmac_a1`, with every script of the project's own passing on both, from one
`make signoff CORES=12` in a fresh clone of 3505052 with an empty build
folder and an empty `HOME` (runs/release_3.rst, 5 h 25 min, status 0).
Only SIGNOFF PASS is signed off.

A0's final database is bit-identical to those of the two earlier release
runs (runs/release_1.rst, a single `make signoff` from a clean checkout of
bcda3b5; runs/release_2.rst, one clean build in two make calls at 1a4686c
and 3505052), and A1's routed database to that of the second and of its
trial (runs/a1_route_3.rst).

- **Revision A0 (`rmac`)**: every figure equals the previous release run's
  and the seventh pass's (runs/full_pass_7.rst).
- **Revision A1 (`rmac_a1`)** is the specification's metal-only respin of
  A0's routed database: the allocation reserve takes 22 spare gates and one
  spare flop, the sticky poisoned-fill flag 10 spare gates and one spare
  flop (`scripts/count_a1_spares.py`). Its 71 nets are routed in a scratch
  design in which every other net is held fixed, and their wires are
  replayed on A0's database (`eco/eco_route.tcl`). The held nets are
  special nets there, against which the router does not keep its corner
  spacing rule, so after each round the router's rule check runs around
  the new shapes, and nets at a marker are routed again beside the held
  nets there, made regular with their wires: 20, 2, 1 and 0 markers in four
  rounds, no held net's wire changed. Sign-off's `frozen` finds no cell
  added, removed, resized or moved and A0's ports, clock tree, pins, pin
  order, outline, base layers and M8/M9 power layers unchanged; `equiv`
  proves it equal to A1's RTL synthesized; routing and drc pass; the
  project's layer XOR finds every non-routing GDS layer equal to A0's.

The seventh pass closed the last open class of A0, clock pin slew at TT
(66.1 ps in the sixth pass, 43.7 ps now): the tree step moves register
clock pins that lie far from their leaf buffer to a nearer leaf that clocks
them alike, before detailed routing. A second hold repair after global
routing's legalization (`flow/grt_post.tcl`) took back the hold that the
legalizer had cost at the data macros' write inputs (-4.1 ps before, +15.0
ps after it at global routing; +5.4 ps at sign-off).

Every figure in the table comes from the release run (runs/release_3.rst,
one `make signoff` from a clean checkout of 3505052) unless the column
"run" names another record in `runs/`.

| target | specification | A0 (`rmac`) | A1 (`rmac_a1`) | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 checks passed | release_3 |
| core clock | 900 MHz at SS (constrained at 1110 ps) | setup slack +6.7 ps, hold +5.4 ps, worst of `func` and `shift` at SS, TT and FF (54,970 timed endpoints) | setup +6.7 ps, hold +5.4 ps | release_3 |
| register clock | 100 MHz, asynchronous | crossings 7 of 7 | crossings 7 of 7 | release_3 |
| hit bandwidth | at least 57.6 GB/s | 57.66 GB/s | 57.66 GB/s (A1's bench) | release_3 |
| hit latency | at most 6 cycles | 5 cycles | 5 cycles | release_3 |
| cells | about 50,000 (ceiling 100,000) | 66,850 cells in sign-off's size check (buffers and ties aside); 88,122 placed cells | 66,993 cells in the size check of A1's resynthesized netlist; the same 88,122 placed cells | release_3 |
| die area | at most 85,700 um2 | 85,651 um2 (578.88 x 147.96 um) | the same outline | release_3 |
| utilization | 46% | 45.6% of the core (cells 12,323 um2, macros 25,281 um2, core 82,530 um2) | 45.6% | release_3 |
| SLVT share | at most 35% of cells | 4.8% | 4.8% | release_3 |
| spare cells | 2% of cell area, every point within 20 um | 2.11%, worst point 19.45 um | 2.08%, worst point 19.47 um, with the 34 spares that the ECO took left out | release_3 |
| metal-only change | at most 30 spare gates per change, no cell added, moved, resized or removed | - | reserve 22 gates and 1 flop, flag 10 gates and 1 flop; 0 cells added, removed, resized or moved; 71 nets rerouted; XOR of 23 non-routing layers against A0 empty | release_3 |
| routing layers | signals on M1 to M7 | M2 to M7; 0 router markers; sign-off's routing check passes | M2 to M7; 0 router markers, 0 markers of the router's rule check at new shapes; sign-off's routing check passes | release_3 |
| static IR drop | within 3% per rail | VDD 1.24%, VSS 1.14%, fed at the bump sites | pass (ir 2 of 2) | release_3 |
| clocks | port registers within 55.5 ps of the mean; clock pin slew at TT at most 60 ps | port skew 45.8 ps at SS, 39.9 at TT, 37.8 at FF; clock pin slew 43.7 ps at TT | pass (clocks 16 of 16; the clock tree is A0's, unchanged) | release_3 |
| electrical | Liberty and SDC limits, a buffer at every port | worst signal slew 302.8 ps at SS (320 allowed), every port buffered | pass (electrical 13 of 13) | release_3 |
| DRC, LVS, antennas | sign-off | DRC passes (0 judged markers; 95,160 markers in 17 rules that stock blocks also break are not judged); LVS passes (the kit has no LVS deck: metal and vias traced to the cells' pins); antenna not applicable (the kit has no antenna rules) | DRC passes (0 judged markers; 95,193 not judged, as for A0); LVS passes; antenna not applicable | release_3 |
| power | reported | 141.9 mW on the workload at TT | 141.8 mW | release_3 |
| testbench | all runs pass | 16 of 16 items pass | 16 of 16 on A1's bench, with the directed tests of both changes | release_3 |
| gate-level simulation | the bench on both netlists | 24 of 24 (12 runs each on the synthesized and the final netlist, from three random starts and all ones) | 24 of 24 | release_3 |
| coverage | 90% lines and branches | 99.7% lines, 99.3% branches | pass (coverage 3 of 3) | release_3 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20; the survivor is shown unobservable at the ports | pass (mutants 2 of 2) | release_3; mutants_2 |
| scan and reset (own scripts) | every chain shifts; no control output unknown after reset | 16 chains of 12,002 flops shift; no control output unknown | the same on A1's final netlist | release_3 |
| hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode, each read back | all made and read back by `make views` from an empty views folder, from the release run's final database | all made and read back by the same `make views`, from the release run's A1 database | views_6, 3505052 |
| protocol models | pass | `make model` passes | - | protocol models note |

What is open or weak:

- the ECO stage's timing repair on the routed database is held off: A0
  meets every target without it, and its routing round in the database
  costs about a full detailed route; the stage judges the routed database
  and lists the clock sink moves it would make (two flagged port registers
  of slice 3, none needed);
- A1's ECO stage takes about an hour at 12 threads beside A0's sign-off
  (four routing rounds, each with its rule check), where one round took
  12 minutes; the rounds end after six, with a warning, if markers remain,
  and sign-off judges what is left;
- the A0 views are built again on every `make views`, since their rules
  follow the dates that each make renews on A0's kept stages (16 minutes
  for both revisions at `-j2 CORES=4`, runs/views_6.rst); A1's ECO stage follows its inputs'
  content;
- main (98c873a and after) is not signed off: the ninth full pass misses
  signal slew at FF on 18 pins of one net in A0 (`signoff/pending`), and
  A1 has not been built on it;
- in the eighth pass A1's ECO stage left five markers of the router's rule
  check at one M2 spot beside a new wire after six rounds; sign-off's
  routing and DRC checks pass on it;
- the hand-off views (`make views`) have not been made from the eighth
  pass's databases; those of the table are release 1.0's;
- CI (`.ci/run` with an empty `HOME`) passed from a clean clone of
  98c873a, with the register port mend, in 16 min 29 s.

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
