017 Release 1.3, first build: spare cells, not signed off
=========================================================

The base of release 1.3 was built from a clean clone of commit ``6718361``
(the RTL of release 1.2 with 78 spare groups), with the locked limits beside
it, by ``make signoff NUM_CORES=8 SIGNOFF_VARIANT=eco SIGNOFF_ARGS=--record``.
No commit entered the clone. The build reached the end of the ECO stage in
3 hours; its sign-off then stopped on the written netlist, and the run was
ended there. The layout is sound, but release 1.3 is not named on this commit.

Two earlier starts of the same build were stopped within the first hour and
are not records: one held every SRAM clock branch within 60 um of its pin,
which put the branches on leaf nets 40 to 50 ps late at FF on the trial
placement below, and one failed in global placement because the spare script,
which the flow sources inside a procedure, declared a global ``core`` where
the scan script had a local one.

Cause of the stop
-----------------

The tie net of each group was named like its tie cell (``spare_g000_tie_lo``
for both). The database keeps nets and instances apart, but the netlist that
sign-off writes declares the name twice, and its readers stopped::

    ERROR rtl          0 of 1 items passed, 20 s
    ERROR structure    0 of 1 items passed, 20 s
    ERROR crossings    0 of 1 items passed, 20 s
    ERROR equiv        0 of 1 items passed, 42 s
    error run: yosys exited with 1: .../layout/final.v:116330: ERROR: Cannot add cell `\spare_g000_ti...

Fix: the tie nets are named ``spare_gNNN_low`` from commit ``33592cb``.

To see what else the build holds, a copy of its final database with the 78
tie nets renamed (names only, no cell, place or wire changed; variant
``eco_names`` in the same clone) was run through the whole sign-off, without
``--record``. Its result::

    PASS  structure    7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  crossings    6 of 6 items passed, 277 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  clocks       16 of 16 items passed, 774 s
    PASS  gatesim      24 of 24 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 1283 s
    PASS  rtl          7 of 7 items passed, 1388 s
    FAIL  routing      5 of 6 items passed, 1521 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net11068 at 158.967 28.143 um
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL cardinal_rrt (not signed off): 28 passed; failed: routing

The spare cells needed no entry: structure, equivalence, crossings and the
constraint checks take them as they are. The one routing marker is a corner
spacing on M2 that the detailed router did not report (it ended at 0
violations), next to x = 159.2 um, where release 1.2's router held eight
violations against supply vias for three iterations. The next build routes
anew, and a marker that stays needs a scripted repair of that net after
detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - elapsed
   * - synthesis
     - 101,304 cells, as release 1.2 (same RTL)
     - 2:46
   * - global placement, spare groups
     - 78 groups, 1,248 cells, 141.0 um2 (1.05% of cell area at the end),
       farthest cell 38.0 um from a group at this stage
     - 10:36
   * - resize, detailed placement
     - spares fixed, placement legal
     - 2:06
   * - clock tree
     - setup +10.2 ps after repair to the new 10 ps margin; 1,443 hold
       buffers at the 11 ps margin
     - 11:13
   * - global route
     - overflow 0, 878,796 um of guides; setup +10.25 ps after repair;
       87 hold buffers
     - 7:12
   * - detailed route
     - 30,766, 4,358, 2,817, 57, 12, then 9 violations for two iterations,
       then 0; 702,289 um of wire; peak 36.6 GB
     - 2:05:01
   * - fill, final report, ECO
     - 203 threshold swaps (33 setup, 170 hold), no sizing, no wire touched
     - about 20 minutes

The ECO log::

    ECO_TIMING stage=before setup_wns_ps=-16.787 setup_tns_ps=-28.567 hold_wns_ps=1.308 hold_tns_ps=0.000
    ECO_TIMING stage=setup_swapped setup_wns_ps=14.267 setup_tns_ps=0.000 hold_wns_ps=1.308 hold_tns_ps=0.000
    ECO_HOLD round=1 endpoints=169 swaps=165
    ECO_HOLD round=2 endpoints=9 swaps=5
    ECO_HOLD round=3 endpoints=4 swaps=0
    ECO_TIMING stage=swapped setup_wns_ps=14.267 setup_tns_ps=0.000 hold_wns_ps=10.237 hold_tns_ps=0.000

Setup before the ECO
--------------------

In release 1.2 the worst path before the ECO ran from the sequencer into the
goal hash (-8.9 ps), because the flow's repair stopped at +0.1 ps at global
route with no setup margin, and routing took about 9 ps from it. The flow now
repairs setup to a 10 ps margin at the tree and at global route. That path
family improved: ``u_tree_goal_hash/u_macro/ce_in`` read -1.8 ps before the
ECO. The worst path before the ECO was now a kinematics result register,
``u_fk/g_lane[2].fixed_q[2]`` at -16.8 ps, with two more of the same unit at
-7.0 and -2.9 ps; these were at or above +10 ps at global route, so routing
took about 27 ps from them. The target (setup before the ECO not negative) is
missed on this first attempt, and its cause is the routed wire of those
paths, not yet read.

Figures
-------

From the sign-off of the renamed copy (slacks, skew, power) and the project's
own checks on it:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs/016)
     - this build
   * - setup SS / TT / FF
     - +5.2 / +139.3 / +198.0 ps
     - +14.3 / +149.7 / +201.7 ps
   * - hold SS / TT / FF
     - +8.8 / +8.0 / +5.2 ps
     - +21.0 / +16.6 / +10.2 ps
   * - setup at SS before the ECO
     - -8.9 ps
     - -16.8 ps
   * - threshold swaps in the ECO
     - 12
     - 203
   * - hold buffers
     - 1,375
     - 1,530
   * - routed clk_core skew SS / TT / FF
     - 47.2 / 40.3 / 36.4 ps
     - 52.3 / 33.5 / 29.5 ps
   * - SRAM leads over their ranges
     - goal hash, goal node 1
     - goal hash and goal node 1 (96.1 and 95.8 ps at SS)
   * - clock port skew SS / TT / FF
     - 19.0 / 10.5 / 9.3 ps
     - 19.5 / 14.4 / 14.0 ps
   * - worst slew
     - 277 ps SS
     - 302 ps SS (limit 320)
   * - power at TT on the workload
     - 61.28 mW
     - 61.58 mW
   * - IR drop VDD / VSS
     - 1.20 / 1.03%
     - 1.20 / 1.03%
   * - cell area
     - 13,211 um2
     - 13,376 um2
   * - wire
     - 702,998 um
     - 702,289 um
   * - routing markers (sign-off)
     - 0
     - 1 (Corner_Spacing, M2)

Every slack is at least +10 ps at SS, TT and FF after the ECO, as the base of
a metal-only change needs. The hold margin costs buffers: the clock-tree
repair at an 11 ps hold margin inserted 1,443 buffers, against 1,333 at
10 ps on the same placement (a run of the tree stage alone, variant
``trial13h``), and release 1.2's 1,307. So 110 of the 155 more buffers come
from the one picosecond of margin, on scan inputs whose hold lies just at
it, and the rest with the setup margin and the moved cells. The aim of at
most 5% more hold buffers than 1.2 (1,444) is missed, 1,530 (+11%). The
clk_core skew at SS is 5.1 ps over 1.2's, against the 3 ps allowed; it is
better at TT and FF.

Own checks on the renamed copy (``make own-checks``, 8 passed, 0 failed):

* spares: 78 groups, 1,248 cells, 141.0 um2, 1.05% of cell area; every
  group in place, every unused input on its tie, every output open. The
  farthest standard cell is 49.4 um from a group, at (21, 177) um by the
  north-west macros, and 10 cells lie beyond 25 um. At global placement the
  farthest was 38.0 um: clock and repair buffers added later stand in the
  macro channels and along the north edge.
* spares, spoiled: a spare moved by one site, one resized, and one input moved
  to another group's tie each fail the check.
* base digest: passes against ``runs/base_digest.txt``, which is this build's
  own (see below). A base rebuilt with the committed swap list short of its
  last line fails it on the logic group (``make check-base-digest-spoiled``).
* SLVT 0.21% of cells; hold buffers 0.83% of cell area; register-file read
  ports +76.7 ps at worst; xprop 0 unknown control outputs (and the short
  reset fails as it must); scan shift 10,883 of 10,883 flops on complete
  chains, 1,843 shift cycles; check-scan 8 chains, no spare on a chain.

Committed from this build
-------------------------

* ``flow/base_swaps.txt``: the 203 threshold swaps that the ECO picked,
  written by ``make eco-swaps``. A rebuild applies this list instead of
  picking its own.
* ``runs/base_digest.txt``: digests of every instance's master, place and
  orientation in four groups (7 macros, 101,630 logic cells, 1,248 spares,
  150,121 fill and tap cells), written by ``make base-digest``. Placement up
  to global route repeated this build exactly in a trial run, so a rebuild
  that applies the swap list must match it; ``make check-base-digest``,
  now among the own checks, compares.

Trial placement
---------------

The spare script was first run on release 1.2's global placement (same RTL
and flow to that stage) and taken to global route as variant ``trial13``.
Its clock tree and global route gave exactly this build's figures (1,443
and 87 hold buffers, +10.224 and +10.250 ps setup), which is how the
repeatability of the base up to global route was seen. A dry run of the
release 1.4 patch on its clock-tree database mapped the change onto 19 spare
gates and 3 spare flops, with ``done_irq`` at +247.5 ps setup from estimates.

Release 1.4 change on this layout
---------------------------------

``make eco-irq`` was started on a copy of this build's ECO variant with the
tie nets renamed (commit ``cc45fe0`` scripts). The netlist difference against
the patched synthesis proved its register pairing and every cut
(``PROOF done_flag$_DFF_P_ computes what done_irq$_SDFFE_PP0P_ does``) and
mapped the change onto 19 spare gates and 3 spare flops within 20 um of their
aims. The new flops took ``clknet_leaf_548_clk_core_regs``, the leaf of
``u_regs/run_enable``, with no clock gate between it and ``clk_core``, and
joined the chain after that flop; 47 nets were touched. The detailed router,
run in the same session after an incremental global route, worked over the
whole die: its first pass ended with 775 violations after about 20 minutes at
37 GB, and its first optimization pass had run 16 minutes when this record
was written. That run ends with the session and gives no figure. The next
attempt routes only the touched nets with the others held, as a separate
session from the DEF.

Not checked
-----------

* No release run (``--release``), no views and no view checks: the build
  did not sign off.
* The routing marker was not repaired, since the layout is not the release.
