# Cardinal-RRT

Cardinal-RRT is an RRT-Connect motion-planning engine for a seven-joint arm,
one of four in a robot-arm controller SoC, built as a flat hard macro in ASAP7
at 1,066 MHz. It takes a start and a goal configuration, grows a tree from
each with a spatial-hash nearest-neighbour search, CORDIC forward kinematics
and sphere collision lanes, and returns a collision-free path one node per
beat. The block holds seven SRAM macros: four tree node memories, two spatial
hashes and the obstacle list.

![Routed layout](doc/images/routed.png)

The picture is the routed block of runs/005, drawn by the flow's final report
(OpenROAD): the tree node macros along the north edge, start tree west and
goal tree east, the obstacle macro on the west edge, and the empty keep-out in
the north-east corner. Grey is filler.

## Status

The block is routed, streamed to GDS and run through the whole sign-off in
both modes at SS, TT and FF (runs/005). It is **not signed off**. That run
failed on four checks that the database and the configuration decide: setup
at SS misses by 9.5 ps on two endpoints, hold at FF by 0.9 ps on one, 51 pins
on two register-file nets exceed the 320 ps slew limit, and the configuration
did not yet list the unread input bits or the recoded register-port state
machine. The last two are listed now, and a run of those two checks on the
same layout passes. The timing and slew misses are for the ECO stage
(`make eco`). Its first run on this layout (runs/006) repaired them in the
flow's view with 43 buffers and 23 resized cells, but was stopped in the
second pass of its incremental route (1,029 markers left), so no repaired
layout has been signed off. The throughput goal and the record of figures
are open as well.

The layout figures come from the RTL of commits `22e1014` to `96cd5ea`. Commit
`a703db8` then changed the sequencer for throughput (604 to 563 cycles); that
RTL has been placed (runs/007) but not yet routed, so the next full run must
repeat the layout on it.

**RTL freeze.** The RTL is frozen at commit `a703db8`. Later RTL changes need
a reason from a report, a review or a failing test. With that RTL, 52%
starting utilization gives a core of 221.724 x 177.390 um (1.25:1) and a die
of 226.044 x 181.710 um (runs/007). The layout of runs/005 and runs/006, from
the earlier RTL, has a core of 221.400 x 177.120 um and a die of 225.720 x
181.440 um.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps, 5% OCV, 28 ps uncertainty | -9.5 ps, 2 of 22,760 endpoints (search tree select to the hash macros' chip enables); TT +123 ps, FF +175 ps | runs/005 | 96cd5ea |
| hold at SS, TT, FF | met, 8 ps uncertainty | FF -0.9 ps on one endpoint (scan_in[4] into chain 4), TT +7.0 ps, SS +17.5 ps | runs/005 | 96cd5ea |
| slew, capacitance | Liberty limits | 51 pins over 320 ps at SS on two register-file nets (354 ps worst); capacitance clean | runs/005 | 96cd5ea |
| shift mode | both clocks at 5.0 ns | setup +214 ps at SS; hold as in the functional mode | runs/005 | 96cd5ea |
| DRC, LVS, routing | clean | DRC 0 markers on the 88 of 437 windows that the command samples (32,019 more in 16 rules it does not judge); LVS traced clean; 0 router markers, no open or short | runs/005 | 96cd5ea |
| static IR drop | within 2% per rail, at the workload's power | 1.20% on VDD, 1.03% on VSS | runs/005 | 96cd5ea |
| power at TT on the workload | reported | 66.2 mW, 38.5 mW of it the SRAMs' stated power | runs/005 | 96cd5ea |
| clock tree | built, port registers near the mean | clk_core skew 91 ps at SS, port skew 37.5 ps, clock-pin slew 31.7 ps; sign-off's clocks check passes | runs/005 | 96cd5ea |
| macro input hold (review W1) | 50 ps, met by skew | +19.4 ps at FF before any hold buffer | runs/005 | 3a3eaa2 |
| size | about 50,000 cells in the requirements; the locked plan counts 100,000 | 100,712 after synthesis, 109,045 placed after routing (taps and buffers included) | runs/005 | 3a3eaa2 |
| starting utilization | 52% on a 1.25:1 outline | 52.00% on 221.400 x 177.120 um | runs/005 | 3a3eaa2 |
| throughput | `validate_cycles` at most 544 (two lanes) | 563 (604 in the routed RTL) | bench `workload` | a703db8 |
| register-file read ports | zero or positive slack | +8.9 ps at worst (port 5), extracted | own check, runs/005 | 96cd5ea |
| SLVT share | at most 35% of cells | 0.28% | own check, runs/005 | 96cd5ea |
| hold-buffer area | under 8% of cell area | 5.02% | own check, runs/005 | 96cd5ea |
| routing layers | signal M1 to M7, M8 and M9 empty | M2 to M7, 697 um on M7 | runs/005 | 96cd5ea |
| coverage | 90% of lines and branches | 98.2% lines, 97.2% branches | `make function` | a703db8 |

The block has one level, so flat timing across a hierarchy does not apply.
The kit has no antenna rules and no LVS deck: the sign-off command traces the
GDS's metal to the cells' pins instead. The SRAM views are typical only, so
every path and power figure through them is an estimate. The open items, with
their figures, are listed in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `cardinal_rrt.v` is the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `tests/` | case generator and cases, unit benches of the kinematics, search and port units |
| `model/` | bit-exact Python reference model and its self-tests |
| `scripts/` | kinematics schedule generator, floorplan, scan, clock and view scripts, check runner |
| `flow/` | constraints by mode, the ORFS configuration, the block's Tcl hooks and the ECO stage |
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
| `make place`, `cts`, `route`, `final` | the flow stages, each from the last one that is up to date |
| `make eco` | the repair on the routed database, streamed as the variant `eco` |
| `make signoff SIGNOFF_VARIANT=eco NUM_CORES=8` | every missing stage, the ECO, the whole sign-off and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty for each mode at SS and FF, netlist, SPEF, SDC) in `build/views/`, from `VIEWS_DB`, `VIEWS_SPEF` and `VIEWS_GDS` if given |
| `make views-check` | the abstract against the GDS and each timing model against the block's own port timing |
| `make views-check-spoiled` | both checks on spoiled copies of the views, each of which must fail |
| `make cases` | regenerates `tests/cases` from the reference model |

A clean build to GDS takes about three and a half hours on eight threads,
two of them in detailed routing (34.7 GB at its peak). Flow results are in
`build/flow/results/asap7/cardinal_rrt/<variant>/`.

## Verification

The testbench (`tb/cardinal_rrt_tb.sv`) was written from the specification and
interprets command streams that `tests/gen_cases.py` generates from the
reference model. Its twelve runs cover the sustained workload, back-pressure on
every port, each reset alone and together at minimum length, the joint-limit
edges, the whole-tree scan and full buckets, goal bias, capacity limits, the
protection rules, and obstacles placed exactly on sphere boundaries. Three of
them reach what the workload does not: hits in the first and last obstacle
slot, short checks with many hits, work cut off by a join, a full tree or the
iteration limit, and queries back to back (`hits`); connect inserts that
change the next extend's nearest node, ties and evictions (`nearest`); and a
core reset at 18 offsets into a query (`restarts`). Each prints the events it
reached, counted on the model's trace. The
design review table (doc/design_review.rst) names the run that covers each
finding. The bench also passes on the synthesised and the routed netlist from
random and all-ones starts (sign-off's gatesim, runs/005).

The default mutant draw is caught 30 of 30. In the control draw 18 of 20 are
caught on commit `a703db8`. The two survivors cannot change any port: one sets
the collision unit's done flag during reset, which the sequencer ignores
until a check has started and cleared it; the other lets a state that never
precedes a read of the validity flag update it, so every reader still sees the
value its own state wrote. A simulation that ran each mutant beside the
unchanged design on all nine runs found no difference at the ports. They are
listed as bench weaknesses that no port-level test can remove.

The project's own checks (`make own-checks`, and `make check-scan`) cover the
SLVT share and hold-buffer area, the register-file read ports' slack with
extracted parasitics, a four-state Icarus simulation after resets of minimum
length, a scan shift simulation through every chain, and a walk of the eight
chains in the database. Each was seen to fail on a broken input.

## Open work

* Timing closure on the routed block: the ECO stage repairs setup, slew and
  hold (with a 15 ps margin, since the flow's view reads hold about 8 ps more
  optimistic than sign-off) and routes the touched nets again. Its incremental
  route took 40 minutes a pass on four threads (runs/006); the stage now
  locks unchanged cells during its detailed placement, which has not yet
  been run on the routed block.
* The layout of the frozen RTL (`a703db8`), which has been placed but not
  routed.
* The throughput target: 563 against 544. After a hit the next extend's
  search, node load, step and first kinematics pass still run one after
  another.
* clk_core skew of 91 ps against the plan's 30 ps, from the gated branches;
  stitching the chains by clock branch would also cut the scan-input hold
  buffers.
* The cell count is twice the requirements' 50,000 at every lane count; see
  runs/001.
* `runs/signoff.csv` is not written yet, so sign-off's record check fails.
