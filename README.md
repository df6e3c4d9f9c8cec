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

**The block is not signed off.** The sign-off command's verdict is SIGNOFF
OPEN: every check passes and the throughput goal `validate_cycles` is open
(552 against the specification's 544, after four attempts in the RTL).

**Latest build.** A clean clone of commit `00f46b2` built with
`make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco SIGNOFF_ARGS=--record`
(212 minutes). The clone took commit `48f9067` during detailed routing,
before its ECO stage. That commit changes the ECO stage, the view scripts
and documents only, so every stage ran once with the inputs of `48f9067`.
Its recording sign-off gave SIGNOFF OPEN, 26 checks passed, goals open
(record not applicable in a recording run), and the project's own checks
passed. The ECO log gives setup +2.945 ps at SS and hold -2.054 ps at FF
before the ECO, then one setup swap and 20 hold swaps, and setup +14.048 ps
and hold +5.099 ps after it, with no endpoint left under its margin.
Detailed routing laid 719,385 um of wire.

**Not yet done on that layout:** the sign-off run that compares with the new
record, the release run, the views and their checks, and the clock report
of the routed block. Release 1.1 is therefore not named yet. The clock
tree's skew at the tree stage is 42.6 ps at SS against the specification's
30 ps (runs/012) and stays in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit `bf4b654`.

**Outline and pins.** The outline is fixed (die 226.044 x 181.710 um). Every
pin has a fixed place from the pin map (`flow/pin_map.tcl`, committed as
`flow/pin_map.csv`), which the floorplan check enforces. The map changed
from release 1.0 and is fixed from here on.

## Releases

* Release 1.0 is commit `110a055`. Its README gave SIGNOFF OPEN, but a
  clean-checkout `make signoff` of it gave SIGNOFF FAIL: hold at FF missed
  by 0.043 ps on one scan input (`u_regs/g_joint[12].value[6]` SI), and
  runs/010 was not a clean-checkout build. The ECO of `48f9067` now repairs
  hold by threshold swaps and names any endpoint it leaves short.
* Release 1.1 will be named on a commit whose clean-checkout build gives the
  README's verdict, once the compare and release runs are recorded.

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

* Throughput: `validate_cycles` 552 against 544 after four attempts.
* clk_core skew: 42.6 ps at SS at the clock tree stage against the
  specification's 30 ps, after three attempts (runs/012). The late leaves
  beside goal node 0 hang on nets fed across the goal macros. The SRAM clock
  leads (39 to 101 ps at SS) miss the specification's 50 to 80 ps.
* On the 1.1 layout: the compare and release sign-off runs, the views and
  their checks, and the routed clock report are still to run.
* The default draw's control survivor is proved equivalent by k-induction
  (`make proof-check-done`); five survivors of the extra draws rest on
  reasoning only (runs/011).
