# Cardinal-RRT

Cardinal-RRT is an RRT-Connect motion-planning engine for a seven-joint arm,
one of four in a robot-arm controller SoC, built as a flat hard macro in ASAP7
at 1,066 MHz. It takes a start and a goal configuration, grows a tree from
each with a spatial-hash nearest-neighbour search, CORDIC forward kinematics
and sphere collision lanes, and returns a collision-free path one node per
beat. The block holds seven SRAM macros: four tree node memories, two spatial
hashes and the obstacle list.

![Placed layout](doc/images/placed.png)

The picture is the placed block (221 x 177 um core): the tree node macros
along the north edge, start tree west and goal tree east, the obstacle macro
on the west edge, and the empty keep-out in the north-east corner.

## Status

The RTL is complete at full size and passes its testbench, the lock, coverage
and mutant checks. The block is synthesised, floorplanned and placed, and meets
setup at the slow corner after placement. Clock tree, routing and the full
sign-off are not done yet, so the block is **not signed off**.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock | 938 ps at SS, 5% OCV, 28 ps uncertainty | placed, ideal clocks: worst setup slack +16.2 ps, TNS 0 | flow placement record (runs/003) | see record |
| hold at FF | met | placed, ideal clocks: -10.9 ps on obstacle macro inputs, left to repair after the clock tree | runs/003 | see record |
| size | about 50,000 cells at the chosen lane count | 100,682 cells after synthesis, 96,564 placed, two lanes | runs/001, runs/003 | d49623e |
| starting utilization | 52% on a 1.25:1 outline | 51.98% on 221.076 x 176.850 um | runs/003 | see record |
| throughput | `validate_cycles` at most 544 (two lanes) | 627 | bench `workload` | see below |
| register-file read ports | zero or positive slack | not measured yet | | |
| SLVT share, hold-buffer area | at most 35% of cells, under 8% of area | 0% SLVT after placement; no hold buffers yet | runs/003 | |
| static IR drop | within 2% per rail | not run | | |
| routing layers | signal M1 to M7, M8 and M9 empty | set in the flow, not routed yet | | |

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
edges, the whole-tree scan and full buckets, goal bias, capacity limits and
the protection rules. The design review table (doc/design_review.rst) names
the run that covers each finding.

Mutant testing draws 50 mutants; the bench catches all but four, which are
recorded in runs/002 and are being answered with better tests.

## Open work

* Clock tree, routing, GDS and the full sign-off in both modes at every
  corner, with the scan chains stitched.
* The throughput target: the kinematics of a new configuration starts only
  after its step, so each check carries about 50 cycles of overhead against a
  margin of 32.
* The cell count is twice the plan at every lane count; see runs/001.
