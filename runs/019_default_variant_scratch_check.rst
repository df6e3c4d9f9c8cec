019 Sign-off by default of the variant eco; the scratch route checked afresh
============================================================================

Base stages
-----------

A clean clone of commit ``a9aae04``, with the locked limits beside it, ran
``make signoff-base SIGNOFF_VARIANT=eco NUM_CORES=8`` and was stopped once
the base's final stage was written (6_final.gds, 3 h after the start). The
base repeated runs/018 exactly: synthesis 101,304 cells; detailed routing
30,766, 4,358, 2,817, 57, 12, 9, 9, then 0 violations; 702,289 um of
wire; and the digest check below gives ``runs/base_digest.txt`` again.

Between ``a9aae04`` and ``f74ccb7`` no input of the base stages changes
(the Makefile's defaults, the ECO stage's scripts and the README only), so
a checkout of ``f74ccb7`` was given copies of those results (synthesis to
the final stage), touched in stage order, and ran the rest there. The
commit that records this run changes the stage's scripts in their comments
only.

Base: ECO stage and sign-off
----------------------------

``make eco`` applied the 203 committed threshold swaps and routed
``net11068`` again on metal alone (240 wire paths, 0 router markers). The
fresh rule check of the new stage (``eco/check_scratch.tcl``) over that
net's region, (148.57, 15.28) to (167.06, 45.17) um, found 25 markers, none
on the net, so the stage changed nothing more; the other 25 lie on wires
that the stage did not touch, which sign-off's routing group passes (the
bare checker reports markers at its tiles' edges that sign-off leaves out).

``make signoff-base`` (the default variant, now ``eco``) then ran the whole
sign-off and the own checks::

    PASS  routing      6 of 6 items passed, 2056 s
    PASS  drc          3 of 3 items passed, 2454 s
    PASS  rtl          7 of 7 items passed, 2656 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cardinal_rrt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record compared (18 of 18 figures within their tolerances), and every
figure equals runs/018's: setup +14.3 / +149.7 / +202.8 ps and hold
+21.0 / +16.6 / +11.3 ps at SS / TT / FF, power at TT on the workload
61.58 mW, IR drop 1.20%, wire 702,285 um, cell area 13,376 um2, clk_core
skew 52.3 ps at SS, port skew 19.5 ps at SS, 0 judged DRC markers (28,758
in 15 rules that stock blocks break too). The own checks passed 9 of 9
(spares and their spoils, base digest, SLVT share, read ports and their
spoil, xprop and its short reset, scan shift), and ``check-scan`` walked 8
chains of 10,883 flops. The make command took 60 min.

Without the ECO stage (``SIGNOFF_VARIANT=base``) the block misses setup at
SS by 16.8 ps and keeps the M2 marker on ``net11068`` (runs/018); that is
what a plain ``make signoff`` signed off before ``f74ccb7``.

Scratch route checked afresh
----------------------------

The metal-only route (``eco/scratch_route.tcl``) now ends with a fresh run
of the router's rule checker over the touched nets' region, in an OpenROAD
session of its own (``eco/check_scratch.tcl``). In the session that holds
the change, a second ``drt::check_drc`` reported exactly the markers of the
first after the wires had changed: the checker keeps the layout that it
first read. The first trials of a remedy on a test block routed by the
stock flow (routing the marked nets again, with the held net beside them
released, and with a routing blockage over the marker) were judged by such
a second check in the same session, so they show nothing either way, and
were not repeated. The remedy kept is deterministic: a corner spacing on a
touched net is mended by lengthening that net's line end along its layer
past the other shape's corner by the rule's 20 nm, with the patch
overlapping the shape by half its width (``eco/def_hold.py extend``). A
patch that only abutted the shape, as the router's own 3 nm patch there
did, left the corner to a fresh check; the overlapping one cleared it. On
that block, 60 nets routed again gave five corner spacings and three
end-of-line markers; one round of lengthening, and one route of the net
with the end-of-line markers, left none on the touched nets.

Release 1.4's change on this base
---------------------------------

In a second checkout of ``f74ccb7``, given copies of the base and ECO
results above, ``make signoff-irq SIGNOFF_ARGS=--record`` ran the change
and its sign-off.

* The netlist patch: 14 cut nets, 19 gates and 3 flops on spares of groups
  ``g000``, ``g001``, ``g016``, ``g024``, ``g025``, ``g033`` and ``g034``,
  0.8 to 18.7 um from their aims; the new flops on
  ``clknet_leaf_548_clk_core_regs`` (the leaf of ``u_regs/run_enable``,
  depth 9, no clock gate) and stitched after it.
* The route: 47 touched nets; the first route left one short against the
  held net ``u_fk/g_lane[2].u_mac/_1768_``, which was released, and the
  second routed 48 nets with 0 router markers.
* The fresh check over (83.79, 0.00) to (144.50, 75.17) um found 190
  markers, six of them on touched nets, all corner spacings, at the places
  of the six that sign-off found on the same change in runs/018:
  (110.15, 12.32) and (115.16, 52.17) um
  on M2 (``net11293`` / ``spare_g016_low``, ``eco_irq_state_17`` /
  ``net10913``), (125.05, 32.73), (125.27, 32.88) and (110.29, 57.48) um on
  M3, and (129.01, 32.23) um on M2 (``u_regs/_05058_`` with three
  neighbours and ``u_fk/_00854_`` / ``net11163``). Six line ends on four
  nets were lengthened; the second check found one new corner spacing
  (``eco_irq__09_`` beside the lengthened end of ``u_regs/_05058_`` at
  (128.98, 32.19) um), the second round lengthened it, and the third check
  found none on touched nets (184 markers remain in the region, on wires
  that the change did not touch, which sign-off's routing group passes).
* Timing in the change's session: setup +13.0 ps and hold +10.2 ps overall.

Its sign-off::

    PASS  frozen       3 of 3 items passed, 558 s
    PASS  routing      6 of 6 items passed, 2253 s
    PASS  gatesim      24 of 24 items passed, 2369 s
    PASS  drc          3 of 3 items passed, 2552 s
    FAIL  equiv        4 of 6 items passed, 2562 s
            fail outputs: 1 of 165 outputs differ from the synthesised netlist: done_irq
            fail registers: 3 of 10895 registers' next states differ from the synthesised netlist: u_regs.done_irq, u_regs.acc_rdata[5], u_task_in.task_ready
    SIGNOFF FAIL cardinal_rrt_irq (not signed off): 27 passed; failed: equiv, rtl; not applicable: antenna, rebuilt, levels, faults, record

rtl failed on the output ``done_irq``, on 78 of 11,108 registers' next
states in its random runs (``u_regs.done_irq``, ``u_regport.hold_addr``
and 76 more), and left the write enables of the two hash macros undecided
with differences elsewhere. Both checks fail on the one name clash that
runs/018 found: the layout's flop ``u_regs/done_irq`` is the DONE flag,
while the patched RTL gives that name to the new output register (a spare
flop in the layout). The five items stand in ``signoff/pending``; the
record wrote the change's 16 figures to ``runs/signoff.csv`` (N/A, not
compared). A second run of equiv and rtl alone on the same layout, with
those rows in place (``--only equiv,rtl``), gave SIGNOFF PARTIAL with both
checks open and every failing item under its row; equiv then named 1 of
10,948 registers (``u_regs.done_irq`` alone) where the full run had named 3
of 10,895, and rtl gave the same 78 of 11,108.

Figures: setup +13.0 / +146.9 / +201.9 ps and hold +20.9 / +16.5 /
+10.5 ps at SS / TT / FF; power 61.59 mW; IR drop 1.20%; wire 702,851 um;
0 router markers; 0 judged DRC markers; no cell added, removed or moved;
``check-scan`` walked 8 chains of 10,886 flops, the 3 new flops among them.
