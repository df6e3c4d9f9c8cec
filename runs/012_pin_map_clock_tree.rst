012 Pin map and clock tree trials
=================================

Release 1.0's clock tree spread the clk_core registers over 85.5 ps at SS on
the routed block. Before changing it we measured where the late registers
are and why, on a layout that repeats 1.0 exactly, then tried the new pin
map and three ways of balancing the tree. Every trial starts from the same
synthesis and runs at the placement estimate (SS, 5% OCV not applied to the
arrival figures), so the numbers compare with each other and with the
estimate lines of runs/010, not with extracted figures.

Release 1.0's tree
------------------

A clean clone of ``110a055`` taken to the clock tree stage (four threads)
gave runs/010's figures again: 76.7 ps of skew at SS, mean insertion 394.3 ps,
1,191 hold buffers. ``make clock-tree-report`` (scripts/clock_tree_report.tcl
and scripts/clock_tree_picture.py) on that database::

    TREE corner=SS registers=11502 mean_ps=394.3 min_ps=366.6 max_ps=443.3 skew_ps=76.7 pin_um=(2.3,0.0)
    TREE trunk 1 wire12643 BUFx12f_ASAP7_75t_SL at (60.6,32.8) distance_from_pin_um=91.1 arrival_ps=68.9
    TREE tile 4,6 registers=249 mean_ps=413.3 max_ps=443.0 late=169
    TREE tile 4,7 registers=256 mean_ps=420.2 max_ps=443.3 late=206
    TREE leaf clkbuf_leaf_422_clk_core_regs BUFx8_ASAP7_75t_L sinks=8 length_um=8.7 input_ps=398.4 output_ps=443.0 at (125.3,161.6)

* The pin at 2.3 um from the south-west corner costs a 91 um trunk and
  69 ps before the first branch.
* The latest registers fill the north end of the middle channel (tiles 4,6
  and 4,7, x = 111 to 139 um, y = 133 to 177 um), beside goal node 0. Their
  leaf buffers see the clock at 392 to 399 ps, as late as the registers'
  mean, and add 44 ps because their input net is slow.
* That net is 106 um long and is driven from (179.7, 115.7), the channel
  between goal node 1 and the goal hash. The tree builder put the branch
  point for that region on the goal node macros and moved it east into the
  channel, so the leaves west of the macros hang on a net that crosses both.
  The picture shows the grey fan of tree wires crossing the goal macros from
  the east channel to the red strip.
* Gated groups one level below their gate come early (blue, south-east).

.. image:: images/012_tree_release_1_0.png

Registers are coloured by arrival against the mean: blue more than 15 ps
early, light blue 5 to 15 early, green within 5 ps, orange 5 to 15 late, red
more than 15 ps late. White squares are tree buffers, magenta clock gates,
yellow the SRAM clock pins, grey lines the tree's nets drawn from driver to
load.

Pin map
-------

Every signal pin now has a fixed place from ``flow/pin_map.tcl``, placed by
query at the floorplan: the obstacle port on the west edge just below the
obstacle macro, the task port between that macro and the start hash, the
path port in the upper 50 um of the east edge below the keep-out, and on the
south edge the register port with its clock and reset at x = 28 to 62 um,
``clk_core`` at x = 113.0 um with its reset 3 um east, the interrupt, and the
scan ports. Bus bits lie eight tracks apart in bit order. The registers'
centre of mass after placement lies at x = 113.6 um, so the middle of the
south edge is also the point nearest the register mass. The map is written
to ``flow/pin_map.csv`` (``make pin-map``), and the floorplan check compares
every layout with it: it passes on this layout (428 pins) and fails on a
copy with ``task_data[0]`` one track off (``make check-floorplan-spoiled``,
also in CI). Placement with the map gave setup +13.3 ps and hold -9.5 ps
before the tree, against +12.5 and -7.5 ps for 1.0's pins.

Trials
------

All trials start from the same placement with the new pin map. Two
measurements appear: the clock report (``make clock-report``, one SS session
with the functional constraints, as in runs/010), and the balance step's own
figure inside the flow session, which differs from it by up to 12 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - skew at SS
     - mean insertion at SS
     - result
   * - 1.0's tree repeated on a clean clone of ``110a055``
     - 76.7 ps (report)
     - 394.3 ps
     - same as runs/010, 1,191 hold buffers
   * - pin at the middle, 1.0's tree method
     - 98.3 ps (report)
     - 346.0 ps
     - 48 ps less insertion, but the gated groups one level below their
       gate arrive 30 ps early and the detour leaves 57 ps late
   * - tree builder alone, 1.0's arguments
     - 73.2 ps (session)
     - 349.5 ps
     - the gate balance and later steps added 25 ps in the trial above;
       ``-obstruction_aware`` gives the same tree (it is the default)
   * - leaves of 12 registers within 20 um
     - 66.5 ps (session)
     - 349.9 ps
     - 1,371 tree cells against 1,792
   * - moving late leaves to earlier nets (four greedy passes)
     - 98.4 to 55 ps (session)
     - drifts 358 to 368 ps
     - each move loads a net with many registers below it, so the mean
       drifts and new late leaves appear; dropped
   * - gate balance, then a delay buffer before every early leaf
     - 29.6 ps (session), 53.7 ps (report)
     - 359.8 ps
     - the SRAM branches added after the balance load upper nets by up to
       147 um of wire each
   * - gate balance, SRAM branches, then the leaf delays (chosen)
     - 42.6 ps (report)
     - 361.2 ps
     - 432 delay buffers, 1,239 hold buffers at the tree stage

The chosen tree at global route: no overflow, setup -44.8 ps before repair
(``u_tree_start_hash/u_macro/ce_in``) and -0.010 ps after it on one endpoint
(the same macro's ``addr_in[1]``), 78 hold buffers.

.. image:: images/012_tree_release_1_1_cts.png

The latest registers of the chosen tree are the same group as in 1.0, at
the north end of the middle channel beside goal node 0 (x = 131 to 140 um,
y = 138 to 178 um)::

    TREE corner=SS registers=11502 mean_ps=361.2 min_ps=348.1 max_ps=390.7 skew_ps=42.6 pin_um=(113.0,0.1)
    TREE leaf clkbuf_leaf_288_clk_core_regs BUFx8_ASAP7_75t_L sinks=12 length_um=12.3 input_ps=347.8 output_ps=390.2 at (140.1,161.3)

Its input net is 88.8 um long and driven from (179.7, 130.3), east of the
goal node macros, as before. The balance only delays early leaves, so these
set the skew. Moving them to earlier nets was the trial that drifted. A fix
must keep the tree builder's branch points for that region off the goal
macros, which these trials did not do.

Not done: the SRAM clock leads of the chosen tree are 39 to 101 ps at SS
against the specification's 50 to 80 ps; the branches of goal node 0 and
start node 1 hang on nets 94 and 105 um away whose arrival the pick
misjudges, which is also why the start hash's inputs lead the global-route
setup misses.
