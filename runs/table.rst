Runs
====

One row per run that decided something. Slack figures are at SS with 5% OCV
for setup and at FF for hold, in ps; area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - 001 trial synthesis, 1 lane
     - d49623e
     - synthesis
     -
     -
     -
     -
     -
     - 11,316
   * - 001 trial synthesis, 2 lanes
     - d49623e
     - synthesis
     -
     -
     -
     -
     -
     - 12,030
   * - 001 trial synthesis, 4 lanes
     - d49623e
     - synthesis
     -
     -
     -
     -
     -
     - 13,480
   * - 002 mutant baseline
     - 5207433
     - RTL
     -
     -
     -
     -
     -
     -
   * - 003 first placement
     - 0c7a889
     - detailed placement
     - +16.2
     - 0
     - -10.9
     -
     -
     - 12,671
   * - 004 scan, clock tree, routing trial
     - 22e1014
     - detailed routing, stopped in iteration 3
     - -30.9 (sign-off view after the tree)
     - -1713
     - -33.2
     - 0 at global route
     - 2,266 in iteration 3
     - 12,730 placed
   * - CI run of the flow through global placement
     - 12aa12e
     - global placement, scan stitched
     -
     -
     -
     -
     -
     - 12,750
   * - 005 first full sign-off, variant base
     - 3a3eaa2 (flow), 96cd5ea (sign-off)
     - GDS, sign-off in both modes at SS, TT and FF
     - -9.5 (sign-off)
     - -18.1
     - -0.9
     - 0 at global route
     - 0 (router), 0 (deck)
     - 13,898 routed
   * - 007 frozen RTL, placement
     - a703db8
     - detailed placement, CI checks of a placed block
     - +19.1
     - 0
     - -10.9
     -
     -
     - 12,774
   * - 006 ECO on the routed block, stopped
     - 71c1ee9
     - ECO detailed routing, pass 1 of the incremental route
     - -9.5 before the repair
     - -18.1
     - -0.9 (sign-off) before the repair
     -
     - 1,029 at 70% of pass 1
     -
   * - 008 trial A, placement spread, tree as before
     - 613a0b2 with the placement settings of 84fc2e3
     - clock tree with hold repair
     - +34.3 (placed)
     - 0
     - -10.6 (placed)
     -
     -
     - 12,822 placed
   * - 008 trial B, scan order by leaf and balanced gates
     - as trial A, tree scripts of 84fc2e3 with a 20 ps hold margin
     - clock tree with hold repair
     -
     -
     -
     -
     -
     - 5,141 hold buffers against 9,269
   * - 009 second full run, variant base
     - a703db8 RTL, flow of d1dd318
     - sign-off
     - -19.0
     - -54.9
     - +0.16
     - 0
     - 0 router markers
     - 13,406 (101,903 cells)
   * - 009 second full run, variant eco (threshold swaps)
     - as 009 base, ECO of 0a4e662
     - sign-off, cut off by the loss of the machine
     - +5.5
     - 0
     - +0.2 (flow)
     - 0
     - no wire touched
     - 48 swaps
   * - 010 first global route, clock nets on M5 and M6 (stopped in detailed routing)
     - 0a4e662
     - global route with repair
     - -42.2 (global route)
     - -57.8
     - +10.0 after 1,253 hold buffers
     - 0
     -
     -
   * - 010 trial, clock nets on M2 to M7, no repair
     - 0a4e662 with the clock layers of 262329e
     - global route
     - -66.4 (before repair)
     -
     -
     - 0
     -
     -
   * - 010 third full run, clean clone, variant base
     - 262329e (bench of a319a3f)
     - route and fill
     - -17.9
     - -22.5
     - +1.6
     - 0
     - 0 router markers
     - 14,102 (107,284 cells)
   * - 010 third full run, variant eco (threshold swaps), sign-off
     - as 010 base, 52 swaps
     - sign-off
     - +9.3
     - 0
     - +1.6
     - 0
     - 0 judged markers
     - 14,102
   * - 012 release 1.0's tree repeated, clean clone
     - 110a055
     - clock tree
     -
     -
     -
     -
     -
     -
   * - 012 pin map, leaves of 12 within 20 um, gate, SRAM and leaf balance (chosen tree)
     - 00f46b2
     - global route with repair
     - -0.010 (global route)
     -
     - after 78 hold buffers
     - 0
     -
     -
   * - 013 release 1.1 full run, clean clone, variant base
     - 00f46b2 with the ECO of 48f9067
     - route and fill
     - +2.9
     - 0
     - -2.1
     - 0
     - 0 router markers
     - 13,968 (106,577 cells)
   * - 013 release 1.1, variant eco (1 setup and 20 hold swaps), sign-off
     - as 013 base, 21 swaps
     - sign-off
     - +14.0
     - 0
     - +5.1
     - 0
     - 0 judged markers
     - 13,968
   * - 014 late gates and late leaves (``CLOCK_LATE_REPAIR=1``), placement of 013
     - c7d45f9
     - global route with repair
     - +0.244 (global route)
     -
     - after 73 hold buffers
     - 0
     -
     -
   * - 014 both clock options (``CLOCK_LATE_REPAIR=1 SRAM_CLOCK_TRIM=1``, variant tree6), placement of 013
     - 62e8616
     - global route with repair
     - +0.545 (global route)
     -
     - after 74 hold buffers
     - 0
     -
     -
   * - 013 clean checkout of release 1.1, variant eco (1 setup and 13 hold swaps), sign-off compared with the record
     - 093bd39
     - sign-off
     - +14.7
     - 0
     - +5.1
     - 0
     - 0 judged markers
     - 13,968
   * - 015 one lane, no fence (``lane1``), placement
     - 2545bde
     - placement
     - +17.4
     - 0
     - -10.3
     -
     -
     - 12,760
   * - 015 one lane, register-file fence 40 30 95 90 um (``lane1f``)
     - 2545bde
     - placement
     - -23.2
     - -52.0
     - -10.6
     -
     -
     - 12,739
   * - 015 one lane, register-file fence 60 45 125 105 um (``lane1g``)
     - 2545bde
     - placement
     - -26.6
     - -118.7
     - -11.1
     -
     -
     -
   * - 015 one lane, clock options off (``lane1``)
     - 2545bde
     - global route with repair
     - +0.360 (global route)
     -
     - after 77 hold buffers
     - 0
     -
     -
   * - 015 one lane, both clock options (``lane1t``)
     - 2545bde
     - global route with repair
     - +0.200 (global route)
     -
     - after 107 hold buffers
     - 0
     -
     -
   * - 016 release 1.2, one lane, clean checkout, variant eco (6 setup and 6 hold swaps), recording sign-off: SIGNOFF PASS
     - 2545bde
     - sign-off
     - +5.2
     - 0
     - +5.2
     - 0
     - 0 judged markers
     - 13,211
   * - 017 release 1.3 trial, spare groups on release 1.2's placement (``trial13``)
     - 6718361
     - global route with repair
     - +10.250 (global route)
     -
     - after 87 hold buffers
     - 0
     -
     -
   * - 017 release 1.3 first build, clean checkout, variant eco (203 swaps); sign-off stopped on the tie-net names
     - 6718361
     - ECO
     - +14.3 (-16.8 before the ECO)
     - 0
     - +10.2
     - 0
     -
     - 13,376
   * - 017 same layout, tie nets renamed (``eco_names``), diagnostic sign-off: SIGNOFF FAIL, routing only
     - 6718361
     - sign-off
     - +14.3
     - 0
     - +10.2
     - 0
     - 0 judged markers; 1 routing marker (M2 corner spacing)
     - 13,376
   * - 018 release 1.3 second build, clean checkout, variant eco (203 committed swaps): SIGNOFF FAIL, routing only (the M2 marker of runs/017)
     - 3aaeecc
     - sign-off
     - +14.3 (-16.8 before the ECO)
     - 0
     - +10.2
     - 0
     - 0 judged markers; 1 routing marker (M2 corner spacing)
     - 13,376
   * - 018 same base stages, ECO stage with the reroute of ``net11068``, whole sign-off: SIGNOFF PASS, 28 passed
     - 290d0cf
     - sign-off
     - +14.3
     - 0
     - +11.3
     - 0
     - 0 judged markers; 0 routing markers
     - 13,376
   * - 018 release 1.4's change on the base of 018 (variant irq), sign-off: FAIL, routing and equivalence
     - eb0aac4
     - sign-off
     - +13.0
     - 0
     - +11.3
     - 0
     - 7 routing markers (corner spacing, M2 and M3)
     - 13,376
   * - 019 base stages of a clean clone of a9aae04 (as 018), ECO stage with the fresh rule check, whole sign-off of the default variant eco: SIGNOFF PASS, 29 passed, record compared
     - f74ccb7
     - sign-off
     - +14.3
     - 0
     - +11.3
     - 0
     - 0 judged markers; 0 routing markers
     - 13,376
   * - 019 release 1.4's change on that base (variant irq), six corner spacings lengthened: FAIL, equivalence and rtl (name clash), listed
     - f74ccb7
     - sign-off
     - +13.0
     - 0
     - +10.5
     - 0
     - 0 judged markers; 0 routing markers
     - 13,376
