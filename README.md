# Cardinal-RRT

Cardinal-RRT is an RRT-Connect motion-planning engine for a seven-joint arm,
one of four in a robot-arm controller SoC, built as a flat hard macro in ASAP7
at 1,066 MHz. It takes a start and a goal configuration, grows a tree from
each with a spatial-hash nearest-neighbour search, CORDIC forward kinematics
and sphere collision lanes, and returns a collision-free path one node per
beat. The block holds seven SRAM macros: four tree node memories, two spatial
hashes and the obstacle list.

![Routed layout](doc/images/routed.png)

The picture is the routed block of runs/009, drawn by the flow's final report
(OpenROAD): the tree node macros along the north edge, start tree west and
goal tree east, the obstacle macro on the west edge, and the empty keep-out in
the north-east corner.

## Status

**The block is not signed off.** The latest complete layout (runs/009: RTL of
commit `a703db8`, flow of commit `d1dd318`) is routed, streamed to GDS and
run through the whole sign-off in both modes at SS, TT and FF. Its base
variant failed on clock port skew and setup; the threshold-swap ECO closed
setup (+5.5 ps), but the machine that ran its sign-off was replaced before
that run ended, so no sign-off verdict of the ECO variant stands. The RTL
of the freeze commit `bf4b654` (552 cycles) has been placed only.

**RTL freeze.** The RTL is frozen at commit `bf4b654`, which prepares the
next extend during a check (563 to 552 cycles). Later RTL changes need a
reason from a report, a review or a failing test.

**Outline.** The outline is fixed in the floorplan: die 226.044 x 181.710 um,
core 221.724 x 177.390 um, and the floorplan check fails on any other. The
RTL of `bf4b654` fills 53.67% of that core after synthesis (106,688 cells,
measured by `flow/core_size.tcl`).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps, 5% OCV, 28 ps uncertainty | -19.0 ps on 6 of 22,786 endpoints (search tree select to the hash macros' chip enables); +5.5 ps after the swap ECO in the ECO's view, which equals sign-off's | runs/009 | d1dd318, ECO 0a4e662 |
| hold at SS, TT, FF | met, 8 ps uncertainty | +0.16 ps worst | runs/009 | d1dd318 |
| slew, capacitance | Liberty limits | clean at every corner | runs/009 | d1dd318 |
| clock port skew | 5% of the period at the port registers | 61.5 ps at SS, 51.4 ps at TT, on 2 of 568 port registers (scan-chain ends behind a late gate) | runs/009 | d1dd318 |
| DRC, LVS, routing | clean | passed; 0 router markers | runs/009 | d1dd318 |
| static IR drop | within 2% per rail, at the workload's power | passed | runs/009 | d1dd318 |
| power at TT on the workload | reported | 67.07 mW | runs/009 | d1dd318 |
| clock tree | plan's aim 30 ps skew | clk_core skew 85.2 ps at SS, 70.7 at TT, 63.2 at FF (extracted) | runs/009 | d1dd318 |
| size | the plan's 100,000 cells | 101,903 cells routed (taps and fill left out), 106,688 after synthesis for `bf4b654` | runs/009, runs/010 | d1dd318, bf4b654 |
| throughput | `validate_cycles` at most 544 (two lanes) | 552 | bench `workload` | bf4b654 |
| register-file read ports | zero or positive slack | +12.2 ps at worst (port 3), extracted | own check, runs/009 eco | 0a4e662 |
| SLVT share | at most 35% of cells | 0.34% | own check, runs/009 eco | 0a4e662 |
| hold-buffer area | under 8% of cell area | 0.92% | own check, runs/009 eco | 0a4e662 |
| coverage | 90% of lines and branches | 98.96% lines, 97.74% branches | `make function` | bf4b654 |

The block has one level, so flat timing across a hierarchy does not apply.
The kit has no antenna rules and no LVS deck: the sign-off command traces the
GDS's metal to the cells' pins instead. The SRAM views are typical only, so
every path and power figure through them is an estimate. The open items, with
their figures and causes, are listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `cardinal_rrt.v` is the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `tests/` | case generator and cases, unit benches of the kinematics, search and port units |
| `model/` | bit-exact Python reference model and its self-tests |
| `scripts/` | kinematics schedule generator, floorplan, scan, clock, view and cell-count scripts, check runner |
| `flow/` | constraints by mode, the ORFS configuration, the block's Tcl hooks and the ECO stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface notes, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, and the sign-off record `signoff.csv` |

## Tools

The project needs the `signoff` command, which is the project's sign-off and
judges what the flow builds, and the EDA tools of the chip image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and Python 3. CI (`.ci/run`) checks that
they are present and installs the plain Debian packages it calls.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks, side by side: lock, model self-test, unit benches, testbench with coverage and mutants, and the flow through global placement with its own checks and the early sign-off |
| `make bench` | the testbench alone through the sign-off command |
| `make place`, `cts`, `route`, `final` | the flow stages, each from the last one that is up to date |
| `make clock-report` | insertion delay and skew of each clock at SS, TT and FF, one corner a session |
| `make eco` | the threshold-swap repair on the routed database, streamed as the variant `eco` |
| `make signoff SIGNOFF_VARIANT=eco NUM_CORES=8` | every missing stage, the ECO, the whole sign-off and the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` anew |
| `make views` | the hand-off views (GDS, LEF, Liberty for each mode at SS and FF, netlist, SPEF, SDC) in `build/views/` |
| `make views-check` | the abstract against the GDS and each timing model against the block's own port timing |
| `make views-check-spoiled` | both checks on spoiled copies of the views, each of which must fail |
| `make cases` | regenerates `tests/cases` from the reference model |

A clean build to GDS takes about three and a half hours on eight threads,
close to two of them in detailed routing (35 GB at its peak). Flow results
are in `build/flow/results/asap7/cardinal_rrt/<variant>/`.

## Verification

The testbench (`tb/cardinal_rrt_tb.sv`) was written from the specification and
interprets command streams that `tests/gen_cases.py` generates from the
reference model. Its sixteen runs cover the sustained workload, back-pressure
on every port, each reset alone and together at minimum length, the joint-limit
edges, the whole-tree scan and full buckets, goal bias, capacity limits, the
protection rules, obstacles placed exactly on sphere boundaries, hits in the
first and last obstacle slot, short checks with many hits, work cut off by a
join, a full tree or the iteration limit, queries back to back, connect
inserts that change the next extend's nearest node, ties and evictions, and a
core reset at 18 offsets into a query. The design review
(doc/design_review.rst) names the run that covers each finding.

On commit `bf4b654` the bench passes 16 of 16 runs, coverage is 98.96% of
lines and 97.74% of branches, and the default mutant draw is caught 30 of 30.
In the control draw 18 of 20 are caught. The two survivors are the collision
unit's done flag set to its reset value in `rrt_check.v` (line 158), which
the sequencer ignores until a check has started and cleared it, and the live
hit term of the sequencer's lost-check condition held at 0, which changes
only when a lost check is abandoned, not its result. They are listed as bench
weaknesses. Directed runs were added for the survivors of the other mutant
draws (a distance winner comparator bit, a per-bucket occupied constant, a
twist negation reload); that those draws are now caught has not been run.

The project's own checks (`make own-checks`, and `make check-scan`) cover the
SLVT share and hold-buffer area, the register-file read ports' slack with
extracted parasitics, a four-state Icarus simulation after resets of minimum
length, a scan shift simulation through every chain, and a walk of the eight
chains in the database. Each was seen to fail on a broken input.

## Open work

* A layout of the frozen RTL (`bf4b654`) from a clean checkout, with the scan
  chains ending on the free clock tree and the split swap ECO, and its whole
  sign-off with `--record`.
* The throughput target: 552 against 544 after four attempts. A passing
  check still costs 16 or 22 cycles from its last obstacle slot to the next
  check's first.
* clk_core skew of 85 ps against the plan's 30 ps.
