First placement of the full block
=================================

The full RTL went through synthesis, floorplan and placement with the
project flow (``make place``, four threads). The run before it, on a stand-in
top, had settled the flow: the core sizing step, the scan swap, supply
connections of repair buffers (``global_connect`` after every stage that adds
cells) and tied scan inputs until the chains are stitched.

Floorplan
---------

The core is sized from the synthesised area plus the growth of the scan swap:

::

    CORE_SIZE cells_um2=12148.5 scan_um2=790.2 macros_um2=7383.6
              core_um=221.076x176.850 utilization_pct=51.98

The planned core was 179 x 143 um for 50,000 cells. The block is twice that
size (see the trial synthesis record), so the core grew to 221 x 177 um at the
same 52% and 1.25:1. The node macros stand in back-to-back pairs along the
north edge with their pins facing a channel, the obstacle macro sits on the
west edge beside the obstacle pins, and the keep-out in the north-east corner
holds no rows.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - flops (scan)
     - area (um2)
     - setup WNS at SS
     - hold WNS at FF
   * - synthesis
     - 100,675
     - 10,849 (0)
     - 12,148
     -
     -
   * - global placement
     - 96,589
     - 10,845 (10,835)
     - 12,671
     -
     -
   * - detailed placement
     - 96,564
     - 10,845 (10,835)
     -
     - +16.2 ps
     - -10.9 ps

Timing is the functional view with scan held by case analysis, 5% derates on
cells and nets (10% on the SRAM macros), 28 ps setup uncertainty, ideal clocks
and placement parasitics. The hold misses are write-data pins of the obstacle
macro at the fast corner, left to hold repair after the clock tree. SLVT cells
are 0% of the total: timing repair in placement did not need them.

The early sign-off (``signoff run --early`` on the globally placed database)
passed its five checks: lock, taps, exceptions, constrained endpoints and the
constraints against the locked limits. The floorplan check held the placed
design to 51.99% utilization, the 1.25 aspect, the keep-out, 428 pins on
their edges, the macro plan, 10,835 scan flops with only synchronizer stages
left plain, and routing layers up to M7.

The CI run from a clean clone of commit ``0c7a889`` reproduced the synthesis
and global-placement counts above and passed every placement check in 27
minutes on eight threads. The detailed-placement figures come from the first
run on the RTL of that afternoon, before the last changes to the distance
unit.

Not checked here: clock tree, routing and anything after them.
