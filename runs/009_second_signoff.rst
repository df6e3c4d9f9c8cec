Second full run and sign-off
============================

The frozen RTL (``a703db8``) was laid out again with the flow of commit
``d1dd318``: the fixed outline, the spread placement, the slew and
capacitance margins, the scan order by clock leaf, the balanced clock gates,
the port reference picked after the wires and the 10 ps hold margin. The
synthesis and placement databases are those of runs/008, trial A, built with
the same inputs except the hold margin of the placement's setup repair
(20 ps there, 10 ps in the commit); the tree, global route, detailed route
and final stage ran from the commit at eight threads. The ECO then ran in its
threshold-swap mode (flow/eco.tcl as of ``fcede20``, whose message names
only its Makefile change), and sign-off ran on both variants. Nothing was run from a clean checkout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - elapsed
   * - clock tree
     - 1,148 hold buffers (9,269 in runs/008 trial A), setup repaired from
       -121 ps on clock-gate enables to +1.2 ps
     - 11:48
   * - global route
     - 0 overflow, 551 hold and 37 repair buffers
     - 13:12
   * - detailed route
     - 29,936, 3,929, 2,422, 72, 8, 3, 3 and 0 violations; 685,346 um of
       wire; peak 35.0 GB
     - 1:43:34
   * - fill, final report and GDS
     -
     - 7:00
   * - ECO, threshold swaps only
     - 48 cells to a faster flavour, one footprint sizing left out, no wire
       touched (second ECO, after the split described below)
     - 7:55

The first routing pass left about the same count as runs/005 (30,710), so
spreading the cells did not cut M2 pin access much. The route took 16 minutes
less than before.

ECO
---

The ECO's first timing line now equals sign-off's on the same layout, to the
tenth of a picosecond, since the port budgets' reference register is picked
after the SPEF is read::

    ECO_TIMING stage=before setup_wns_ps=-19.0 setup_tns_ps=-54.9 hold_wns_ps=0.2 hold_tns_ps=0.0
    [INFO RSZ-0051] Resized 49 instances: 1 up, 0 up match, 0 down, 48 VT
    ECO_SWAP cells=48
    ECO_TIMING stage=after setup_wns_ps=5.5 setup_tns_ps=0.0 hold_wns_ps=0.2 hold_tns_ps=0.0

Three faults of the tool were met on the way:

* The resizer's swap reports each change to the global router, which
  crashed with signal 11 in addDirtyNet until an incremental global route
  was opened around the repair.
* The swap sequence still sized one buffer up within its footprint (BUFx10
  to BUFx12f), whose pins need not match the routed ones. That change is
  left out.
* Closing the incremental global route (``global_route -end_incremental``)
  deleted the wires of every net that the repair had touched. The first
  swap ECO's database therefore had 119 open nets, and its SPEF only partial
  parasitics; its sign-off was stopped. The stage was split (commit
  ``0a4e662``): the repair session only picks the swaps and writes them to
  ``swaps.txt``, and flow/eco_swap.tcl applies them to the routed database
  in a plain session with no global router, checking for each cell that
  size and pin shapes are the same and that every net keeps its wire. The
  second ECO took 7:55 and applied 48 swaps with the timing lines above.

Sign-off of the variant base
----------------------------

30 minutes at eight threads, with ``--record``::

    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.061536 ns (at most 0.0469), u_regs/g_sphere[28].value[13]$_DFF_P_/CLK at 0.4299, mean 0.3684; 2 of 568 port registers over
            fail port_skew/func/TT/clk_core: 0.051368 ns (at most 0.0469), ...; 1 of 568 port registers over
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row cardinal_rrt:electrical: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.019048 ns (at least 0), u_sequencer/nn_tree$_SDFFE_PP0P_/QN to u_tree_goal_hash/u_macro/ce_in; 6 of 22786 endpoints miss
    FAIL  record       0 of 1 items passed
            note: 14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=67.068 setup_slack_ns=-0.019048 hold_slack_ns=0.000161 ...

Every other check passed: bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, size, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, sdc, constrained, exceptions. Hold passes at every
corner (+0.16 ps worst), and so does slew: the margins removed the 51 pins of
runs/005.

The port-skew miss is new. The port registers at the ends of scan chains 4 to
6 lie behind clock gates, and after the gate balance one gated branch arrives
61 ps after the mean at SS. The stitch now puts every chain's first and last
flop on the free tree (commit ``41f0726``); a dry run on the tree of
runs/008 put all 16 ends there.

Clock tree on the routed block
------------------------------

``make clock-report`` with the final SPEF (extracted wires, one corner a
session)::

    corner=SS clock=clk_core registers=10903 insertion_min_ps=348.3 insertion_mean_ps=368.4 insertion_max_ps=433.4 skew_ps=85.2
    corner=SS clock=clk_core branch=gated registers=4056 ... insertion_mean_ps=373.6 insertion_max_ps=433.4
    corner=SS clock=clk_core branch=free registers=6847 ... insertion_mean_ps=365.3 insertion_max_ps=411.2
    corner=TT clock=clk_core ... insertion_mean_ps=273.8 ... skew_ps=70.7
    corner=FF clock=clk_core ... insertion_mean_ps=221.0 ... skew_ps=63.2
    corner=SS clock=clk_reg registers=93 insertion_mean_ps=100.3 skew_ps=6.0

The gated and free means now lie 8 ps apart (25 ps in runs/008 trial A), but
the extracted skew is 85 ps, against 68 ps in the placement estimate, from the
late gated branches and the free tree's own spread.

Cells by kind
-------------

From scripts/count_cells.tcl on the routed database of the variant base
(taps and fill left out)::

    CELLS scan flops                                     10986    4011.0 um2
    CELLS hold buffers                                    1569     114.4 um2
    CELLS clock tree                                      2798     453.6 um2
    CELLS u_fk operand multiplexers and control          12507    1191.2 um2
    CELLS u_regfile                                      11229    1078.2 um2
    CELLS u_nn                                           16620    1887.4 um2
    CELLS total                                         101903   13406.0 um2

Hold buffers are 0.85% of the cell area, against 5.02% in runs/005.

Sign-off of the variant eco
---------------------------

The sign-off of the second ECO's layout (``--record``, eight threads) had
reported these groups when the machine that ran it was replaced and every
build result was lost::

    PASS  slack        (setup at SS +5.5 ps; only a stale pending row failed)
    PASS  parasitics
    FAIL  clocks       port skew 61.5 ps at SS, as in the variant base

Its other checks, its record file and its own checks were not seen, so no
sign-off figure of the variant eco stands. The project's own checks, run on
the eco database before the loss, passed: eight chains of 10,986 flops
walked in the database, SLVT 0.34% of cells, hold buffers 0.92% of cell
area, register-file read ports +12.2 ps at worst (port 3), the four-state
runs and the scan shift simulation.

Flow report against sign-off on IR drop
---------------------------------------

The flow's final report reads 7.73% on VDD and 4.48% on VSS; sign-off read
1.20% and 1.03% on the layout of runs/005. The flow analyses the slow corner
at 0.63 V with 221 mW, from the tool's default switching activity, and feeds
the grid at its own default points on the top straps. Sign-off analyses the
workload's power at TT (67.07 mW here) fed where the top's M8 straps, 20 um
apart for each net, cross the block's M7 straps, as the integration notes
state. Only the second is the hand-off figure.

Not done in this run: a clean-checkout build, and the layout of the RTL of
``bf4b654`` (552 cycles), which was placed only. Both are in runs/010.
