Scan chains, clock tree and a first routing attempt
===================================================

This run took the placed block (RTL of commit ``22e1014``, with the search
unit's carry-save distances) through scan stitching, the clock tree and global
routing, and started detailed routing. Detailed routing was stopped in its
fourth iteration to keep to the end of the working session, so there is no
routed database, GDS or full sign-off run yet.

Placement and scan
------------------

::

    synth cells=101258 flops=10849 area 12219 um2
    detailed place cells=97020 scan_flops=10835 buffers=4061 area 12730 um2
    PLACE_TIMING setup_wns_ps=33.0 setup_tns_ps=0.0 hold_wns_ps=-10.8 hold_tns_ps=-255.7
    SCAN_CHAIN 0..6 clock=clk_core length 1535/1536
    SCAN_CHAIN 7 clock=clk_reg length=87

The chains are stitched by location after global placement. Every SDFH stage
inverts, so chains of odd length come out inverted. The scan shift simulation
pushed a random stream through each chain and found all 10,835 scan flops on
complete chains with the traced length and polarity.

Clock tree
----------

The first trial hung the SRAM clock pins straight on tree nets. They arrived
from 21 ps early to 96 ps late and the worst macro input hold was -69 ps. One
BUFx4 beside each SRAM clock pin, with its tree net chosen by distance,
fixed that. A second trial showed the reset's timer start taken from the
mean-arrival reference pin, which left 518 ps for the reset fan-out; the
resets now start from the plain clock.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion min / mean / max (ps)
     - skew (ps)
   * - SS
     - clk_core
     - 366 / 414 / 463
     - 97
   * - SS
     - clk_reg
     - 93 / 95 / 97
     - 4
   * - TT
     - clk_core
     - 272 / 309 / 349
     - 77
   * - FF
     - clk_core
     - 218 / 250 / 286
     - 68

The plan aimed at 300 ps of insertion and 30 ps of skew. The spread comes from
the 107 gated branches against the free tree.

Review item W1, measured at FF before any hold buffer: the SRAM clocks lead
the register mean by 8.5 to 24.5 ps, not the planned 40 ps, and the worst
macro input hold is +29.7 ps with the 50 ps requirement included. No hold
buffer was needed at the macros.

After the tree, repair brought setup to +0.5 ps in the flow view. Hold repair
(20 ps margin) stopped at -33.1 ps (RSZ-0064), almost all on scan inputs where
a gated branch launches into a flop on the free tree. In the sign-off view of
the clock-tree database the functional mode read setup -30.9 ps, hold
-33.2 ps; shift mode read setup +209 ps, hold +8.4 ps. SLVT cells were 0.22%
and hold buffers 4.86% of cell area. The register-file read ports had 9.9 ps
of slack at worst (port 4).

Routing
-------

Global routing with clock nets on M5 and M6 reached zero overflow on every
layer after 12 extra iterations (M2 41.6%, M3 32.5%, M4 22.2%), 799,181 um of
wire. Repair on global-route parasitics ended at +0.003 ps setup, with 696
hold buffers. The early sign-off on that database passed lock, taps,
exceptions and constrained endpoints, and sdc once the scan ports got a
non-zero functional delay.

Detailed routing on eight threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed
   * - 0
     - 37,873
     - 26:42
   * - 1
     - 5,645
     - 29:57
   * - 2
     - 4,372
     - about 30 minutes
   * - 3
     - 2,266 at 60% of the pass, stopped
     -

Most markers are on M2 (end-of-line keep-out and shorts at pin access). The
next run should start at global route with a higher M2 adjustment and fewer
scan-input hold buffers (chains stitched by clock branch), before another hour
of detailed routing.

Not done: detailed routing to completion, fill, GDS, parasitic extraction,
and the full sign-off in both modes at every corner.
