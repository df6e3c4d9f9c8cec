Third full run: the frozen RTL from a clean checkout
===================================================

The RTL of the freeze commit ``bf4b654`` (prepared extend, 552 cycles) was
built from a clean clone with ``make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco
SIGNOFF_ARGS=--record``: synthesis, floorplan on the fixed outline,
placement, tree, route, fill, the threshold-swap ECO, the whole sign-off and
the project's own checks. The clone started at commit ``0a4e662``; its
global route stage was stopped, changed (commit ``262329e``) and run again,
as below, and the later commits that it took before sign-off touch only the
bench, its cases and the records.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - elapsed
   * - synthesis
     - 106,688 cells, 53.67% of the fixed core (``CORE_SIZE``)
     - 2:45
   * - floorplan, macros, taps, grid
     - scan swap of 11,585 flops
     - 1:12
   * - placement
     - eight chains of 1,642 or 1,643 flops on ``clk_core`` and 87 on
       ``clk_reg``; setup +12.5 ps, hold -7.5 ps (before the tree)
     - 15:48
   * - clock tree
     - 107 gates balanced to 26.5 ps of the free tree's mean; setup +0.6 ps
       after repair; 1,191 hold buffers
     - 10:19

The placement estimate of the tree::

    CLOCK_REPORT corner=SS clock=clk_core registers=11502 insertion_min_ps=366.6 insertion_mean_ps=394.3 insertion_max_ps=443.3 skew_ps=76.7
    CLOCK_REPORT corner=FF clock=clk_core registers=11502 insertion_min_ps=220.3 insertion_mean_ps=240.2 insertion_max_ps=280.5 skew_ps=60.2
    CLOCK_REPORT corner=SS clock=clk_reg registers=93 insertion_min_ps=94.5 insertion_mean_ps=95.1 insertion_max_ps=95.8 skew_ps=1.3

Global route: clock nets held to M5 and M6
------------------------------------------

The first global route held the clock nets to M5 and M6, as runs/009 did.
Its timing repair started from -732 ps at SS on 1,993 endpoints, took 14
minutes, and still ended 42 ps short on two, the goal hash macro's write
and chip enables. The worst path at global route showed why::

    400.4 ^ clkbuf_7_109__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)    fanout 7, 51.0 fF
    521.3 ^ clkbuf_leaf_417_clk_core_regs/A                       slew 362.8 ps, wire 120.9 ps
    596.2 ^ u_sequencer/access_tree$_DFFE_PP_/CLK
    ...
    -43.8   slack (VIOLATED) at u_tree_goal_hash/u_macro/we_in

The level-7 buffer sits in the channel east of the goal tree's node macros
and its seven leaf buffers west of them. The macros block M1 to M4, and the
router sent the net 60 um south round the macros instead of over them on
M6: 259 um of guides for 66 um of pins. Twenty-three clock nets had more
than twice their pins' half-perimeter and 40 um of route. The register
behind that leaf was clocked about 150 ps late, and the leaf buffer's input
slew of 363 ps is over the 320 ps limit.

A global route alone, from the same tree with the clock nets on the signal
layers M2 to M7, had no clock net above 1.95 times its half-perimeter, and
its worst setup path before any repair was -66 ps against -736 ps. The
global route stage was stopped in detailed routing and run again with that
change (commit ``262329e``):

.. list-table::
   :header-rows: 1

   * - global route
     - clock nets on M5 and M6
     - clock nets on M2 to M7
   * - overflow
     - 0
     - 0
   * - wire
     - 945,450 um
     - 921,131 um
   * - setup at SS before repair
     - -732.5 ps, 1,993 endpoints
     - -69.2 ps, 374 endpoints
   * - setup after repair
     - -42.2 ps, 2 endpoints
     - +0.004 ps
   * - hold before repair, hold buffers
     - -109.2 ps, 1,253
     - -13.2 ps, 118
   * - elapsed
     - 22:30
     - 8:49

Route, fill and ECO
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - elapsed
   * - detailed route
     - 31,859, 4,326, 2,791, 82, 4, 2, 2 and 0 violations; 736,531 um of
       wire, 1,062 um of it on M7; peak 37.4 GB
     - 2:11:08
   * - fill, extraction, final report and GDS
     -
     - about 10 minutes
   * - ECO, threshold swaps only
     - 52 cells to a faster flavour, no sizing, no wire touched
     - about 8 minutes

The ECO's view of the routed block equals sign-off's::

    ECO_TIMING stage=before setup_wns_ps=-17.9 setup_tns_ps=-22.5 hold_wns_ps=1.6 hold_tns_ps=0.0
    ECO_TIMING stage=swapped setup_wns_ps=9.3 setup_tns_ps=0.0 hold_wns_ps=1.6 hold_tns_ps=0.0
    ECO_SWAP cells=52 sizings_left_out=0
    ECO_SWAP applied=52

Sign-off
--------

The recording run (``--record``, eight threads, 35 minutes) on the variant
eco::

    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.009276 ns, u_sequencer/state[1]$_SDFFE_PP0P_/QN to u_sequencer/occupied_start[51]$_SDFFE_PP0P_/D
            hold/func/FF: 0.001575 ns, u_fk/g_lane[3].u_mac/operand[7]$_SDFF_PP0_/QN to u_regs/g_joint[12].value[6]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk_core: 0.016999 ns (at most 0.0469); 0 of 567 port registers over
    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst u_fk/_15407_/A 0.2981 ns (at most 0.32)
    PASS  ir           drop/VDD 1.2217 %, drop/VSS 1.0469 % (at most 2)
    PASS  power        69.42 mW on the run test=workload, mode func, corner TT
    PASS  drc          ran 258 rules; 28807 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  goals        bench_validate_cycles: 552 (at most 544)
    FAIL  record       nothing fails under the pending row cardinal_rrt:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cardinal_rrt (not signed off): 26 passed; failed: record; open: goals

The record check of a recording run fails only on a pending row for
itself, so that row was removed and the record committed. The run that
compares with it is below.

Worst paths at SS and FF (sign-off, variant eco):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, SS
     - +9.3 ps
     - ``u_sequencer/state[1]`` to ``u_sequencer/occupied_start[51]``
   * - setup, FF
     - +181.1 ps
     - ``task_data[112]`` to ``u_task_in/held_start[19]``
   * - hold, SS
     - +5.4 ps
     - ``u_fk/g_lane[3].u_mac/operand[7]`` to the scan input of
       ``u_regs/g_joint[12].value[6]``
   * - hold, FF
     - +1.6 ps
     - the same path

Clock tree on the routed block
------------------------------

``make clock-report`` on the eco database with its SPEF::

    CLOCK_REPORT corner=SS clock=clk_core registers=11502 insertion_min_ps=348.5 insertion_mean_ps=369.5 insertion_max_ps=434.0 skew_ps=85.5
    CLOCK_REPORT corner=SS clock=clk_core branch=gated registers=4056 insertion_min_ps=348.5 insertion_mean_ps=366.4 insertion_max_ps=399.5
    CLOCK_REPORT corner=SS clock=clk_core branch=free registers=7446 insertion_min_ps=349.8 insertion_mean_ps=371.2 insertion_max_ps=434.0
    CLOCK_REPORT corner=TT clock=clk_core registers=11502 insertion_min_ps=259.5 insertion_mean_ps=276.8 insertion_max_ps=334.7 skew_ps=75.1
    CLOCK_REPORT corner=FF clock=clk_core registers=11502 insertion_min_ps=209.8 insertion_mean_ps=225.1 insertion_max_ps=279.8 skew_ps=70.0
    CLOCK_REPORT corner=SS clock=clk_reg registers=93 insertion_min_ps=97.4 insertion_mean_ps=98.4 insertion_max_ps=99.9 skew_ps=2.5

The gated and free means lie 5 ps apart. The skew is the free tree's own
spread, whose latest registers (434 ps) lie 63 ps after the mean; the scan
chains' ends are on the free tree, so the port registers now lie within
17 ps of the mean.

Cells by kind
-------------

scripts/count_cells.tcl on the eco database (taps and fill left out), the
largest groups::

    CELLS scan flops                                     11585    4229.1 um2
    CELLS u_nn                                           16858    1917.7 um2
    CELLS u_fk operand multiplexers and control          12472    1188.6 um2
    CELLS u_regfile                                      11254    1082.9 um2
    CELLS u_sequencer                                    11514    1071.1 um2
    CELLS u_check                                        11073    1162.1 um2
    CELLS u_fk multiply-accumulate                        7002     814.5 um2
    CELLS u_fk cordic                                     4833     548.6 um2
    CELLS u_regs                                          4945     400.1 um2
    CELLS clock tree                                      2967     489.5 um2
    CELLS hold buffers                                    1182      86.2 um2
    CELLS total                                         107284   14102.4 um2

The count script names hold buffers by the flow's instance names; the own
check counts 1,309 cells of the hold repair (95.4 um2, 0.68% of cell area).

Own checks
----------

On the eco database, from the ``make signoff`` run:

* check-scan: 8 chains, 11,585 flops, walked in the database.
* vt: SLVT 400 of 107,284 cells (0.37%), hold buffers 0.68% of cell area.
* regfile ports: all six read ports met, worst +20.4 ps on port 5.
* xprop: 0 unknown control outputs after minimum resets; xprop-short fails
  as it must on resets that no synchronizer sees.
* scan shift: every chain shifts from its input to its output with one
  inversion a flop, 11,585 flops on chains.

Views
-----

``make views``, ``make views-check`` and ``make views-check-spoiled`` with
``SIGNOFF_VARIANT=eco``:

* the abstract passes against the GDS (outline 226.044 x 181.710 um, every
  signal pin, the keep-out open on M1 to M5, every drawn shape covered);
* the four timing models agree with the block's own port timing within
  0.002 ps on setup and hold and 3.8 ps (SS) and 5.1 ps (FF) on
  clock-to-output, the largest on ``path_data[107]``;
* both checks fail on their spoiled copies (a pin moved in the abstract, a
  setup arc moved by 50 ps in a model; the spoiled abstract also covers the
  keep-out on M3).

Flow report against sign-off on IR drop
---------------------------------------

The flow's final report reads 7.59% on VDD and 4.83% on VSS, at the slow
corner (0.63 V) with 228 mW from the tool's default switching activity, fed
at its default points on the top straps. Sign-off reads 1.22% and 1.05% at
the workload's 69.42 mW at TT, fed where the top's M8 straps cross the
block's M7 straps, as the integration notes state.

The README's commands in order
------------------------------

Each command of the README was run as a new user would, from clean clones:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``bash .ci/run`` (``make test``) on a clone of ``43ec83a``
     - 7 passed, 0 failed, in 32:14 beside the detailed route (21:15 on a
       clone of ``0a4e662`` beside lighter work)
   * - ``make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco SIGNOFF_ARGS=--record``
     - this run: every stage, the ECO, the sign-off above and the own checks
   * - ``make clock-report`` on the eco database and SPEF
     - the figures above
   * - ``make views``, ``make views-check``, ``make views-check-spoiled``,
       each with ``SIGNOFF_VARIANT=eco``
     - all three passed, as above

Sign-off compared with the record
---------------------------------

The same layout, with the committed runs/signoff.csv and the record row off
the pending list (commit ``81b225a``), seven threads, 37 minutes::

    OPEN  goals        2 of 3 items passed
            fail bench_validate_cycles: 552 (at most 544) [open: ...]
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN cardinal_rrt (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable in both runs because the clone had no locked limits
beside it; CI compares them on every landing.

Release run
-----------

``signoff run signoff/cardinal_rrt.toml -D variant=eco --release`` on the
same layout::

    FAIL  goals        2 of 3 items passed
            fail bench_validate_cycles: 552 (at most 544)
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL cardinal_rrt (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release allows no open item, so the throughput goal fails it.
