# Cardinal-RRT

Cardinal-RRT is an RRT-Connect motion-planning engine for a seven-joint arm,
one of four in a robot-arm controller SoC, built as a flat hard macro in ASAP7
at 1,066 MHz. It takes a start and a goal configuration, grows a tree from
each with a spatial-hash nearest-neighbour search, CORDIC forward kinematics
and sphere collision lanes, and returns a collision-free path one node per
beat. The block holds seven SRAM macros: four tree node memories, two spatial
hashes and the obstacle list.

![Routed layout](doc/images/routed.png)

The picture is the routed block of runs/016 (release 1.2, variant eco), the
flow's final report image `final_routing` (OpenROAD) scaled to 700 pixels:
the tree node macros along the north edge, start tree west and goal tree
east, the obstacle macro on the west edge, and the empty keep-out in the
north-east corner.

## Status

**Release 1.2 is signed off: SIGNOFF PASS.** The block has one collision
lane (`COLLISION_LANES` = 1), the count that the sizing rule gives. A clean
checkout of the release commit `2545bde`, built with `make signoff
NUM_CORES=8 SIGNOFF_VARIANT=eco SIGNOFF_ARGS=--record` with the locked
limits beside it, gave SIGNOFF PASS with 28 checks passed, both modes at SS,
TT and FF, and the throughput goal met (`validate_cycles` 1,061 at one lane
against 1,088), and the project's own checks passed (runs/016). The release
run (`--release`) on the same layout gave SIGNOFF PASS with 29 checks
passed, the lock and the record among them. Every figure
of the table below comes from that one build, unless a row names another
run. The clock tree's skew, two SRAM clock leads and the hold-buffer count
miss the specification's clock tree targets and the release's aims, which
no sign-off check holds, and the skew is listed in `signoff/pending`.

**Release 1.3 (spare cells) is open.** Its base adds 78 groups of spare
cells (1,248 cells, 1.05% of cell area) for metal-only changes, with at
least 10 ps of setup and hold at every corner. `make signoff` signs off the
variant `eco`: the routed base after the 203 committed threshold swaps and
the reroute of the scan-enable net `net11068`, whose M2 corner spacing the
detailed router does not report (`flow/base_reroute.txt`). The flow's
result before that stage (`SIGNOFF_VARIANT=base`) misses setup at SS by
16.8 ps and keeps that marker, so it fails. The base stages of a clean
clone of `a9aae04` repeated runs/018 exactly (702,289 um of wire, the same
digests), and on copies of them a checkout of `f74ccb7` ran `make
signoff-base`: **SIGNOFF PASS, 29 checks passed**, the record compared and
passed, setup +14.3 ps at SS and hold +11.3 ps at FF, and the own checks
passed (runs/019). Release 1.3 is named only on a clean-checkout build of
one commit, with its release run, views and view checks, which have not
been run.

**Release 1.4 (interrupt enables on metal) is open.** `make signoff`
applies the change whenever `eco/interrupt_enables.patch` is in the tree.
On the base of runs/019 the change took 19 gates and 3 flops from spare
cells and routed 48 nets with every other wire held; the stage then checks
the result afresh with the router's rule checker and lengthens each line end
that breaks the corner spacing, which the router does not report (six on
this build, all that sign-off found on the same change in runs/018). Its
sign-off (`signoff/cardinal_rrt_irq.toml`) passed routing and drc, frozen
(no cell added, removed or moved), slack (setup +13.0 ps at SS), bench and
gatesim, and failed equivalence and the RTL check: the name
`u_regs/done_irq` denotes the DONE flag in the layout and the new output
register in the patched RTL. Both stand in `signoff/pending` with their
figures, and a second run of the two checks on the same layout gave them
open rather than failed (runs/019). Release 1.2 below remains the
signed-off release.

**RTL freeze.** The RTL was frozen at commit `bf4b654`. Commit `2545bde`
changes it for two reasons, given in its message: the lane count, from the
trial synthesis of runs/001 and the per-lane throughput goal, and a
read-only CONFIG register that reports the lane count, which the testbench
reads because the sign-off rules keep it from reaching inside the design.
Later RTL changes need a reason from a report, a review or a failing test.

**Outline and pins.** The outline is fixed in the floorplan: die
226.044 x 181.710 um, core 221.724 x 177.390 um, and the floorplan check
fails on any other. Every signal pin has a fixed place from the pin map
(`flow/pin_map.tcl`, committed as `flow/pin_map.csv`), and the floorplan
check fails on any pin that differs from the committed map in edge,
position, layer or shape. The map is that of release 1.1.

The figures come from the recording run of runs/016 on commit `2545bde`,
release 1.2, except the register-file read-port row, which comes from the
check as it now is, run on the release 1.3 base of runs/018 (same RTL).
Later commits add the spare cells of release 1.3 and the change of release
1.4, whose figures are in runs/017 to runs/019 until 1.3 signs off.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS | 938 ps, 5% OCV, 28 ps uncertainty | +5.2 ps (`u_sequencer/access_tree` to `u_tree_start_hash/u_macro/we_in`); TT +139.3 ps, FF +198.0 ps; -8.9 ps before the ECO (6 setup swaps) | runs/016 | 2545bde |
| hold at SS, TT, FF | met, 8 ps uncertainty | +8.8 ps SS, +8.0 ps TT, +5.2 ps FF (scan inputs), after 6 hold swaps from -0.9 ps at FF | runs/016 | 2545bde |
| shift mode | both clocks at 5.0 ns | setup +177 ps at SS; hold as in the functional mode | runs/016 | 2545bde |
| slew, capacitance | Liberty limits | 0 pins over; worst slew 281 ps at FF and 277 ps at SS against 320 | runs/016 | 2545bde |
| clock port skew | 46.9 ps at the port registers | 19.0 ps at SS, 10.5 ps at TT, 9.3 ps at FF; clock-pin slew 34.3 ps against 60 | runs/016 | 2545bde |
| DRC, LVS, routing | clean | 258 rules run, 0 judged markers (28,347 in 16 rules that stock blocks break too, not judged); LVS traced clean; 0 router markers, opens or shorts | runs/016 | 2545bde |
| static IR drop | within 2% per rail, at the workload's power | 1.20% on VDD, 1.03% on VSS | runs/016 | 2545bde |
| power at TT on the workload | reported | 61.28 mW (65.44 mW in release 1.1) | runs/016 | 2545bde |
| throughput | `validate_cycles` x lanes at most 1,088 | 1,061 at one lane (552 at two lanes in release 1.1) | runs/016 | 2545bde |
| clock tree skew (specification, Clock tree) | at most 30 ps at SS, TT and FF | clk_core 47.2 ps at SS, 40.3 at TT, 36.4 at FF (extracted), **missed**; clk_reg 2.9 ps | runs/016 | 2545bde |
| mean insertion delay (specification, Clock tree) | at most 360 / 270 / 220 ps at SS / TT / FF | 342.9 / 252.7 / 202.2 ps | runs/016 | 2545bde |
| SRAM clock lead (specification, Clock tree) | 50 to 80 ps at SS, 40 to 60 at TT, 30 to 50 ps at FF | five of seven in range at every corner; goal hash and goal node 1 94.9 / 69.9 / 56.3 ps, **missed**; sign-off hold at the macros' inputs clean | runs/016 | 2545bde |
| size | the plan's 100,000 cells | 101,304 after synthesis; 101,318 routed (taps and fill left out); 92,916 as sign-off counts them (buffers and ties aside) | runs/016 | 2545bde |
| utilization on the fixed outline | the plan's 52% at the start | 51.75% after synthesis, 52.71% routed (macros included) | runs/016 | 2545bde |
| register-file read ports | each port's worst path to its consumers at zero or positive slack | +27.1 ps at worst (port 4, a write-to-read bypass path from the sequencer), extracted; from the address flops alone +42.6 ps (port 3), from the entry flops +161.7 ps | own check, runs/018 (signed-off base with the reroute) | 290d0cf |
| SLVT share | at most 35% of cells | 0.16% of cells (0.13% of area) | own check, runs/016 | 2545bde |
| hold-buffer area | under 8% of cell area | 0.76% (1,375 hold buffers, 100.2 um2) | own check, runs/016 | 2545bde |
| scan | eight chains, every flop but the synchronizers | 10,883 flops on 8 chains, walked in the database and shifted in simulation | own checks, runs/016 | 2545bde |
| routing layers | signal M2 to M7, M8 and M9 empty | M2 to M7, 695 um on M7 | runs/016 | 2545bde |
| coverage | 90% of lines and branches | 99.01% lines, 97.91% branches | runs/016 | 2545bde |
| mutants | 26 of 30 general, 14 of 20 control | 100% general, 19 of 20 control | runs/016 | 2545bde |

The planned size of about 100,000 cells is twice the requirements' first
estimate of 50,000, since trial synthesis at every lane count gave about
100,000 (runs/001).

The block has one level, so flat timing across a hierarchy does not apply.
The kit has no antenna rules and no LVS deck: the sign-off command traces the
GDS's metal to the cells' pins instead. The SRAM views are typical only, so
every path and power figure through them is an estimate. The open items, with
their figures and causes, are listed in `signoff/pending`.

## Releases

The repository carries no tags; each release is named by its commit.

* **Release 1.0** (two collision lanes) is commit `110a055`. Its README gave SIGNOFF OPEN, but a
  clean-checkout `make signoff` of it gave SIGNOFF FAIL: hold at FF missed
  by 0.043 ps on one scan input (`u_regs/g_joint[12].value[6]` SI, a hop
  from a free-tree flop to one behind the register bank's clock gate), and
  runs/010, its record, was not a clean-checkout build (its global route was
  run again after a commit made mid-run).
* **Release 1.1** (two collision lanes) is commit `093bd39`. A clean checkout of it, with
  `make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco`, gave SIGNOFF OPEN: 28
  passed, lock and record passed, only the throughput goal open, and the own
  checks passed (runs/013). Its detailed route did not repeat the recording
  run's exactly (719,427 against 719,385 um of wire), so its slacks differ
  by up to 3 ps, within the record's tolerances. The release run
  (`--release`) on the recording run's layout fails only on the open
  throughput goal, since a release allows nothing open. Release 1.1 keeps
  the frozen RTL, the outline and the locked limits of 1.0, and changes:
  * the pin map: every pin has a designed place, written by
    `flow/pin_map.tcl` and frozen in `flow/pin_map.csv`; `clk_core` now
    enters at the middle of the south edge. The map differs from 1.0's, and
    is fixed from 1.1 on;
  * the clock tree: leaves of 12 registers within 20 um and a leaf balance
    after the gate and SRAM branches; clk_core skew on the routed block
    51.5 / 35.5 / 32.0 ps at SS / TT / FF against 1.0's 85.5 / 75.1 / 70.0;
  * the ECO stage: it also repairs hold at both corners by threshold swaps
    that keep each footprint, to a 5 ps margin, and names every endpoint
    that it leaves under its margin;
  * the timing models: each carries the block's derates and is checked to be
    no more than 1 ps optimistic on any arc against the block's derated
    timing.

* **Release 1.2** (one collision lane) is commit `2545bde`. A clean
  checkout of it, with `make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco
  SIGNOFF_ARGS=--record` and the locked limits beside it, gave SIGNOFF PASS:
  28 checks passed, and the own checks passed (runs/016). The release run
  (`--release`) on the same layout, in the same clone, gave SIGNOFF PASS
  with 29 checks passed, the lock and the record among them, so nothing is
  open at the sign-off command.
  Release 1.2 keeps the outline, the pin map and the register map of 1.1,
  adds the CONFIG register, and changes:
  * the lane count from two to one, the count whose trial synthesis lies
    nearest the planned size (runs/001), with the throughput goal held per
    lane: `validate_cycles` 1,061 at one lane against 1,088 (552 against
    544 at two lanes in 1.1);
  * the clock tree: the late-gate, late-leaf and SRAM-trim steps are on.
    clk_core skew on the routed block is 47.2 / 40.3 / 36.4 ps at SS / TT /
    FF (1.1: 51.5 / 35.5 / 32.0), and five of the seven SRAM leads are in
    range at every corner (1.1: four at SS);
  * power at TT on the workload 61.28 mW (1.1: 65.44 mW), and 101,318 cells
    (1.1: 106,577).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `cardinal_rrt.v` is the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `tests/` | case generator and cases, unit benches of the kinematics, search and port units |
| `model/` | bit-exact Python reference model and its self-tests |
| `scripts/` | kinematics schedule generator, floorplan, scan, clock, view and cell-count scripts, check runner |
| `flow/` | constraints by mode, the ORFS configuration, the block's Tcl hooks, the spare cell groups and the ECO stage |
| `eco/` | release 1.4's change as a patch on a copy of the sources, and the scripts that find the netlist difference, map it onto spare cells and wire it on metal alone |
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
| `make clock-report` | insertion delay, skew and SRAM clock leads of each clock at SS, TT and FF, one corner a session; a routed database is read with `CLOCK_DB=.../6_final.odb CLOCK_SPEF=.../6_final.spef` |
| `make clock-tree-report` | where each register's clock arrives (tiles, leaves, levels) and a picture of the tree, `build/clock_tree_SS.png` |
| `make pin-map` | writes `flow/pin_map.csv` from the placed floorplan; the committed map is frozen, and `make check-floorplan` fails on any pin that differs |
| `make proof-check-done` | the k-induction proof that the default mutant draw's survivor changes no output |
| `make eco` | the threshold-swap repair of setup and hold on the routed database, then the nets of `flow/base_reroute.txt` routed again on metal alone with every other wire held and checked afresh with the router's rule checker (`eco/scratch_route.tcl`), streamed as the variant `eco`; `build/flow/logs/.../base/eco.log` names every endpoint left under its margin |
| `make check-regfile-ports`, `check-regfile-ports-spoiled` | each register-file read port's worst path through its read data from any startpoint, with the address, entry and bypass figures; the spoiled run must fail |
| `make signoff` | every missing stage, the ECO, the whole sign-off of the delivered variant `eco` and the project's own checks, on 8 threads; then, since `eco/interrupt_enables.patch` is in the tree, release 1.4's change on that base (`make signoff-irq`) and its own sign-off; the last lines say which of the two passed. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` anew. `SIGNOFF_VARIANT=base` signs off the flow's result before the ECO instead, which misses setup at SS (-16.8 ps, runs/018) and holds the M2 marker that the reroute mends, so it fails |
| `make signoff-base` | the same without the change: the release 1.3 base alone (`SIGNOFF_CHANGE=` does the same) |
| `make check-spares`, `check-spares-spoiled` | every spare group against the list that placed it; the spoiled runs must fail |
| `make check-base-digest` | the base's instances (master, place, orientation, fill included) against `runs/base_digest.txt`; `make eco-swaps` writes the ECO's swap list to `flow/base_swaps.txt`, which a rebuild applies |
| `make eco-synth`, `eco-patch`, `eco-irq` | release 1.4: the patched copy and its synthesis, the netlist difference mapped onto the spare kinds, and the metal-only change on the signed-off base as the variant `irq`, routed in a scratch session with every other wire held, then checked afresh with the router's rule checker, each corner spacing on a touched net mended by lengthening its line end and any other marker by routing its nets again (`eco/scratch_route.tcl`) |
| `make views` | the hand-off views (GDS, LEF, Liberty for each mode at SS and FF, netlist, SPEF, SDC) in `build/views/` |
| `make views-check` | the abstract against the GDS and each timing model against the block's own port timing |
| `make views-check-spoiled` | both checks on spoiled copies of the views, each of which must fail |
| `make cases` | regenerates `tests/cases` from the reference model |

A clean build to sign-off takes about four hours on eight threads, two and
a half of them in detailed routing (36 GB at its peak, runs/016). Flow results are in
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
core reset at 18 offsets into a query. The model, the case generator and the
unit benches read the lane count from the top's `COLLISION_LANES`, and the
testbench reads it from the CONFIG register. The workload run fails if
`validate_cycles` rises above its recorded 1,061 (one lane). The design
review (doc/design_review.rst) names the run that covers each finding.

On the one-lane RTL of commit `2545bde` the bench passes 16 of 16 runs,
coverage is 99.01% of lines and 97.91% of branches, and the default mutant
draw is caught 100% in general and 95% in control logic (19 of 20), in a
sign-off run of the function groups and again in the sign-off of
runs/016. The survivor sets the collision unit's
done flag to its reset value (`rrt_check.v`, line 158), which the sequencer
ignores until a check has started and cleared it; `make proof-check-done`
(in `make test`) proves by k-induction, at the design's lane count, that the
collision unit and the sequencer with the mutation keep the same outputs as
the original pair from reset, so no test of the block can catch it. Two more
draws at two lanes (`--seed 2` and `--seed 3`, runs/011) left ten
survivors. Four are now caught by sharper
search, nearest and workload cases. Of the other six, one was proved
equivalent by k-induction, and five are judged equivalent from the RTL with
the reasons given there, without a proof. Sign-off's gatesim runs the bench
on the synthesised and the routed netlist from random and all-ones starts,
and passed in runs/013.

The project's own checks (`make own-checks`, and `make check-scan`) cover the
SLVT share and hold-buffer area, each register-file read port's worst path
through its read data from any startpoint (its address flops, the entry
flops and the write-to-read bypass) with extracted parasitics, a four-state Icarus simulation after resets of minimum
length, a scan shift simulation through every chain, and a walk of the eight
chains in the database. Each was seen to fail on a broken input.

## Open work

* Release 1.3: a clean-checkout build of one commit through sign-off, with
  its release run, views and view checks. The fresh rule check of the
  reroute stage found no marker on `net11068` in runs/019; the detailed
  router does not report such corner-spacing markers, so another build of
  the base may meet others on nets that no stage routes again.
* Release 1.4: its sign-off fails equivalence and the RTL check (runs/019,
  listed in `signoff/pending`). The patched RTL needs register names that
  match the layout's: the base's flop `u_regs/done_irq` stays the DONE
  flag, while the patched RTL gives that name to the new output register.
  The change's record rows come from that one run (`--record`).
* The read-port check reports the bypass column through the 23 of 69
  write-port nets that keep their RTL names; the figure that it judges has
  no startpoint list. Release 1.2's layout (runs/016) was not rebuilt, so
  the check as it now is has not been run on it.
* Clock tree (specification, Clock tree): clk_core skew on the routed block
  of release 1.2 47.2 ps at SS, 40.3 at TT and 36.4 at FF against 30 ps,
  after four attempts (runs/012, runs/015, runs/016). The fourth attempt
  (the options `CLOCK_LATE_REPAIR` and `SRAM_CLOCK_TRIM`, on by default)
  reached 40.2 / 29.5 / 28.5 ps at the tree stage of a trial placement, but
  not on the release build's placement, where the latest registers are the
  distance unit's and the kinematics' in the east half, eleven leaves under
  one buffer that the late-leaf re-drive did not take. The SRAM clock leads
  of the goal hash and goal node 1 are over their ranges at every corner.
* Hold buffers: 1,375 against release 1.1's 1,317. With the clock options,
  moved clock gates make gated registers earlier, and the scan hops into
  them need more hold delay (runs/015).
* Setup at SS before the ECO: -8.9 ps (release 1.1: +2.9 ps); the ECO's
  threshold swaps give +5.2 ps.
* The register file keeps 48 entries at one lane, and entries 36 to 47 have
  no writer (design review L1).
* Five survivors of the extra mutant draws rest on reasoning only
  (runs/011).
