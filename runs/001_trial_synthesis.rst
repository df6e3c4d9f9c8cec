Trial synthesis and the lane count
==================================

We synthesised the full RTL at each allowed value of ``COLLISION_LANES`` with
the project flow (``make synth``, ASAP7 slow corner, hierarchical synthesis
with register names kept, no adder map, LVT and RVT cells), from commit
``d49623e``. The counts are Yosys's, before scan, repair and placement.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - area (um2, cells and macros)
     - target cycles per full check
   * - 1
     - 95,159
     - 18,700
     - 1,088
   * - 2
     - 100,682
     - 19,400
     - 544
   * - 4
     - 111,967
     - 20,900
     - 272

Every lane count gives about twice the planned 50,000 cells. The fixed units
dominate, so the lane count moves the total by only 5 to 11 percent. At two
lanes the units are:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - kinematics (``rrt_fk`` with its schedule, CORDIC and four MAC lanes)
     - 29,400
   * - distance unit (two lanes of seven squares)
     - 17,700
   * - register file (48 x 16, six read ports)
     - 13,000
   * - sequencer (occupied vectors, path stack, macro ports)
     - 10,900
   * - collision lanes (two)
     - 10,500
   * - register bank
     - 7,000
   * - step, check control, sampler, ports, search control
     - 11,300

We keep two lanes. One lane would be the nearest to 50,000 cells, but it is
still 90% over, and it would double the check time against a locked
throughput target of 544 cycles, which is 1088 / 2 and so assumes two lanes.
The cell count is therefore not met by the sizing parameter, and the real
size is reported in the README. The locked ceiling on synthesis (1.5 times
the limits file's 100,000) is not at risk.

Not done: area recovery inside the kinematics unit, whose coefficient
multiplexers take about 12,000 cells, and a lighter register-file read
structure. Both are implementation changes that keep the function.
