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
counted twice. ``write_timing_model`` leaves out the derates of our
constraints (5% early and late, 10% on the SRAM macros): the top applies its
own, and the models' setup, hold and clock-to-output figures are the block's
at the corner without them. The SRAM macros have typical views only, so every
timing figure that passes through them is an estimate.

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
abstract. Each model is compared with OpenSTA's timing of the netlist, SPEF
and constraints at its corner and mode, the model itself timed as an instance
with the same clocks and loads. Setup and hold must agree within 1 ps, and do
to 0.001 ps. Clock-to-output delays must agree within 10 ps: a model's output
table is its driver's at the lumped load, and the resistance of a long port
wire shields part of the top's load from the driver, which puts the model
early, by 8.8 ps at FF on ``done_irq`` in the layout checked so far.
Against the block timed with our derates, the models are up to 48 ps
optimistic; the top's derates must cover the block's paths as well as its own.

Outline
-------

The core is sized so that standard cells and macros fill 52% of it after
synthesis, at 1.25:1, with a 2.160 um margin on every side. For the frozen
RTL that gives a core of 221.724 x 177.390 um and a die of 226.044 x
181.710 um. The layout that has been signed off so far comes from the RTL
before the last sequencer change and is 225.720 x 181.440 um.

Clocks and resets
-----------------

``clk_core`` runs at 1,066 MHz (938 ps), the SoC's LPDDR5X-8533 rate divided
by eight, so path beats reach the trajectory buffer without a crossing.
``clk_reg`` runs at 250 MHz and is asynchronous to it. Both resets are
asynchronous at the pins and are synchronized inside. The top must hold
``rst_core_n`` low for at least 16 ``clk_core`` cycles and 3 ``clk_reg``
cycles, whichever is longer, and ``rst_reg_n`` for at least 3 ``clk_reg``
cycles, with both clocks running.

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

The block's supply pins are M7 straps. M8 and M9 are left empty for the top's
mesh, which must land on the M7 straps. Our static IR-drop analysis feeds the
grid at the assumed crossings of the top's M8 straps with the block's M7
straps, and holds the drop to 2% of the supply, the block's own share.

Keep-out
--------

A 20 x 20 um area at the block's north-east corner holds no cells and no M1 to
M5 wiring, for the top's thermal sensor and process monitor.

Software
--------

Software loads the joint limits, link constants, step size, seed and goal-bias
count, and the obstacle list, then sets CONTROL.RUN and sends tasks. A core
reset clears CONTROL.RUN and empties the obstacle list, so software must
reload the scene after it.
