014 Fourth clock tree attempt: late gates and late leaves (trial to global route)
=================================================================================

The routed block of release 1.1 (runs/013) has 51.5 ps of ``clk_core`` skew
at SS against the specification's 30 ps. runs/013 names two causes: four
register-file clock gates on one late net, and (at the tree stage) the
leaves west of the goal node macros on an 89 um net from the east channel.
Both balance steps of the tree only delay early branches, so neither cause
can be mended by them. This trial adds two steps that move late branches
earlier, behind the flow option ``CLOCK_LATE_REPAIR`` (off by default, so
that the flow still builds release 1.1's layout):

* late gates (flow/clock_gate_balance.tcl): after the gate balance, each
  clock gate whose registers arrive more than 5 ps after the free mean moves
  its clock input one level up the tree, onto the input net of the buffer
  that drives it; the move is kept only if its registers end nearer the
  mean (two passes);
* late leaves (flow/clock_late_leaves.tcl): after the SRAM branches and
  before the leaf balance, the free leaves of each net whose registers arrive
  more than 10 ps after the mean get a BUFx12 of their own at their centre,
  fed from the free-tree net whose arrival gives them the mean, preferring
  nearby nets; a re-drive is kept only if its leaves end nearer the mean.

The trial starts from the placement of runs/013 (the same database), with
four threads, variant ``tree4``, and was taken to global route. It was not
routed in detail.

With the option off, the reorganised scripts build release 1.1's tree
exactly: the tree stage on the same placement (variant ``tree0``) printed
the same gate balance result, 432 leaf delay buffers, 1,239 hold buffers and
the same clock report (42.6 ps at SS, mean 361.2 ps) as runs/013.

Tree stage
----------

::

    GATE_BALANCE result free_mean_ss_ps=357.3 gates=107 gated_offset_ps min=-30.6 max=22.7 worst=30.6
    GATE_BALANCE late gates pass 1 moved 39 kept 25
    GATE_BALANCE late gates pass 2 moved 19 kept 12
    GATE_BALANCE late pass 2 free_mean_ss_ps=358.4 gates=107 gated_offset_ps min=-31.7 max=12.9 worst=31.7
    LATE_LEAVES before mean_ss_ps=367.1 min=330.2 max=403.0 skew=72.8 nets=25
    LATE_LEAVES kept clock_redrive_15 offset_ps 33.1 to 9.3
    LATE_LEAVES kept clock_redrive_17 offset_ps 33.9 to 7.7
    LATE_LEAVES result redrives=25 undone=8 mean_ss_ps=366.9 min=330.2 max=390.5 skew=60.2
    LEAF_BALANCE pass 4 units=1084 target_ss_ps=366.8 register_mean_ss_ps=373.0 min=359.2 max=389.7 skew=30.4 early=0 late=489

Re-drives 15 and 17 are the leaves west of the goal node macros; 17 of the
25 re-drives were kept. With the late gates alone (first trial, same
placement) the skew stayed at 43.7 ps, since the goal node 0 leaves were
still the latest.

The clock report at the tree stage (placement estimates), against release
1.1's tree on the same placement:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs/013)
     - late gates only
     - late gates and leaves
   * - ``clk_core`` skew, SS / TT / FF
     - 42.6 ps at SS
     - 43.7 / 42.2 / 42.4 ps
     - 30.4 / 30.1 / 30.5 ps
   * - mean insertion, SS / TT / FF
     - 361.2 ps at SS
     - 360.9 / 265.7 / 212.4 ps
     - 360.6 / 265.1 / 211.6 ps
   * - SRAM clock lead at SS
     - 39 to 101 ps
     -
     - 38.3 to 100.3 ps
   * - hold buffers at the tree stage
     - 1,239
     - 1,314
     - 1,341

::

    CLOCK_REPORT corner=SS clock=clk_core registers=11502 insertion_min_ps=346.9 insertion_mean_ps=360.6 insertion_max_ps=377.2 skew_ps=30.4
    CLOCK_REPORT corner=SS clock=clk_core branch=gated registers=4056 insertion_min_ps=346.9 insertion_mean_ps=356.5 insertion_max_ps=368.2
    CLOCK_REPORT corner=SS clock=clk_core branch=free registers=7446 insertion_min_ps=348.3 insertion_mean_ps=362.8 insertion_max_ps=377.2

.. image:: images/014_tree_late_repair_cts.png

Colours as in runs/012. The latest registers now lie on the west edge below
the obstacle macro (leaves at x = 6 to 25 um, y = 93 to 114 um, input at
342 ps). Their re-drives (8 and 9) gained only about 1 ps: the second pass
fed them from a net at 291.7 ps but 72 um away, and the wire ate the earlier
arrival. The distance weight of the net search is the next thing to read.

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs/013)
     - late gates and leaves
     - both options (``tree6``)
   * - overflow
     - 0
     - 0
     - 0
   * - wire (guides)
     - 903,031 um
     - 904,705 um
     - 904,547 um
   * - setup at SS before repair
     - -44.8 ps, 45 endpoints (``u_tree_start_hash/u_macro/ce_in``)
     - -56.6 ps, 82 endpoints (``u_tree_start_hash/u_macro/wd_in[58]``)
     - -56.6 ps, 82 endpoints (the same pin)
   * - setup after repair
     - -0.010 ps
     - +0.244 ps
     - +0.545 ps
   * - hold buffers at global route
     - 78
     - 73
     - 74
   * - hold buffers to global route
     - 1,317
     - 1,414
     - 1,413

SRAM clock trim
---------------

The SRAM branches still lead by 38 to 100 ps at SS with the late repair,
against the specification's 50 to 80 ps. A second option,
``SRAM_CLOCK_TRIM`` (flow/clock_sram_trim.tcl, off by default), measures
each SRAM's lead at FF after the branch pick: a lead more than 8 ps over
``SRAM_CLOCK_LEAD_PS`` (40 ps) gets a BUFx2 in front of the branch buffer,
one a pass; a lead more than 8 ps under it moves, in the first pass, to the
net that best gives 40 ps with a tenth of the usual distance weight. Two
trials on the same placement, both options on:

.. list-table::
   :header-rows: 1

   * - trial
     - skew SS / TT / FF
     - SRAM lead at SS
     - SRAM lead at FF
     - hold buffers at the tree stage
   * - late repair only (above)
     - 30.4 / 30.1 / 30.5 ps
     - 38.3 to 100.3 ps
     - 27.3 to 59.9 ps
     - 1,341
   * - trim, late SRAMs to any net (variant ``tree5``)
     - 42.7 / 43.6 / 43.9 ps
     - 56.2 to 88.2 ps
     - 34.6 to 46.8 ps
     - 1,352
   * - trim, late SRAMs only to a net within 30 um (variant ``tree6``)
     - 30.3 / 30.1 / 30.5 ps
     - 38.3 to 84.1 ps
     - 27.3 to 50.3 ps
     - 1,339

In ``tree5`` every lead came inside the specification's range at FF, but the
obstacle macro and goal node 1 moved onto level-2 nets of the tree 75 and
110 um away; their branch wires loaded the trunk, the register mean rose by
7 ps, 15 of 36 re-drives were undone, and the skew went back to
42.7 ps. ``tree6`` keeps the late SRAMs where they are when no net within
30 um gives the lead (none did), and only delays the early ones (three delay
buffers on goal node 0 and start node 1). Goal node 0 then leads by 66.9 ps
at SS and 42.1 ps at FF, start node 1 by 84.1 and 50.3 ps, while the obstacle
macro (38.3 ps at SS, 27.3 at FF) and the goal hash and goal node 1
(32.2 to 32.3 ps at FF) stay under the specification's range, and the start
hash and start node 0 lead by 81 ps at SS, just over it. The obstacle
macro's branch needs an earlier net near the west edge, which the tree does
not have.

Reading
-------

At the tree stage the two steps reach the specification's 30 ps within
0.5 ps at every corner. Two costs show: 97 more hold buffers than
release 1.1 up to global route (1,414 against 1,317), 75 of them already
with the late gates alone, for a cause not yet analysed; and a mean
insertion at SS of 360.6 ps on the estimate, at the specification's 360 ps
limit (release 1.1's tree came out 16 ps lower once routed). Global route
needed more setup repair (-56.6 against -44.8 ps before it) and ended met.
On release 1.1 the skew grew by 8.9 ps from the tree stage to the routed
block, and the latest registers there were behind the four gates that this
trial moves, so the routed figure of this tree is not known until a full
run. That run, and the choice of these options as the default, are left
for the next layout; ``tree6`` (both options on, reach 30 um) is the
candidate.
