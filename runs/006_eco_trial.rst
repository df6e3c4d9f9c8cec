First ECO on the routed block
=============================

``make eco`` (flow/eco.tcl, commit ``71c1ee9``, four threads) was run on the
routed database of runs/005 to repair the misses that sign-off found there.
It was stopped in its second detailed-routing pass to keep to the end of the
working session, so it left no database, GDS or sign-off run.

Repair
------

The script read the final report's SPEF for the slow and the fast corner, and
its own first timing line matched sign-off's setup figure::

    ECO_TIMING stage=before setup_wns_ps=-9.5 setup_tns_ps=-18.1 hold_wns_ps=6.8 hold_tns_ps=0.0
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0051] Resized 23 instances: 1 up, 0 up match, 0 down, 22 VT
    [INFO RSZ-0032] Inserted 40 hold buffers.
    ECO_NETS touched=266 wires_removed=223

Hold reads +6.8 ps in the flow's two-corner session on the pin where
sign-off reads -0.9 ps (u_regport/read_hold[15]/SI). A first attempt at a
5 ps hold margin found nothing to repair and was stopped; the margin is now
15 ps, which gave the 40 buffers above.

Routing
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - elapsed
   * - pin access
     -
     - 11:46
   * - pass 0
     - 1,435 violations
     - 40:17 (peak 34.8 GB)
   * - pass 1
     - 1,029 at 70%, stopped
     - about 27 minutes to that point

A pass of the incremental route took about as long as the first pass of the
full route on twice the threads, so the router's time did not follow the
size of the change. The 266 nets are those of the 43 new buffers, the 23
resized cells and any cell that detailed placement moved; where the markers
lie was not examined.

For the next ECO: lock every cell that the repair did not add or resize
around detailed placement, so that only new and resized cells move and fewer
nets lose their wires; run the router on eight threads; and judge the result
at its first pass before letting it continue.

The first of these is in the ECO stage now: cells that the repair leaves
alone are locked around detailed placement. A dry run of the stage's repair
and legalization on a global-routed database (routing skipped) locked
109,688 cells, placed every new one, and touched 166 nets where the same
database had touched 215 without the lock.

