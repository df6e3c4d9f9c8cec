# Cardinal-RRT

Cardinal-RRT is an RRT-Connect motion-planning engine for a seven-joint arm,
one of four in a robot-arm controller SoC, built as a flat hard macro in ASAP7
at 1,066 MHz. It takes a start and a goal configuration, grows a tree from
each with a spatial-hash nearest-neighbour search, CORDIC forward kinematics
and sphere collision lanes, and returns a collision-free path one node per
beat. The block holds seven SRAM macros: four tree node memories, two spatial
hashes and the obstacle list.

![Routed layout](doc/images/routed.png)

The picture is the routed block of runs/010, the flow's final report image
`final_routing` (OpenROAD) scaled to 700 pixels: the tree node macros along
the north edge, start tree west and goal tree east, the obstacle macro on the
west edge, and the empty keep-out in the north-east corner.

## Status

**The block is not signed off.** Its whole sign-off, both modes at SS, TT and
FF, passes every check except one goal: the throughput figure
`validate_cycles` is 552 against the specification's 544, after four
attempts in the RTL. That item stands in `signoff/pending`, so the verdict of
the sign-off command is SIGNOFF OPEN, not SIGNOFF PASS: 27 checks passed,
goals open (runs/010, the run that compares with the committed record). Every target of the
layout is met on the routed block: timing with extracted parasitics, slew and
capacitance, clock port skew, DRC, LVS, routing, static IR drop, and the
project's own checks. The clk_core skew of 86 ps is over the plan's aim of
30 ps, an aim that no sign-off check holds, and is listed as well.

**RTL freeze.** The RTL is frozen at commit `bf4b654`, which prepares the
next extend during a check (563 to 552 cycles). Later RTL changes need a
reason from a report, a review or a failing test.

**Outline.** The outline is fixed in the floorplan: die 226.044 x 181.710 um,
core 221.724 x 177.390 um, and the floorplan check fails on any other. The
frozen RTL fills 53.67% of that core after synthesis (106,688 cells).

The figures below come from runs/010: a clean clone built with
`make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco SIGNOFF_ARGS=--record`. Its
flow inputs are those of commit `262329e`; the commits after it up to
`a319a3f`, which the clone took before its sign-off, change the bench cases
and the records only, and later commits change documents and records.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps, 5% OCV, 28 ps uncertainty | +9.3 ps (`u_sequencer/state[1]` to `occupied_start[51]`); TT +128 ps, FF +181 ps; -17.9 ps before the threshold-swap ECO (52 cells) | runs/010 | 262329e |
| hold at SS, TT, FF | met, 8 ps uncertainty | +5.4 ps SS, +3.3 ps TT, +1.6 ps FF (scan inputs) | runs/010 | 262329e |
| shift mode | both clocks at 5.0 ns | setup +174 ps at SS; hold as in the functional mode | runs/010 | 262329e |
| slew, capacitance | Liberty limits | 0 pins over; worst slew 298 ps at SS against 320 | runs/010 | 262329e |
| clock port skew | 46.9 ps at the port registers | 17.0 ps at SS, 12.8 ps at TT, 10.5 ps at FF; clock-pin slew 45.7 ps against 60 | runs/010 | 262329e |
| DRC, LVS, routing | clean | 258 rules run, 0 judged markers (28,807 in 16 rules that stock blocks break too, not judged); LVS traced clean; 0 router markers, opens or shorts | runs/010 | 262329e |
| static IR drop | within 2% per rail, at the workload's power | 1.22% on VDD, 1.05% on VSS | runs/010 | 262329e |
| power at TT on the workload | reported | 69.42 mW | runs/010 | 262329e |
| clock tree | plan's aim 30 ps skew | clk_core 86 ps at SS, 75 at TT, 70 at FF (extracted); clk_reg 3 ps | runs/010 | 262329e |
| macro input hold (review W1) | 50 ps, met by skew | SRAM clocks lead the register mean by 25 to 42 ps at FF; sign-off hold clean | runs/010 | 262329e |
| size | the plan's 100,000 cells | 106,688 after synthesis; 107,284 routed (taps and fill left out); 98,085 as sign-off counts them (buffers and ties aside) | runs/010 | bf4b654 |
| utilization on the fixed outline | the plan's 52% at the start | 53.67% after synthesis | runs/010 | bf4b654 |
| throughput | `validate_cycles` at most 544 (two lanes) | 552 | bench `workload` | bf4b654 |
| register-file read ports | zero or positive slack | +20.4 ps at worst (port 5), extracted | own check, runs/010 | 262329e |
| SLVT share | at most 35% of cells | 0.37% of cells (0.29% of area) | own check, runs/010 | 262329e |
| hold-buffer area | under 8% of cell area | 0.68% (1,309 hold buffers, 95.4 um2) | own check, runs/010 | 262329e |
| scan | eight chains, every flop but the synchronizers | 11,585 flops on 8 chains, walked in the database and shifted in simulation | own checks, runs/010 | 262329e |
| routing layers | signal M2 to M7, M8 and M9 empty | M2 to M7, 1,062 um on M7 | runs/010 | 262329e |
| coverage | 90% of lines and branches | 98.96% lines, 97.74% branches | runs/010 | a319a3f |
| mutants | 26 of 30 general, 14 of 20 control | 30 of 30, 19 of 20 | runs/010 | a319a3f |

The planned size of 100,000 cells at two lanes is twice the requirements'
first estimate of 50,000, since trial synthesis at every lane count gave
about 100,000 (runs/001). By kind on the routed block (runs/010): 11,585
scan flops, 12,472 cells of the kinematics unit's coefficient multiplexers
and control, 11,254 in the register file, 1,309 hold buffers, 2,967 clock
tree cells, and 67,697 in the rest of the logic.

The block has one level, so flat timing across a hierarchy does not apply.
The kit has no antenna rules and no LVS deck: the sign-off command traces the
GDS's metal to the cells' pins instead. The SRAM views are typical only, so
every path and power figure through them is an estimate. The open items, with
their figures and causes, are listed in `signoff/pending`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It contains the frozen RTL, the bench
and model, the flow with its ECO stage, the sign-off configuration and the
records of runs/010, whose clean build, sign-off and views it reproduces.
Its verdict is SIGNOFF OPEN: every check passes and the throughput goal
(552 against 544) is open. `signoff run signoff/cardinal_rrt.toml --release`
on the same layout gave SIGNOFF FAIL: 27 passed, and the open throughput goal
fails, since a release allows nothing open. The hand-off views (`make views`)
were built from the eco variant of runs/010 and pass their own checks: the
abstract against the GDS, and the four timing models within 0.002 ps of the
block's own setup and hold at the same corner and 5.1 ps of its
clock-to-output delays (runs/010).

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
Verilator, Icarus Verilog, KLayout and Python 3. CI (`.ci/run`) checks that they are present
and installs the plain Debian packages it calls.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI checks, side by side: lock, model self-test, unit benches, testbench with coverage and mutants, and the flow through global placement with its own checks and the early sign-off |
| `make bench` | the testbench alone through the sign-off command |
| `make place`, `cts`, `route`, `final` | the flow stages, each from the last one that is up to date |
| `make clock-report` | insertion delay and skew of each clock at SS, TT and FF, one corner a session |
| `make eco` | the threshold-swap repair on the routed database, streamed as the variant `eco` |
| `make signoff SIGNOFF_VARIANT=eco NUM_CORES=8` | every missing stage, the ECO, the whole sign-off and the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` anew |
| `make views SIGNOFF_VARIANT=eco` | the hand-off views (GDS, LEF, Liberty for each mode at SS and FF, netlist, SPEF, SDC) in `build/views/` |
| `make views-check SIGNOFF_VARIANT=eco` | the abstract against the GDS and each timing model against the block's own port timing |
| `make views-check-spoiled SIGNOFF_VARIANT=eco` | both checks on spoiled copies of the views, each of which must fail |
| `make cases` | regenerates `tests/cases` from the reference model |

A clean build to sign-off takes about four hours on eight threads, two of
them in detailed routing (37 GB at its peak). Flow results are in
`build/flow/results/asap7/cardinal_rrt/<variant>/`.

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
core reset at 18 offsets into a query. The workload run fails if
`validate_cycles` rises above its recorded 552. The design review
(doc/design_review.rst) names the run that covers each finding.

On the bench of commit `a319a3f` the bench passes 16 of 16 runs, coverage is
98.96% of lines and 97.74% of branches, and the default mutant draw is caught
30 of 30 in general and 19 of 20 in control logic. The survivor sets the
collision unit's done flag to its reset value (`rrt_check.v`, line 158),
which the sequencer ignores until a check has started and cleared it; it is
listed as a bench weakness and was not analysed further. Two more draws
(`--seed 2` and `--seed 3`, runs/011) left ten survivors. Four are now
caught by sharper search, nearest and workload cases. Of the other six, one
was proved equivalent by k-induction, and five are judged equivalent from
the RTL with the reasons given there, without a proof. Sign-off's gatesim
runs the bench on the synthesised and the routed netlist from random and
all-ones starts, and passed in runs/010.

The project's own checks (`make own-checks`, and `make check-scan`) cover the
SLVT share and hold-buffer area, the register-file read ports' slack with
extracted parasitics, a four-state Icarus simulation after resets of minimum
length, a scan shift simulation through every chain, and a walk of the eight
chains in the database. Each was seen to fail on a broken input.

## Open work

* Throughput: `validate_cycles` 552 against 544 after four attempts. A
  passing check still costs 16 or 22 cycles from its last obstacle slot to
  the next check's first.
* clk_core skew of 86 ps at SS against the plan's aim of 30 ps. The gated and
  free branches' means lie 5 ps apart; the rest is the free tree's own spread
  (349 to 434 ps).
* The setup paths from the sequencer's tree select to the goal hash macro's
  enables were met by the flow's repair and the ECO, not by a copy of the
  driver near the macros.
* Five mutant survivors of the extra draws rest on reasoning, not on a proof,
  and the default draw's control survivor was not analysed.
