Cardinal-RRT integration notes
==============================

Cardinal-RRT is delivered as a flat hard macro (``cardinal_rrt``) for the arm
controller SoC, which places four copies. These notes give what the top level
must provide and what it gets. Ports and registers are specified in the
interface notes (*Cardinal-RRT interface*), and the design in the
specification (*Cardinal-RRT specification*).

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``cardinal_rrt.gds``
   * - abstract
     - ``cardinal_rrt.lef``
   * - timing models, functional and scan shift, slow and fast
     - ``cardinal_rrt_func_ss.lib``, ``cardinal_rrt_func_ff.lib``,
       ``cardinal_rrt_shift_ss.lib``, ``cardinal_rrt_shift_ff.lib``
   * - sign-off netlist
     - ``cardinal_rrt.v``
   * - parasitics, slow and fast
     - ``cardinal_rrt_ss.spef``, ``cardinal_rrt_ff.spef``
   * - constraints, by mode
     - ``cardinal_rrt_func.sdc``, ``cardinal_rrt_shift.sdc``

The abstract shows the supply pins as the M7 straps and every signal pin with
its layer and shape. M7 keeps the block's shapes one by one, so the top can
land on the straps and route between them. Each of M1 to M6 is one
obstruction over the block, except over the keep-out and along the pin edges,
where it shows only what the block draws: nothing on M1 to M5 in the keep-out,
the M6 and M7 straps over it, and the pins' own wires in a strip 1 um deeper
than the pins.

Each timing model is written in a session that loads only its own corner and
mode, with the clock tree built, from our constraints without a driving cell
or a load on the ports, so that the top's own drivers and loads are not
counted twice. ``write_timing_model`` ignores ``set_timing_derate`` and gives
each output one arc for both its latest and its earliest arrival. The same
session therefore times every port of the block with our derates (5% early
and late, 10% on the SRAM macros) and moves the model to that timing:

* Every setup and hold constraint is raised to the block's derated figure.
* Every clock-to-output table takes, at each of its loads, the block's latest
  derated arrival with that load on the port, less the output pin's own
  capacitance (the port wire), where that is later than the table.
* A copy of each output arc, marked ``sdf_cond : "early"``, holds the
  earliest derated arrival at the same loads.

The comment at the head of each file says how it was made. The arcs carry our
derates, so a top that derates every cell must set the derate of the
``cardinal_rrt`` library cell back to 1.0 (``set_timing_derate -cell_delay``
with ``-early 1.0`` and ``-late 1.0``), or the block's clock-to-output delays
are derated twice. OpenSTA keeps the two output arcs apart only because of
the condition, and it takes the later one for setup and the earlier one for
hold. A tool that merges arcs between the same pins would time hold with the
latest arrival, which is optimistic. The clock tree arcs keep the block's
insertion delay without derates. The SRAM macros have typical views only, so
every timing figure that passes through them is an estimate.

The constraints are those of the timing models as read in the slow session of
each mode, written out with every value resolved: each port delay names the
register that sign-off takes as the mean clock arrival at SS. They keep the
5 fF port loads and set no driving cell. The kit has one extraction rule set,
so the slow and fast parasitics are the same extraction under the two corner
names.

``make views-check`` checks the views. The abstract is compared with the GDS:
outline, every pin's layer and shape against the GDS pin shapes and labels
(supply straps by their connection to the labelled one), no obstruction over
the keep-out on M1 to M5 and none over a pin, and every drawn shape under the
abstract.

Each model is compared with OpenSTA's timing of the netlist, SPEF and
constraints at its corner and mode with our derates in force, the model
itself timed without derates as an instance with the same clocks and loads.
No setup or hold constraint and no latest clock-to-output of a model may be
more than 1 ps below the block's, and no earliest clock-to-output more than
1 ps above it. Pessimism is allowed, and the check states the largest
difference in each direction for every model. The tables hold the block's
timing exactly at their own loads and the 5 fF of our constraints falls
between two of them, so what remains is the interpolation. On the routed
block of release 1.2 (runs/016, variant eco, extracted parasitics) the
functional and shift models gave the same figures:

.. list-table::
   :header-rows: 1

   * - arcs
     - most optimistic, SS / FF
     - most pessimistic, SS / FF
   * - setup (470 arcs) and hold (464)
     - 0.001 / 0.001 ps
     - 0.001 / 0.001 ps
   * - latest clock-to-output (346 arcs)
     - 0.217 / 0.136 ps (``path_valid``, ``reg_rdata[25]``)
     - 0.007 / 0.044 ps
   * - earliest clock-to-output (346 arcs)
     - 0.006 / 0.041 ps
     - 0.197 / 0.122 ps (``path_valid``, ``reg_rdata[25]``)

The models of release 1.2 replace those of 1.1. The ports and their budgets
are unchanged, but every arc was measured again on the one-lane layout.

On a trial layout (wires estimated from placement), with 20 fF on every
output, the slow functional model was at most 0.35 ps optimistic, and with
60 fF 1.04 ps, between the table's 46 and 92 fF. A top that loads an output
far beyond 5 fF should allow about 1 ps for the interpolation.

Outline and pins
----------------

The outline is fixed: a die of 226.044 x 181.710 um around a core of
221.724 x 177.390 um, with a 2.160 um margin on every side. The frozen RTL
fills 51.75% of the core after synthesis at one lane (101,304 cells,
release 1.2).

Every signal pin has a fixed place from the pin map (``flow/pin_map.tcl``),
and the committed map ``flow/pin_map.csv`` holds each pin's edge, layer and
shape. The floorplan check fails on any layout whose pins differ from it. The
map changed from release 1.0, whose pins the flow placed anew in every
layout, and is fixed from release 1.1 on. Pins are 0.024 um wide and reach
0.240 um into the die, centred on M4 tracks on the west and east edges and on
M5 tracks on the south edge. Bus bits are 0.384 um (eight tracks) apart in
ascending bit order. Positions are pin centres in um along the edge from the
south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - positions (um)
   * - west
     - M4
     - ``obs_valid``, ``obs_ready``, ``obs_data[0]`` to ``obs_data[63]``
     - 22.812 to 47.772
   * - west
     - M4
     - ``task_valid``, ``task_ready``, ``task_data[0]`` to ``task_data[127]``
     - 79.980 to 129.516
   * - east
     - M4
     - ``path_valid``, ``path_ready``, ``path_data[0]`` to ``path_data[127]``
     - 99.996 to 149.532
   * - south
     - M5
     - ``rst_reg_n``
     - 27.996
   * - south
     - M5
     - ``clk_reg``
     - 30.012
   * - south
     - M5
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``reg_addr[11]``,
       ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 31.980 to 49.260
   * - south
     - M5
     - ``reg_ack``, ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 49.980 to 62.268
   * - south
     - M5
     - ``clk_core``
     - 113.004
   * - south
     - M5
     - ``rst_core_n``
     - 115.980
   * - south
     - M5
     - ``done_irq``
     - 139.980
   * - south
     - M5
     - ``scan_enable``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
     - 150.012 to 156.540
   * - north
     - none
     - no pin
     -
   * - supply
     - M7
     - 21 ``VDD`` and 21 ``VSS`` straps, vertical, over the whole height
     - 4.16 to 221.25

No other pin lies within 1.9 um (40 M5 tracks) of a clock pin: the nearest
are 1.968 um from ``clk_reg`` and 2.976 um from ``clk_core``.

Keep-out
--------

A 20 x 20 um area at the core's north-east corner, reaching to the die's
north and east edges, holds no rows, cells or pins and no wiring on M1 to
M5. The abstract leaves it open on M1 to M5. The top may place its thermal
sensor and process monitor there and route to them on M1 to M5. Over the
keep-out the block draws only its M6 and M7 straps.

Clocks
------

``clk_core`` runs at 1,066 MHz (938 ps), the SoC's LPDDR5X-8533 rate divided
by eight, so path beats reach the trajectory buffer without a crossing.
``clk_reg`` runs at 250 MHz and is asynchronous to it.
``clk_reg`` may stop between register accesses, outside a reset: the core uses
it only for the register port, and a query runs to its end with it stopped. In scan shift both run
at 200 MHz. Each clock pin drives its own tree. ``clk_core`` enters at the
middle of the south edge, and the SRAM macros hang on the register tree ahead
of the registers' mean, which pays for most of their 50 ps input hold. The
Cardinal-RRT specification (Clock tree) gives the tree's targets.

Insertion delay and skew at the registers on the routed block of runs/016
(release 1.2, variant eco), from the extracted wires, one corner a session
(``make clock-report``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ps)
     - skew (ps)
   * - ``clk_core``
     - SS
     - 322 / 343 / 370
     - 47.2
   * - ``clk_core``
     - TT
     - 235 / 253 / 275
     - 40.3
   * - ``clk_core``
     - FF
     - 187 / 202 / 223
     - 36.4
   * - ``clk_reg``
     - SS
     - 95 / 97 / 98
     - 2.9
   * - ``clk_reg``
     - TT
     - 68 / 69 / 70
     - 2.8
   * - ``clk_reg``
     - FF
     - 52 / 53 / 55
     - 2.9

The ``clk_core`` skew is over the specification's 30 ps at every corner and
is listed as open. The SRAM macros' clocks lead the register mean by 60 to
95 ps at SS, 48 to 70 ps at TT and 37 to 56 ps at FF, the goal hash and goal
node 1 most; sign-off's hold checks at the macros' inputs pass at every
corner.

The top balances its branch to each copy against the mean insertion delay.
The port budgets below count from that mean, so a top that meets them at the
clock pin need not know the tree.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside by two
flops of their own domain. They must be held with both clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 3 ``clk_reg`` cycles, whichever is longer
       (15.0 ns at the nominal clocks)
     - ends any query and path, clears CONTROL.RUN, returns the constants
       to their defaults and empties the obstacle list, and cancels a
       register access pending across it, which the port side acknowledges
       without effect
   * - ``rst_reg_n``
     - 3 ``clk_reg`` cycles
     - resets the register port's side of the handshake only; a query in
       progress goes on

Scan
----

Every flop except the reset and handshake synchronizers and the unused spare
flops is a scan flop, on eight chains. ``scan_enable`` selects shift, and ``scan_mode`` bypasses the
reset synchronizers so that the tester drives the resets. ASAP7's scan flop
has only an inverted output, so each chain inverts at every stage.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - length
   * - 0 to 6
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk_core``
     - 1,542 or 1,543
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_reg``
     - 87

The 10,883 scan flops are stitched by location after placement, each chain
starting and ending on a flop of the free clock tree, and reordered by clock
leaf after the tree. Shift runs at 5.0 ns on both clocks, and the shift
timing models (``cardinal_rrt_shift_*.lib``) time the chain ports. The
synchronizers are left out of the chains and must be covered by the top's
own tests of the resets and the register port. From release 1.3 the block
also holds 156 spare flops (``spare_gNNN_flop_0`` and ``_1``) with clock,
scan enable and scan input tied low. They are on no chain and hold no state
that a test can see. A spare flop that a later metal-only change puts to use
joins a chain, and the chain lengths above then grow by one for each.

Port timing
-----------

The block's port budgets are counted from the mean clock arrival at its
registers, with a BUFx4 driver and 5 fF of load on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``task_*``, ``obs_*``
     - ``clk_core``
     - 420 ps in and out (the scene block is adjacent)
   * - ``path_*``
     - ``clk_core``
     - 515 ps in and out (the trajectory generator is across the die)
   * - ``done_irq``
     - ``clk_core``
     - 470 ps
   * - ``reg_*``
     - ``clk_reg``
     - 1.8 ns in and out
   * - every port in ``shift``
     - both at 5.0 ns
     - 2.0 ns

Power
-----

The block's supply pins are its M7 straps, 21 for each net. M8 and M9 are
left empty for the top's mesh, which must land on the M7 straps. Our static
IR-drop analysis assumes the top's M8 straps alternate VDD and VSS every
10 um across the block, so that each net is fed where one of its M8 straps
(20 um apart) crosses one of its own M7 straps. On that feed the drop stays
within 2% of the supply, the block's own share, at the workload's power.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at TT on the workload
     - 61.28 mW, of which the SRAMs' stated power (38.49 mW) is an estimate
       (65.44 mW at two lanes, release 1.1)
     - runs/016, variant eco
   * - static IR drop, VDD and VSS
     - 1.20% (8.42 mV) and 1.03% (7.21 mV), both at the obstacle macro
     - runs/016, variant eco

The flow's own final report reads a larger drop on the same layout (50.2 mV,
7.97%, on VDD and 26.2 mV, 4.16%, on VSS). It analyses the slow corner at
0.63 V with 217 mW from the tool's default switching activity, 3.5 times the
workload's power, and
feeds the grid at the tool's default points rather than at the top's M8
crossings. It is not the sign-off figure.

Rebuilding the views
--------------------

``make views`` writes every view of the variant that sign-off names
(``SIGNOFF_VARIANT``), or of the database given in ``VIEWS_DB``,
``VIEWS_SPEF`` and ``VIEWS_GDS``, in about a quarter of an hour, most of it
measuring the block's derated port timing for the models. ``make
views-check`` compares them with the layout and with the block's timing,
and ``make views-check-spoiled`` shows both checks failing on spoiled
copies.

Software
--------

Software loads the joint limits, link constants, step size, seed and goal-bias
count, and the obstacle list, then sets CONTROL.RUN and sends tasks. A core
reset clears CONTROL.RUN and empties the obstacle list, so software must
reload the scene after it.

From release 1.2 the block has one collision lane, and CONFIG (0x02C) reads
1. A full check of 64 obstacles takes 1,024 cycles, twice the two-lane
figure, and the workload averages 1,061 cycles for each 1,024 sphere-obstacle
pairs against 552 in release 1.1, so one engine validates about half as
many configurations in a given time. Planning software that budgets a query
by its pair count must use the one-lane figure. The pins, the register map
apart from CONFIG, and the protocols are those of release 1.1.
