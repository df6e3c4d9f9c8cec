Placement of the frozen RTL
===========================

The sequencer change of commit ``a703db8`` (connect preparation during the
extend's check, samples drawn ahead, a check that ends on its first hit) was
taken through synthesis and placement, and through the checks that CI runs
on a placed block, before the RTL was frozen. It was not routed.

::

    CELL_COUNT stage=synth cells=100950 flops=11000 area_um2=12247.0
    CORE_SIZE core_um=221.724x177.390 utilization_pct=51.95
    CELL_COUNT stage=detailedplace cells=96975 scan_flops=10986 area_um2=12774.3
    PLACE_TIMING setup_wns_ps=19.1 setup_tns_ps=0.0 hold_wns_ps=-10.9

.. list-table::
   :header-rows: 1

   * - figure
     - RTL of runs/005
     - RTL of ``a703db8``
   * - cells after synthesis
     - 100,712
     - 100,950
   * - core (um)
     - 221.400 x 177.120
     - 221.724 x 177.390
   * - die (um)
     - 225.720 x 181.440
     - 226.044 x 181.710
   * - placed setup slack at SS
     - +2.2 ps
     - +19.1 ps
   * - ``validate_cycles``
     - 604
     - 563

The flow checks (both modes), the early sign-off (lock, placement,
constrained, exceptions, sdc), the floorplan check and the scan-chain walk
all passed on the placed database. The 17 ps between the two placed slacks
was not analysed.
