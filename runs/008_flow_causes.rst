Flow causes judged at placement and clock tree
==============================================

Before the second full run we took the frozen RTL (``a703db8``, synthesis of
CI's clean clone of ``3962d1b``, whose synthesis inputs are the same) through
placement and the clock tree in two trials, and traced the hold difference
between the flow's view and sign-off's on the routed block of runs/005.
Each trial ran at four threads.

Outline
-------

The floorplan now takes the frozen die and core as fixed inputs, and
flow/core_size.tcl only reports the utilization. The frozen netlist lands at
the same outline as before::

    CORE_SIZE cells_um2=12247.0 scan_um2=801.2 macros_um2=7383.6 core_um=221.724x177.390 utilization_pct=51.95
    PASS die 226.044 x 181.710 um (fixed outline 226.044 x 181.710 um)

On the placed database of runs/005 (the outline before the freeze) the same
check fails, as it must::

    FAIL die 225.720 x 181.440 um (fixed outline 226.044 x 181.710 um)
    FAIL core 221.400 x 177.120 um (fixed outline 221.724 x 177.390 um)

Placement spread
----------------

After placement the standard cells cover about 41% of the core that the
macros and the keep-out leave free, and the density target of 0.62 packed
them into the west and the centre. At 0.50 they cover the core except a
small patch in the south-east, and placed setup improved::

    PLACE_TIMING setup_wns_ps=34.3 setup_tns_ps=0.0 hold_wns_ps=-10.6 hold_tns_ps=-244.9
    CELL_COUNT stage=detailedplace cells=97385 flops=10996 scan_flops=10986 buffers=4608 ... area_um2=12821.8

The slew and capacitance margins (20% and 10%) are in this placement too.

Clock tree and scan order
-------------------------

Trial A ran the tree as before. Trial B reordered the scan chains after the
tree, leaf net by leaf net within a window of 48 places of the old order, and
moved each clock gate's input to the free tree's net whose arrival suits its
subtree. Both used the hold margin of 20 ps and the port reference picked
before wires were estimated, as runs/005 did.

.. list-table::
   :header-rows: 1

   * - figure (clock report per corner, placement parasitics)
     - trial A
     - trial B
   * - clk_core insertion at SS, min / mean / max (ps)
     - 366.0 / 404.4 / 451.9
     - 381.6 / 408.3 / 449.8
   * - skew at SS / TT / FF (ps)
     - 85.9 / 75.5 / 70.2
     - 68.3 / 64.4 / 62.2
   * - gated registers' mean against free registers' mean at SS (ps)
     - -24.6
     - -10.2
   * - free registers' spread at SS (ps)
     - 66.1
     - 64.0
   * - scan links between two leaf nets
     - 6,192
     - 2,406
   * - scan wire between flop centres (um)
     - 19,951
     - 35,835
   * - hold buffers inserted with the tree
     - 9,269
     - 5,141

The gate balance does not converge. Its two passes left the gates' offsets at
-17.1 to +30.3 ps against -33.3 to +20.6 ps before, because each move changes
the load of the net that it joins. The remaining skew is mostly the spread of
the free tree itself (64 ps), which the balance does not touch.

Hold view
---------

On the routed block of runs/005 the ECO read +6.8 ps on
``u_regport/read_hold[15]/SI`` where sign-off read -0.9 ps. The data path,
the SPEF, the libraries and the capture clock agree within 0.01 ps. The whole
difference is the reference register of the port budgets, which the SDC picks
from the mean clock arrival when it is read::

    session                                         reference register        FF arrival  slack
    sign-off, FF alone                              g_stage[6].z_q[4]         190.00 ps   -0.93 ps
    two corners, SDC read before the SPEF (ECO)     g_stage[3].y_q[12]        197.73 ps   +6.80 ps
    two corners, SDC read after the SPEF            g_stage[8].z_q[14]        190.14 ps   -0.79 ps

Read before any parasitics, the pick rests on cell delays alone. The ECO now
reads the SDC after the SPEF, the tree step after its wire estimate and once
more before its repair, and the hold margins are 10 ps with the tree and 5 ps
in the ECO in place of 20 and 15. The joint pick for two corners costs
0.14 ps against sign-off's own.

Not checked here: the effect of the lower hold margin, which only the full
run shows, and routing of either trial.
