015 One collision lane: synthesis, placement fences and clock options (trials to global route)
===========================================================================================

The block moves from two collision lanes to one, the count whose trial
synthesis (runs/001) lies nearest the planned size. These trials build the
one-lane RTL in the working tree up to global route, four to eight threads a
run, to choose the floorplan and the clock tree of release 1.2. None was
routed in detail. The release itself is built in runs/016 from a clean
checkout.

Variants: ``lane1`` (the one-lane RTL before the CONFIG register, eight
threads to placement, four after), ``lane1f`` and ``lane1g`` (the RTL of
release 1.2 with a register-file fence, six and four threads), and
``lane1t`` (the placement of ``lane1`` with both clock options, four
threads).

Synthesis and floorplan
-----------------------

The kinematics schedule ROM is 256 x 99 bits at one lane, twice its two-lane
size, so synthesis stopped at the flow's memory limit until
``SYNTH_MEMORY_MAX_BITS`` went to 32,768::

    Error: Synthesized memory size 16384 exceeds SYNTH_MEMORY_MAX_BITS
    CELL_COUNT stage=synth cells=101304 flops=10922 scan_flops=0 buffers=8378 slvt_pct=0.0 taps=0 area_um2=12176.9
    CORE_SIZE cells_um2=12176.9 scan_um2=795.5 macros_um2=7383.6 core_um=221.724x177.390 utilization_pct=51.75

.. list-table::
   :header-rows: 1

   * - figure
     - two lanes (runs/013)
     - one lane
   * - cells after synthesis
     - 106,688
     - 101,304 (101,593 without CONFIG, variant ``lane1``)
   * - cell area after synthesis
     - 12,879.6 um2
     - 12,176.9 um2
   * - flops
     - 11,624
     - 10,922
   * - utilization at the floorplan
     - 53.67%
     - 51.75%

Placement and the register-file fence
-------------------------------------

Without a fence, the placer put the one collision lane into the south-west
corner (x = 7 to 38 um, y = 8 to 44 um), where lane 1 sat at two lanes, and
filled the ground east of it, where lane 0 sat, with the kinematics' schedule
and MAC lane 0. The register file stayed west of the centre (x = 37 to 91 um,
y = 60 to 100 um, the middle 80% of its cells).

.. image:: images/015_place_one_lane.png

The floorplan script can fence the register file for global placement
(``REGFILE_FENCE_UM``). The fence is removed after global placement, since
repair and clock buffers join no group and would be legalised outside it.
Two fences were tried, each over a box at about 45% density of the register
file's cells:

.. list-table::
   :header-rows: 1

   * - placement
     - setup at SS
     - hold at FF
     - worst setup endpoint
   * - no fence (``lane1``)
     - +17.4 ps
     - -10.3 ps
     - ``u_regs/g_sphere[9].u_gate`` enable
   * - fence 40 30 95 90 um, over the freed ground (``lane1f``)
     - -23.2 ps
     - -10.6 ps
     - ``u_fk/g_lane[3].u_mac/operand[14]``
   * - fence 60 45 125 105 um, east of it (``lane1g``)
     - -26.6 ps
     - -11.1 ps
     - ``u_nn/u_distance/key[45]``
   * - two lanes, release 1.1 (runs/013)
     - +13.3 ps
     - -9.5 ps
     -

Both fences lose about 40 ps on the register file's reads into MAC lane 3
and the search key, which the placer puts east of the centre. The fence
stays off, and the register file is left to the timing-driven placer.

Clock tree options
------------------

On the placement of ``lane1``, the tree stage with both options off (the
tree of release 1.1) and on (``CLOCK_LATE_REPAIR=1 SRAM_CLOCK_TRIM=1``,
variant ``lane1t``), then global route with repair:

.. list-table::
   :header-rows: 1

   * - figure
     - options off
     - options on
   * - ``clk_core`` skew, SS / TT / FF
     - 40.3 / 37.1 / 37.3 ps
     - 40.2 / 29.5 / 28.5 ps
   * - mean insertion, SS / TT / FF
     - 361.7 / 266.4 / 213.0 ps
     - 365.2 / 268.8 / 215.1 ps
   * - SRAM clock lead at SS (50 to 80 ps)
     - 17.2 to 101.2 ps, one in range
     - 5.2 to 79.1 ps, six in range (obstacle macro 5.2)
   * - SRAM clock lead at FF (30 to 50 ps)
     - 20.5 to 53.6 ps
     - 16.0 to 45.9 ps, six in range (obstacle macro 16.0)
   * - hold buffers at the tree stage
     - 1,273
     - 1,433
   * - overflow at global route
     - 0
     - 0
   * - wire (guides)
     - 873,156 um
     - 872,537 um
   * - setup at SS before repair at global route
     - -68.9 ps, 182 endpoints (``u_tree_start_hash/u_macro/we_in``)
     - -57.7 ps, 71 endpoints (``u_tree_start_hash/u_macro/ce_in``)
   * - setup after repair
     - +0.360 ps
     - +0.200 ps
   * - hold buffers at global route
     - 77
     - 107
   * - hold buffers to global route
     - 1,350
     - 1,540

::

    LATE_LEAVES before mean_ss_ps=373.2 min=310.9 max=419.0 skew=108.1 nets=14
    LATE_LEAVES result redrives=14 undone=2 mean_ss_ps=372.5 min=310.9 max=404.4 skew=93.5
    LEAF_BALANCE pass 4 units=1028 target_ss_ps=372.4 register_mean_ss_ps=377.4 min=364.3 max=404.4 skew=40.2 early=4 late=488

The options favour the tree at TT and FF, the SRAM leads and the setup
before repair, and cost 190 hold buffers, so they are on by default from
release 1.2. At SS the latest leaves still arrive at 404 ps, 27 ps after the
register mean, so the skew at SS stays at 40 ps. The obstacle macro's clock
now comes too late (5.2 ps of lead at SS): the trim found no earlier net
near the west edge. Neither tree meets the specification's 360 ps of mean
insertion at SS at this stage, where release 1.1 read 361.2 ps and its routed
block 345.0 ps.

Hold buffers of the two trees
-----------------------------

The tree stage's hold buffers were followed to the pin that each chain ends
on (``hold*`` instances of the two ``4_1_cts`` databases, 1,163 and 1,255 of
them; the rest of the counts above are buffers that repair inserted by other
names):

.. list-table::
   :header-rows: 1

   * - endpoint
     - options off
     - options on
   * - register bank scan inputs (``u_regs``, SI)
     - 639
     - 719
   * - register file scan inputs (``u_regfile``, SI)
     - 81
     - 93
   * - kinematics (``u_fk``)
     - 167
     - 170
   * - input ports
     - 55
     - 57
   * - all others
     - 221
     - 216

The rise lies almost wholly on scan inputs of gated registers. Moving a late
clock gate one level up the tree makes its registers earlier, so a scan hop
into them from a free-tree flop needs more delay for hold, which the flow
repairs with scan mode free.

Not done
--------

* The latest leaves at SS were not traced to their nets.
* The fences were judged at placement only.
