016 Release 1.2: one collision lane, from a clean checkout of the release commit
=================================================================================

The layout of release 1.2 was built from a clean clone of commit ``2545bde``,
with the locked limits beside it, by ``make signoff NUM_CORES=8
SIGNOFF_VARIANT=eco SIGNOFF_ARGS=--record``. No commit entered the clone
during the run, which took 4 hours 2 minutes to the end of the own checks.
The sign-off verdict is SIGNOFF PASS. The clock reports, the views and their
checks, and the release run below were made afterwards in the same clone, on
the same layout, so every figure of this record comes from one build.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - elapsed
   * - synthesis
     - 101,304 cells, 12,176.9 um2
     - 3:58
   * - floorplan
     - 51.75% utilization; every pin where ``flow/pin_map.csv`` puts it
     - 1:33
   * - placement
     - setup +11.8 ps, hold -9.8 ps (before the tree)
     - 15:28
   * - clock tree (both clock options)
     - ``clk_core`` skew 54.6 / 49.8 / 47.4 ps at SS / TT / FF (estimate);
       535 leaf delay buffers; 1,307 hold buffers
     - 14:41
   * - global route
     - overflow 0, 878,969 um of guides; setup -65.3 ps before repair
       (``u_tree_start_node0/u_macro/addr_in[7]``, 107 endpoints), +0.087 ps
       after it; 68 hold buffers
     - 8:28
   * - detailed route
     - 30,542, 4,374, 2,992, 147, 14, then 8, 8 and 8 violations at the ends
       of its iterations, then 0; 702,998 um of wire, 695 um on M7; peak
       35.9 GB
     - 2:26:15
   * - fill, extraction, final report, GDS, ECO
     - 6 setup and 6 hold swaps, no sizing, no wire touched
     - about 15 minutes

The detailed router held eight violations for three iterations, shorts and
spacing on M3 and M4 against supply vias at x = 159.2 um, y = 16 to 20 um
(clock-gate nets of the register bank's sphere registers and kinematics
nets), and one at (72.8, 79.1) um. Its next iteration cleared them. That cost
about 30 minutes against release 1.1's 1:55:48.

The ECO log::

    ECO_TIMING stage=before setup_wns_ps=-8.911 setup_tns_ps=-17.753 hold_wns_ps=-0.900 hold_tns_ps=-0.900
    ECO_TIMING stage=setup_swapped setup_wns_ps=5.156 setup_tns_ps=0.000 hold_wns_ps=-0.900 hold_tns_ps=-0.900
    ECO_HOLD round=1 endpoints=7 swaps=6
    ECO_HOLD round=2 endpoints=1 swaps=0
    ECO_TIMING stage=swapped setup_wns_ps=5.156 setup_tns_ps=0.000 hold_wns_ps=2.954 hold_tns_ps=0.000
    ECO_ENDPOINT check=hold scene=fast slack_ps=2.954 state=short pin=u_regs/g_sphere[22].value[8]$_DFF_P_/SE
    ECO_ENDPOINTS failing=0 short=1

The ECO names one endpoint under its 5 ps hold margin, the scan-enable pin of
a sphere register at +2.954 ps. The ECO times with ``scan_enable`` free, as
the flow does. Sign-off holds it by case analysis in each mode, so the pin is
not a sign-off endpoint, and sign-off's worst hold at FF is +5.246 ps. The
hold swaps moved launch flops of scan hops into the register bank and the
kinematics from the LVT to the RVT flavour of the same cell.

Layout
------

.. image:: ../doc/images/routed.png

The routed block, variant eco: the flow's final report image
``final_routing`` (OpenROAD) scaled to 700 pixels.

Recording sign-off
------------------

From the same ``make signoff``::

    PASS  slack        36 of 36 items passed, 315 s
    PASS  clocks       16 of 16 items passed, 765 s
    PASS  power        4 of 4 items passed, 785 s
    PASS  routing      6 of 6 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  gatesim      24 of 24 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 1709 s
    PASS  mutants      2 of 2 items passed, 1809 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cardinal_rrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(28 checks passed in all, the lock among them; the lines above are an
excerpt.) The goals read ``bench_validate_cycles`` 1,061 and
``bench_collision_lanes`` 1, so ``validate_lane_cycles`` is 1,061 against
1,088.

Worst paths (sign-off, variant eco):

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, SS
     - +5.2 ps
     - ``u_sequencer/access_tree`` to ``u_tree_start_hash/u_macro/we_in``
   * - setup, FF
     - +198.0 ps
     - ``path_ready`` to ``u_path_out/head_data[0]``
   * - hold, SS
     - +8.8 ps
     - ``u_fk/g_lane[3].fixed_q[11]`` to the scan input of
       ``u_regs/g_joint[0].value[28]``
   * - hold, FF
     - +5.2 ps
     - ``u_check/pairs[10]`` to the scan input of ``u_regs/iter_limit_q[6]``

The shift mode has setup +177 ps at SS (``rst_core_n`` to
``u_sequencer/beat_stage[4]``) and the functional mode's hold. Other
figures: ``clk_core`` port skew 19.0 / 10.5 / 9.3 ps at SS / TT / FF (at
most 46.9), clock-pin slew 34.3 ps at TT (at most 60), worst data slew
277 ps at SS (at most 320), IR drop 1.20% on VDD and 1.03% on VSS, both at
the obstacle macro, 0 judged DRC markers of 258 rules (28,347 in 16 rules
that stock blocks break too, on 88 of 437 windows), 0 router violations,
opens or shorts.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, one lane (this run)
     - release 1.1, two lanes (runs/013)
   * - cells after synthesis
     - 101,304
     - 106,688
   * - cells placed (taps and fill left out), cell area
     - 101,318, 13,211.3 um2
     - 106,577, 13,967.7 um2
   * - utilization of the core, macros included
     - 52.71%
     - 54.63%
   * - power at TT on the workload
     - 61.28 mW (clock 9.00, SRAMs 38.49)
     - 65.44 mW (clock 9.65, SRAMs 38.52)
   * - ``clk_core`` skew, SS / TT / FF, routed and extracted
     - 47.2 / 40.3 / 36.4 ps
     - 51.5 / 35.5 / 32.0 ps
   * - mean insertion, SS / TT / FF
     - 342.9 / 252.7 / 202.2 ps
     - 345.0 / 254.1 / 203.2 ps
   * - SRAM clock lead at SS (50 to 80 ps)
     - 60.4 to 94.9 ps, five of seven in range
     - 28.0 to 99.2 ps, four in range
   * - hold buffers (own check)
     - 1,375, 100.2 um2, 0.76% of cell area
     - 1,317, 96.0 um2, 0.69%
   * - setup at SS before the ECO
     - -8.9 ps
     - +2.9 ps
   * - setup at SS after the ECO
     - +5.2 ps
     - +14.0 ps
   * - hold at FF after the ECO
     - +5.2 ps
     - +5.1 ps
   * - wire
     - 702,998 um
     - 719,385 um
   * - ``validate_cycles`` x lanes
     - 1,061
     - 1,104 (552 at two lanes)

Clock tree on the routed block
------------------------------

``make clock-report`` on the eco database with its SPEF::

    CLOCK_REPORT corner=SS clock=clk_core registers=10800 insertion_min_ps=322.2 insertion_mean_ps=342.9 insertion_max_ps=369.5 skew_ps=47.2
    CLOCK_REPORT corner=TT clock=clk_core registers=10800 insertion_min_ps=235.2 insertion_mean_ps=252.7 insertion_max_ps=275.4 skew_ps=40.3
    CLOCK_REPORT corner=FF clock=clk_core registers=10800 insertion_min_ps=186.7 insertion_mean_ps=202.2 insertion_max_ps=223.1 skew_ps=36.4
    CLOCK_REPORT corner=SS clock=clk_reg registers=93 insertion_min_ps=95.3 insertion_mean_ps=96.6 insertion_max_ps=98.2 skew_ps=2.9

SRAM clock leads over the register mean:

.. list-table::
   :header-rows: 1

   * - macro
     - SS (50 to 80)
     - TT (40 to 60)
     - FF (30 to 50)
   * - obstacles
     - 60.4
     - 47.6
     - 40.7
   * - goal hash
     - 94.9
     - 69.9
     - 56.3
   * - goal node 0
     - 67.1
     - 52.5
     - 44.1
   * - goal node 1
     - 94.6
     - 69.6
     - 56.1
   * - start hash
     - 70.9
     - 48.4
     - 36.6
   * - start node 0
     - 70.9
     - 48.3
     - 36.6
   * - start node 1
     - 74.3
     - 55.2
     - 45.0

The goal hash and goal node 1 lead too much at every corner; the other five
are in range at every corner.

``make clock-tree-report`` names where the latest registers are::

    TREE corner=SS registers=10800 mean_ps=342.9 min_ps=322.2 max_ps=369.5 skew_ps=47.2 pin_um=(113.0,0.1)
    TREE leaf clkbuf_leaf_498_clk_core_regs BUFx8_ASAP7_75t_L sinks= 12 length_um= 22.4 input_ps= 331.3 output_ps= 366.6 sink_max_ps= 369.5 at (161.6,35.5)
    TREE leaf clkbuf_leaf_388_clk_core_regs BUFx8_ASAP7_75t_L sinks= 12 length_um= 14.4 input_ps= 331.8 output_ps= 365.3 sink_max_ps= 366.6 at (186.1,109.8)

Of the 240 registers more than 20 ps after the mean, 120 are the distance
unit's and 64 the kinematics', on free leaves in the east half whose
drivers see the clock at 331 to 333 ps. The tree stage had the same leaves
latest (a buffer ``clkbuf_6_44__f`` driving eleven leaves, 38 ps from its
input to theirs), and the late-leaf re-drive did not take them: of its 25
re-drives, 7 were undone and the latest arrival rose from 404 to 413 ps at
the tree stage. The early end (281 registers more than 15 ps before the mean)
is also mostly the distance unit's. The skew misses the specification's
30 ps at every corner, so the ``clock_tree`` row stays in
``signoff/pending``.

.. image:: images/016_tree_release_1_2_routed.png

Colours as in runs/012.

Own checks
----------

From the ``make signoff`` run, on the eco database: 5 passed, 0 failed.

* vt: SLVT 159 of 101,318 cells (0.16%, 0.13% of area); hold buffers 1,375,
  100.24 um2, 0.76% of cell area.
* regfile ports: all six read ports met, worst +15.0 ps on port 3.
* xprop: 0 unknown control outputs after minimum resets; xprop-short fails
  as it must (5,079 unknown outputs).
* scan shift: 10,883 of 10,883 scan flops on complete chains, 1,843 shift
  cycles.
* check-scan: 8 chains (1,542 or 1,543 flops on ``clk_core``, 87 on
  ``clk_reg``), walked in the database.

Missed aims
-----------

* ``clk_core`` skew 47.2 / 40.3 / 36.4 ps against 30 ps.
* SRAM leads of the goal hash and goal node 1 over the range at every
  corner.
* Hold buffers 1,375 against release 1.1's 1,317 (58 more).
* Setup at SS before the ECO -8.9 ps against release 1.1's +2.9 ps. The
  ECO's six setup swaps brought it to +5.2 ps.
* One ECO endpoint under the 5 ps hold margin in the ECO's own view (a
  scan-enable pin at +2.954 ps, not a sign-off endpoint).

Views
-----

``make views``, ``make views-check`` and ``make views-check-spoiled`` with
``SIGNOFF_VARIANT=eco``, in the same clone after the sign-off:

* the abstract passes against the GDS (``check_lef: PASS, 0 failed
  item(s)``);
* each of the four timing models holds every arc to the pessimistic side of
  the derated block within 1 ps. Setup (470 arcs) and hold (464 arcs) are
  within 0.001 ps; the most optimistic latest clock-to-output is 0.217 ps at
  SS (``path_valid``) and 0.136 ps at FF (``reg_rdata[25]``), the most
  optimistic earliest clock-to-output 0.006 and 0.041 ps. The functional and
  shift models give the same figures;
* both checks fail on their spoiled copies: the abstract with a pin moved
  and with the keep-out covered (``check_lef: FAIL`` with 2 and 3 failed
  items), and the slow functional model with a setup, a hold, a latest and
  an earliest clock-to-output arc each moved 50 ps to the optimistic side,
  each caught on its own arc.

Release run
-----------

``signoff run signoff/cardinal_rrt.toml -D variant=eco --release --out
build/signoff/release -j 6`` on the same layout, with the locked limits
beside the clone and the record that the recording run had just written,
beside the views and their checks (about 40 minutes)::

    PASS  gatesim      24 of 24 items passed, 2112 s
    PASS  drc          3 of 3 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2396 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cardinal_rrt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows nothing open. Every check passed, the lock and the
comparison with the record among them, so release 1.2 is named on commit
``2545bde``.

Not checked
-----------

* Detailed routing did not repeat exactly at eight threads between runs/013
  and its confirmation build. No second build of ``2545bde`` was made, so
  whether this layout repeats is not known; every figure here is this
  build's.
* The CI run (``bash .ci/run`` with an empty HOME on a clean clone of
  ``2545bde``) gave 8 passed, 0 failed, in 22 minutes, beside this build's
  first stages.
