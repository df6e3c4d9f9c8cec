018 Release 1.3, second build: read-port check, reroute stage, release 1.4's change on metal
==========================================================================================

Base build
----------

A clean clone of commit ``3aaeecc`` (release 1.3's base: the RTL of
release 1.2 with 78 spare groups, tie nets named ``spare_gNNN_low``), with
the locked limits beside it, was built by ``make signoff-base NUM_CORES=8
SIGNOFF_VARIANT=eco SIGNOFF_ARGS=--record``. No commit entered the clone.
From synthesis to the end of sign-off and the own checks it took 3 h 23 min.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - elapsed
   * - synthesis
     - 101,304 cells, as release 1.2 (same RTL)
     - 3:51
   * - global placement, spare groups
     - 78 groups, 1,248 cells
     - 13:35
   * - clock tree
     - as runs/017
     - 12:29
   * - global route
     - overflow 0
     - 7:17
   * - detailed route
     - 30,766, 4,358, ..., 57, 9, then 0 violations; 702,289 um of wire;
       peak 35.6 GB
     - 1:46:29
   * - fill, final report, ECO
     - the 203 committed threshold swaps of ``flow/base_swaps.txt``
     - about 20 minutes

The base repeated runs/017 exactly: the digests of every instance's master,
place and orientation (macros, logic, spares, fill with taps) equal
``runs/base_digest.txt`` in all four groups (``make check-base-digest``), the
wire is 702,289 um again, and every slack and power figure below equals
runs/017's. Detailed routing at a fixed thread count repeated too.

Sign-off of the base::

    PASS  equiv        6 of 6 items passed, 126 s
    PASS  slack        36 of 36 items passed, 352 s
    PASS  clocks       16 of 16 items passed, 701 s
    FAIL  routing      5 of 6 items passed, 1734 s
            fail rules/Corner_Spacing/M2: 1 in build/signoff/full/routing/violations.txt: net11068 at 158.967 28.143 um
    PASS  drc          3 of 3 items passed, 2116 s
    PASS  rtl          7 of 7 items passed, 2231 s
    SIGNOFF FAIL cardinal_rrt (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one marker is the one of runs/017, on the same net at the same place:
a corner spacing on M2 on the scan-enable net ``net11068``, which the
detailed router did not report.
The own checks of the commit (``make own-checks``, ``make check-scan``)
passed 8 of 8.

Figures (equal to runs/017): setup +14.3 / +149.7 / +201.7 ps and hold
+21.0 / +16.6 / +10.2 ps at SS / TT / FF, -16.8 ps at SS before the ECO;
power at TT on the workload 61.58 mW; IR drop 1.20% on VDD; cell area
13,376 um2; clk_core skew 52.3 ps at SS; clock port skew 19.5 ps at SS.

Register-file read ports
------------------------

The read-port check now reports, for each of the six read ports, the worst
path through the port's read data (the nets ``rf_rdata``) from any
startpoint, and beside it the worst from the port's address flops, from the
768 entry flops and through the write-port nets (the bypass). Run on this
layout (variant eco, extracted parasitics, slow corner, functional SDC) from
commit ``237dc60``::

    port 0:  address    77.4  entry   161.7  bypass    48.1  any    48.1  worst    48.1 ps (bypass)
    port 1:  address   135.7  entry   273.9  bypass    48.7  any    48.7  worst    48.7 ps (bypass)
    port 2:  address    81.9  entry   248.1  bypass    67.5  any    67.5  worst    67.5 ps (bypass)
    port 3:  address    42.6  entry   203.5  bypass    43.8  any    42.6  worst    42.6 ps (address)
    port 4:  address    73.2  entry   210.9  bypass    27.1  any    27.1  worst    27.1 ps (bypass)
    port 5:  address    78.6  entry   263.2  bypass    32.9  any    32.9  worst    32.9 ps (bypass)
    PASS regfile ports: all 6 read ports at slack >= 0 from every startpoint, worst 27.1 ps on port 4 (bypass)

The bypass paths start at the sequencer's ``write_joint`` and
``write_base`` registers and are the worst on five of the six ports; the
check of the address flops alone gave +76.7 ps on this layout in runs/017.
Only 23 of the 69 write-port nets keep their RTL names in the layout, so the
bypass column covers the paths through those; the "any" column, which the
check judges, has no startpoint list. The spoiled run, 300 fF on the output
of the register that launches the worst bypass path, failed as it must
(-1,587 to -1,621 ps at placement in the trial, on every port, the address
and entry columns unchanged). Release 1.2's layout (runs/016) was not built
again on this machine, so the check has not been run on it.

Reroute stage
-------------

``make eco`` now routes again the nets of ``flow/base_reroute.txt``
(``net11068``) after the swaps, on metal alone, in a scratch session in
which every other routed net is held as fixed shapes
(``flow/reroute.tcl``, ``eco/scratch_route.tcl``). On this build's
database it routed the one net with 0 router markers, and sign-off's routing
group on the result (``--only routing``, variant ``fix``) passed 6 of 6.

A clean clone of ``290d0cf`` was then given copies of this build's base
stage results (synthesis to fill), whose inputs that commit does not change
(between ``3aaeecc`` and ``290d0cf`` only the ECO stage, its reroute list
and the read-port check changed among the flow's files), touched in stage
order, and ran ``make signoff-base NUM_CORES=4 SIGNOFF_VARIANT=eco
SIGNOFF_ARGS=--record``: the ECO stage with the 203 swaps and the reroute of
``net11068`` (240 wire paths, 0 router markers), then the whole sign-off::

    PASS  routing      6 of 6 items passed
    SIGNOFF PASS cardinal_rrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed 10 of 10: spares, spares spoiled, base digest (equal
to ``runs/base_digest.txt``), SLVT share, read ports (+27.1 ps, port 4) and
their spoiled run, xprop and its short reset, scan shift; and check-scan.
Figures: setup +14.3 / +149.7 / +202.8 ps and hold +21.0 / +16.6 /
+11.3 ps at SS / TT / FF; power 61.58 mW; IR drop 1.20%; cell area
13,376 um2; wire 702,285 um; clk_core skew 52.3 ps and port skew 19.5 ps at
SS. ``runs/signoff.csv`` is this run's record.

This is not a release build: the base stages were not built in that clone,
and no release run, views or view checks were made.

Release 1.4's change on this base
---------------------------------

``make signoff-irq`` ran in a second clone (commit ``eb0aac4``) on copies of
this build's base and eco results, before the reroute stage existed, so its
base still holds the marker on ``net11068``.

* The netlist patch: 14 cut nets, 19 gates and 3 flops mapped onto spares
  of seven groups near the register bank (``spare_g000``, ``g001``,
  ``g016``, ``g024``, ``g025``, ``g033``, ``g034``), each within 0.8 to
  18.7 um of its aim. The new flops are clocked from
  ``clknet_leaf_548_clk_core_regs``, the leaf of ``u_regs/run_enable``
  (root ``clk_core``, no clock gate, depth 9), and stitched after it.
* The route: 47 touched nets routed in the scratch session with every other
  net held. The first round left one short against a held kinematics net
  (``u_fk/g_lane[2].u_mac/_1768_``) over a spare's pin; the script released
  that net and the second round routed 48 nets with 0 markers.
* Timing in the ECO session: setup +13.0 ps and hold +10.1 ps overall;
  through the patch, setup +33.6 ps at ``u_regs/acc_rdata[2]`` and hold
  +16.8 ps at a new flop's scan input, so no hold buffer was needed.

Its sign-off::

    PASS  frozen       3 of 3 items passed, 410 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  bench        16 of 16 items passed, 214 s
    PASS  gatesim      24 of 24 items passed, 2072 s
    FAIL  routing      5 of 7 items passed, 1812 s
            fail rules/Corner_Spacing/M2: 4 ... eco_irq_state_17 and net10913 at 115.157 52.173 um, net11068 at 158.967 28.143 um, net11293 and spare_g016_low at 110.154 12.321 um and 1 more
            fail rules/Corner_Spacing/M3: 3 ... clknet_2_0__leaf_u_regs/g_joint[13].gclk and u_regs/_05058_ at 125.271 32.880 um, ...
    FAIL  equiv        4 of 6 items passed, 2020 s
            fail outputs: 1 of 165 outputs differ from the synthesised netlist: done_irq
            fail registers: 1 of 10948 registers' next states differ from the synthesised netlist: u_regs.done_irq

The verdict: ``SIGNOFF FAIL cardinal_rrt_irq (not signed off): 25 passed;
failed: equiv, rtl, routing, drc, record``. Besides the two above, drc
failed on one deck marker, M2.S.6 (corner-to-corner spacing) at
(115.16, 52.17) um, the routing marker on ``eco_irq_state_17``; rtl failed
on ``done_irq`` and 78 registers whose next states differ in its random
runs, among them ``u_regs.done_irq`` and ``u_regport.hold_addr``; and the
record has no rows for ``cardinal_rrt_irq`` until a run with ``--record``.
Figures: setup +13.0 / +149.7 / +202.8 ps and hold +20.9 / +16.5 / +11.3 ps
at SS / TT / FF, power 61.59 mW, 48 nets rerouted, wire 702,855 um; no cell
added, removed, moved or resized. Its own checks passed, the read ports at
+27.0 ps (port 4).

What the two failures show:

* Routing: the scratch router, like the flow's, does not see the corner
  spacing that sign-off judges, so six new corner-spacing markers lie on
  nets that the change routed (the seventh is the base's). The frozen check
  passed: no cell was added, removed or moved.
* Equivalence: in the base, the register ``u_regs/done_irq`` is both the
  DONE flag and the interrupt output. The patched RTL names the flag
  ``done_flag`` and gives the name ``done_irq`` to the new output register
  in ``u_irq_enable``; the layout keeps the base's flop, still named
  ``u_regs/done_irq``, as the flag, and the new output register is a spare
  flop (``spare_g034_flop_*`` or ``spare_g001_flop_0``). The likely cause,
  not yet confirmed, is that the register names no longer say which
  register is which: the netlist patch proved the flag's next state equal
  to ``done_flag``'s, but sign-off compared the layout's ``u_regs.done_irq``
  with a register whose next state differs. The bench on the changed
  netlist (gatesim, 24 of 24) passed.

Both stay open for release 1.4.
