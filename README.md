# Cardinal-RRT

Cardinal-RRT is an RRT-Connect motion-planning engine for a seven-joint arm,
one of four in a robot-arm controller SoC, built as a flat hard macro in ASAP7
at 1,066 MHz. It takes a start and a goal configuration, grows a tree from
each with a spatial-hash nearest-neighbour search, CORDIC forward kinematics
and sphere collision lanes, and returns a collision-free path one node per
beat. The block holds seven SRAM macros: four tree node memories, two spatial
hashes and the obstacle list.

![Placed layout](doc/images/placed.png)

The picture is the placed block (221 x 177 um core, from runs/003): the tree node macros
along the north edge, start tree west and goal tree east, the obstacle macro
on the west edge, and the empty keep-out in the north-east corner.

## Status

The RTL is complete at full size and passes its testbench, the lock, coverage
and mutant checks. The block is synthesised, floorplanned, placed with its
eight scan chains stitched, and has a clock tree and a global route with no
overflow. Detailed routing was converging (2,266 violations in its fourth iteration) when it was stopped, so there is no
routed database, GDS or full sign-off run yet, and the block is **not signed
off**.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, placed | 938 ps at SS, 5% OCV, 28 ps uncertainty | worst setup slack +33.0 ps, TNS 0 (ideal clocks) | runs/004 | 22e1014 |
| core clock, after the tree | as above | -30.9 ps setup, TNS -1713 ps (sign-off view, placement parasitics) | runs/004 | 22e1014 |
| hold at FF | met | -33.2 ps after the tree, on scan inputs between gated and free branches | runs/004 | 22e1014 |
| macro input hold (review W1) | 50 ps, met by skew | +29.7 ps before any hold buffer | runs/004 | 22e1014 |
| size | about 50,000 cells at the chosen lane count | 100,712 after synthesis, 96,733 after global placement, two lanes | runs/001, CI run | 12aa12e |
| starting utilization | 52% on a 1.25:1 outline | 52.02% on 221.400 x 177.120 um | CI run of the flow through global placement | 12aa12e |
| throughput | `validate_cycles` at most 544 (two lanes) | 604 | bench `workload` | 12aa12e |
| register-file read ports | zero or positive slack | +9.9 ps at worst (port 4), after the tree | own check | 22e1014 |
| SLVT share | at most 35% of cells | 0.22% after the tree | own check | 22e1014 |
| hold-buffer area | under 8% of cell area | 4.86% after the tree | own check | 22e1014 |
| static IR drop | within 2% per rail | not run | | |
| routing layers | signal M1 to M7, M8 and M9 empty | global route uses M2 to M7 | runs/004 | 22e1014 |
| DRC, LVS, antennas, extracted timing in both modes at every corner | clean | not run: no routed database | | |

The block has one level, so flat timing across a hierarchy does not apply.
The open items, with their figures, are listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `cardinal_rrt.v` is the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `tests/` | case generator and cases, unit benches of the kinematics, search and port units |
| `model/` | bit-exact Python reference model and its self-tests |
| `scripts/` | kinematics schedule generator, floorplan check, check runner |
| `flow/` | constraints by mode, the ORFS configuration and the block's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface notes, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the project's sign-off and
judges what the flow builds, and the EDA tools of the chip image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and Python 3. CI (`.ci/run`) checks that
they are present and installs the plain Debian packages it calls.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks: lock, model self-test, unit benches, testbench with coverage and mutants, and the flow through global placement with its own checks and the early sign-off |
| `make bench` | the testbench alone through the sign-off command |
| `make place` | synthesis, floorplan, placement and the placement timing report |
| `make cases` | regenerates `tests/cases` from the reference model |

The build folder is `build/`. Flow results are in
`build/flow/results/asap7/cardinal_rrt/base/`.

## Verification

The testbench (`tb/cardinal_rrt_tb.sv`) was written from the specification and
interprets command streams that `tests/gen_cases.py` generates from the
reference model. Its nine runs cover the sustained workload, back-pressure on
every port, each reset alone and together at minimum length, the joint-limit
edges, the whole-tree scan and full buckets, goal bias, capacity limits, the
protection rules, and obstacles placed exactly on sphere boundaries. The
design review table (doc/design_review.rst) names the run that covers each
finding. Coverage passes its bar, and the default mutant draw is caught 30 of
30 in the general draw; two control mutants of the overlap logic survive, and
both change only timing.

The project's own checks (`make own-checks`) cover the SLVT share and
hold-buffer area, the register-file read ports' slack, a four-state Icarus
simulation after resets of minimum length, and a scan shift simulation
through every chain. Each was seen to fail on a broken input.

## Open work

* Detailed routing, fill, GDS and the full sign-off (`make signoff`) in both
  modes at every corner. Most routing markers were on M2 at pin access.
* Hold on scan inputs between gated and free clock branches, and clk_core
  skew of 97 ps at SS against an aim of 30 ps.
* The throughput target: the sample, searches and the extend's first
  kinematics pass still run one after another (604 against 544).
* The cell count is twice the plan at every lane count; see runs/001.
