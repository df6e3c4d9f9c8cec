013 Release 1.1: the full run with the pin map, the new clock tree and the ECO hold repair
==========================================================================================

The layout of release 1.1 was built from a clean clone of commit ``00f46b2``
(pin map and clock tree) with ``make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco
SIGNOFF_ARGS=--record``, 212 minutes. The clone took commit ``48f9067``
during detailed routing, before its ECO stage; that commit changes only the
ECO stage, the view scripts and documents, so every stage ran once, with the
inputs of ``48f9067``. The frozen RTL (``bf4b654``), the outline and the
locked limits are those of release 1.0.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - elapsed
   * - synthesis
     - 106,688 cells, as release 1.0
     - 3:05
   * - floorplan, pin map, macros, taps, grid
     - 428 signal pins placed by ``flow/pin_map.tcl``; the floorplan check
       finds every pin where ``flow/pin_map.csv`` puts it
     - 1:20
   * - placement
     - setup +13.3 ps, hold -9.5 ps (before the tree)
     - 17:34
   * - clock tree
     - ``clk_core`` skew 42.6 ps at SS (estimate), mean insertion 361.2 ps;
       432 leaf delay buffers; 1,239 hold buffers
     - 9:55
   * - global route
     - overflow 0, 903,031 um of guides; setup -44.8 ps before repair
       (``u_tree_start_hash/u_macro/ce_in``), -0.010 ps after it on one
       endpoint; 78 hold buffers
     - 9:02
   * - detailed route
     - 31,807, 3,977, 2,646, 113 and 0 violations at the ends of its
       iterations; 719,385 um of wire, 341 um of it on M7; peak 36.9 GB
     - 1:55:48
   * - fill, extraction, final report and GDS
     -
     - about 7 minutes
   * - ECO
     - 1 setup swap and 20 hold swaps, no sizing, no wire touched
     - about 8 minutes

The ECO log::

    ECO_TIMING stage=before setup_wns_ps=2.945 setup_tns_ps=0.000 hold_wns_ps=-2.054 hold_tns_ps=-2.055
    ECO_TIMING stage=setup_swapped setup_wns_ps=14.048 setup_tns_ps=0.000 hold_wns_ps=-2.054 hold_tns_ps=-2.055
    ECO_HOLD round=1 endpoints=20 swaps=20
    ECO_HOLD round=2 endpoints=0 swaps=0
    ECO_SWAP cells=21 sizings_undone=0
    ECO_TIMING stage=swapped setup_wns_ps=14.048 setup_tns_ps=0.000 hold_wns_ps=5.099 hold_tns_ps=0.000
    ECO_ENDPOINTS failing=0 short=0

Sixteen of the hold swaps are scan hops into the scan inputs of the
register bank and the register file, whose launch flop moved from the LVT
to the RVT flavour of the same cell; four are the obstacle port's write data
into the obstacle macro. After the ECO, hold at FF is +5.099 ps, just over
the ECO stage's 5 ps margin (``ECO_HOLD_MARGIN_PS``); without the hold
swaps, this layout would have failed hold at FF by 2.054 ps.

Layout
------

.. image:: ../doc/images/routed.png

The routed block, variant eco: the flow's final report image
``final_routing`` (OpenROAD) scaled to 700 pixels. The clock and reset pins
of ``clk_core`` are the marks at the middle of the south edge, the register
port's pins those at its west end, the path port on the east edge below the
keep-out.

Recording sign-off
------------------

The recording run on the variant eco, from the same ``make signoff``::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN cardinal_rrt (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(26 checks passed in all; the lines above are an excerpt.) Lock was not
applicable because the clone had no locked limits beside it. The figures of
its report:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (this run)
     - release 1.0 (runs/010)
   * - setup at SS, after the ECO
     - +14.0 ps
     - +9.3 ps
   * - setup at SS, before the ECO
     - +2.9 ps
     - -17.9 ps
   * - hold at FF, after the ECO
     - +5.1 ps
     - +1.6 ps (-0.043 ps on a clean checkout)
   * - port skew of ``clk_core`` at SS
     - 13.0 ps (at most 46.9)
     - 17.0 ps
   * - clock-pin slew at TT
     - 28.0 ps (at most 60)
     - 45.7 ps
   * - worst data slew at SS
     - 281 ps (at most 320)
     - 298 ps
   * - static IR drop, VDD / VSS
     - 1.21% / 1.04%
     - 1.22% / 1.05%
   * - power at TT on the workload
     - 65.44 mW (clock 9.65 mW, SRAMs 38.52 mW)
     - 69.42 mW
   * - DRC
     - 258 rules, 0 judged markers (28,165 in 16 rules that stock blocks
       break too)
     - 0 judged (28,807)
   * - routing
     - 0 violations, opens or shorts; 0 nets above M7
     - the same
   * - cells placed (taps and fill left out), cell area
     - 106,577, 13,967.7 um2, 54.63% of the core with the macros
     - 107,284, 14,102.4 um2

Worst paths at SS and FF (sign-off, variant eco):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, SS
     - +14.0 ps
     - ``u_sequencer/write_joint[0]`` to ``u_fk/g_lane[1].u_mac/operand[14]``
   * - setup, FF
     - +180.4 ps
     - ``path_ready`` to ``u_path_out/head_data[0]``
   * - hold, SS
     - +6.3 ps
     - ``u_fk/u_cordic/g_stage[10].y_q[16]`` to the scan input of
       ``u_regfile/g_entry[10].value[11]``
   * - hold, FF
     - +5.1 ps
     - ``u_regs/g_joint[9].value[19]`` to the scan input of
       ``u_regs/g_joint[11].value[13]``

The shift mode has setup +247 ps at SS (``rst_core_n`` to a sphere
register's clock gate) and the functional mode's hold.

Clock tree on the routed block
------------------------------

``make clock-report`` on the eco database with its SPEF::

    CLOCK_REPORT corner=SS clock=clk_core registers=11502 insertion_min_ps=328.2 insertion_mean_ps=345.0 insertion_max_ps=379.7 skew_ps=51.5
    CLOCK_REPORT corner=SS clock=clk_core branch=gated registers=4056 insertion_min_ps=330.7 insertion_mean_ps=349.7 insertion_max_ps=379.7
    CLOCK_REPORT corner=SS clock=clk_core branch=free registers=7446 insertion_min_ps=328.2 insertion_mean_ps=342.5 insertion_max_ps=365.6
    CLOCK_REPORT corner=TT clock=clk_core registers=11502 insertion_min_ps=241.0 insertion_mean_ps=254.1 insertion_max_ps=276.5 skew_ps=35.5
    CLOCK_REPORT corner=FF clock=clk_core registers=11502 insertion_min_ps=191.5 insertion_mean_ps=203.2 insertion_max_ps=223.5 skew_ps=32.0
    CLOCK_REPORT corner=SS clock=clk_reg registers=93 insertion_min_ps=97.5 insertion_mean_ps=99.3 insertion_max_ps=101.1 skew_ps=3.5

Against the targets of the Cardinal-RRT specification (Clock tree) and
against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (this run)
     - release 1.0 (runs/010)
   * - ``clk_core`` skew, SS / TT / FF
     - at most 30 ps at each
     - 51.5 / 35.5 / 32.0 ps, missed
     - 85.5 / 75.1 / 70.0 ps
   * - mean insertion, SS / TT / FF
     - at most 360 / 270 / 220 ps
     - 345.0 / 254.1 / 203.2 ps, met
     - 369.5 / 276.8 / 225.1 ps
   * - SRAM clock lead over the register mean, SS
     - 50 to 80 ps
     - 28.0 to 99.2 ps, missed (obstacle 28.0, goal node 0 99.2, start
       node 1 96.9; the other four 63.5 to 73.5)
     - 44 to 63 ps
   * - SRAM clock lead, TT
     - 40 to 60 ps
     - 24.2 to 74.1 ps, missed
     -
   * - SRAM clock lead, FF
     - 30 to 50 ps
     - 21.8 to 60.4 ps, missed
     - 25 to 42 ps
   * - hold buffers (own check)
     - no more than release 1.0's 1,309 (the release's aim)
     - 1,317 (96.0 um2, 0.69% of cell area), 8 over
     - 1,309
   * - power at TT on the workload
     - no higher than 1.0's 69.42 mW
     - 65.44 mW
     - 69.42 mW
   * - setup at SS before the ECO
     - better than 1.0's -17.9 ps
     - +2.9 ps
     - -17.9 ps

The skew at SS grew from the tree stage's 42.6 ps (estimate) to 51.5 ps
with extracted wires. ``make clock-tree-report`` on the routed block names
where the latest registers are::

    TREE corner=SS registers=11502 mean_ps=345.0 min_ps=328.2 max_ps=379.7 skew_ps=51.5 pin_um=(113.0,0.1)
    TREE tile 2,4 registers=97 mean_ps=365.1 max_ps=379.7 late=43
    TREE leaf clkbuf_1_1__f_u_regfile\/g_entry\[45\].gclk BUFx12_ASAP7_75t_L sinks=9 length_um=11.1 input_ps=352.9 output_ps=378.5 sink_max_ps=379.7 at (68.6,104.6)
    TREE level 10 registers=3221 mean_ps=348.3 min_ps=334.2 max_ps=379.7

All 64 registers more than 25 ps after the mean are gated, behind the
register file's entries 42, 43, 45 and 46. Their four clock gates hang on
one net, ``clkbuf_leaf_6_clk_core``, and see the clock at 324.4 to
325.0 ps, where the other 103 gates see it at 190 to 310 ps (median
281 ps). Below each gate are two more buffer levels (a BUFx12 and two
BUFx12 leaves), so their registers arrive at 378 to 380 ps. They were late
at the tree stage too (about 25 ps after the mean), behind goal node 0's
free leaves, which routing brought closer to the mean. Both balance steps of
the tree (gates, then leaves) only add delay to early branches, so a late
gate stays late. A fourth attempt would drive these four gates from a net
one level nearer the root. It was not made: it needs a new layout.

.. image:: images/013_tree_release_1_1_routed.png

Colours as in runs/012: blue more than 15 ps early, light blue 5 to 15
early, green within 5 ps, orange 5 to 15 late, red more than 15 ps late;
white squares are tree buffers, magenta clock gates, yellow the SRAM clock
pins.

Own checks
----------

From the ``make signoff`` run, on the eco database: 5 passed, 0 failed.

* vt: SLVT 259 of 106,577 cells (0.24%, 0.23% of area); hold buffers 1,317,
  96.01 um2, 0.69% of cell area.
* regfile ports: all six read ports met, worst +14.6 ps on port 3.
* xprop: 0 unknown control outputs after minimum resets; xprop-short fails
  as it must on resets that no synchronizer sees (5,079 unknown outputs).
* scan shift: 11,585 of 11,585 scan flops on complete chains, 1,943 shift
  cycles.
* check-scan: 8 chains (1,642 or 1,643 flops on ``clk_core``, 87 on
  ``clk_reg``), walked in the database.

Views
-----

``make views``, ``make views-check`` and ``make views-check-spoiled`` with
``SIGNOFF_VARIANT=eco``, on the same clone after the sign-off:

* the abstract passes against the GDS: outline 226.044 x 181.710 um, 428 of
  428 signal pins on the layer and shape of their GDS pin and label, 21 M7
  shapes for each supply, nothing drawn or abstracted over the keep-out on
  M1 to M5, and no drawn shape outside the abstract on any layer;
* each of the four timing models holds every arc to the pessimistic side of
  the derated block within 1 ps. Setup (470 arcs) and hold (464 arcs) are
  within 0.001 ps; the most optimistic latest clock-to-output is 0.234 ps at
  SS (``obs_ready``) and 0.181 ps at FF (``task_ready``), the most optimistic
  earliest clock-to-output 0.013 and 0.030 ps. The functional and shift
  models give the same figures;
* both checks fail on their spoiled copies: the abstract with a pin moved and
  with the keep-out covered (each printing its FAIL line), the slow
  functional model with a setup, a hold, a latest and an earliest
  clock-to-output arc each moved 50 ps to the optimistic side, each caught on
  its own arc.

Release run
-----------

``signoff run signoff/cardinal_rrt.toml -D variant=eco --release`` on the
same layout, with the locked limits beside the clone (five threads, about
55 minutes beside other runs)::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail bench_validate_cycles: 552 (at most 544) [open: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL cardinal_rrt (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows no open item, so the open throughput goal fails it; every
other check, the lock and the comparison with the record pass.

Clean checkout of the release commit
------------------------------------

A clean clone of commit ``093bd39`` (the flow inputs above, with the pending
row's text updated), with the locked limits beside it, built with
``make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco``, 231 minutes, its sign-off
comparing with the committed record::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN cardinal_rrt (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

and the project's own checks: 5 passed, 0 failed. This is the verdict that
the README gives, so release 1.1 is named on ``093bd39``.

Every stage through global route repeated the recording run exactly (the
same clock report at the tree stage, 903,031 um of guides, 78 hold buffers at
global route). Detailed routing at eight threads did not: its violations
ran 32,284, 4,115, 2,666, 88, 7, 6, 6 and 0 (against 31,807, 3,977, 2,646,
113 and 0) and it laid 719,427 um of wire (against 719,385). The ECO and
sign-off figures therefore differ a little, all within the record's
tolerances:

.. list-table::
   :header-rows: 1

   * - figure
     - recording run (above)
     - clean checkout of ``093bd39``
   * - setup at SS before the ECO
     - +2.945 ps
     - -5.724 ps
   * - hold at FF before the ECO
     - -2.054 ps
     - +1.163 ps
   * - ECO swaps (setup / hold)
     - 1 / 20
     - 1 / 13
   * - setup at SS, TT, FF
     - +14.0, +122.6, +180.4 ps
     - +14.7, +126.9, +183.4 ps
   * - hold at SS, TT, FF
     - +6.3, +7.4, +5.1 ps
     - +9.2, +8.8, +5.1 ps
   * - worst hold at FF
     - ``u_regs/g_joint[9].value[19]`` to ``g_joint[11].value[13]`` SI
     - ``u_regs/g_joint[9].value[10]`` to ``g_joint[11].value[12]`` SI
   * - ``clk_core`` port skew at SS
     - 13.0 ps
     - 13.5 ps
   * - power at TT on the workload
     - 65.44 mW
     - 65.44 mW
   * - regfile ports (own check)
     - +14.6 ps
     - +16.3 ps

The views, the release run and the routed clock report above were made on
the recording run's layout, not on this one.

CI
--

``bash .ci/run`` with an empty home on a clean clone of ``54f8c30`` (the
records and the clock tree options of runs/014, off by default): 8 passed,
0 failed, 28 minutes beside this build's sign-off.
