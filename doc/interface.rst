Cardinal-RRT interface
======================

This note gives what is seen at the ports and registers of ``cardinal_rrt``.
Formats and the algorithm are in the specification (*Cardinal-RRT
specification*). Every transfer on a valid/ready port happens on a rising edge
of ``clk_core`` with both valid and ready high. A source holds valid and its
data from the cycle valid rises until the beat is taken; the block does so on
the path port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register-port clock
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     - register-port reset, active low
   * - ``task_valid``, ``task_ready``
     - in, out
     - 1
     - core
     - west
     - task handshake
   * - ``task_data``
     - in
     - 128
     - core
     - west
     - task beat
   * - ``obs_valid``, ``obs_ready``
     - in, out
     - 1
     - core
     - west
     - obstacle handshake
   * - ``obs_data``
     - in
     - 64
     - core
     - west
     - obstacle beat
   * - ``path_valid``, ``path_ready``
     - out, in
     - 1
     - core
     - east
     - path handshake
   * - ``path_data``
     - out
     - 128
     - core
     - east
     - path beat
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - reg
     - south
     - request level, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - reg
     - south
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - south
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``done_irq``
     - out
     - 1
     - core
     - south
     - query finished, held until cleared
   * - ``scan_enable``, ``scan_mode``
     - in
     - 1
     - 
     - south
     - shift enable; test mode (synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - 
     - south
     - scan chains 0 to 7

Every output comes straight from a flop. ``scan_enable`` and ``scan_mode`` are
0 in functional operation.

Task port
---------

A task is two beats. A beat with bit 112 clear is a start beat and a beat with
bit 112 set is a goal beat. Bits 111:0 hold a configuration and bits 127:113
are ignored.

* A start beat replaces any start already held.
* A goal beat with a start held begins a query with that start and this goal,
  in the cycle after the transfer, and the held start is released.
* A goal beat with no start held is dropped and counted in DROPPED_BEATS, so
  that a reset of one side never pairs a goal with another task's start.

``task_ready`` is registered. It is high when the core is out of reset,
CONTROL.RUN is set, no query or path is in progress and STATUS.DONE is clear,
following those conditions one cycle later, and it falls in the cycle after a
goal beat that begins a query is taken; a dropped goal beat leaves it high.

Obstacle port
-------------

An obstacle beat is one sphere: x in bits 15:0, y in 31:16, z in 47:32 and the
radius in 63:48. Beats fill the list in order from entry 0. ``obs_ready`` is
registered in the same way. It is high when the core is out of reset, no query
is in progress and fewer than 128 obstacles are held, so a 129th beat waits
until the list is cleared.
An obstacle taken in the same cycle as a goal beat belongs to that query's
scene.

Path port
---------

A path beat holds a configuration in bits 111:0, the first-beat flag in bit
126 and the last-beat flag in bit 127. Bits 125:112 are zero. A path runs from
the goal to the start, and a receiver drops a path that has no last beat
before the next first beat, which is what it sees after a core reset in
mid-path. ``path_ready`` may be held low for any time; the query then waits,
and keeps the engine.

Interrupt
---------

``done_irq`` rises when a query ends: after its last path beat is taken, or at
once for an outcome with no path. After a path, STATUS.DONE is set and
``done_irq`` rises at the third ``clk_core`` edge after the edge at which the
last path beat is taken. It stays high until software writes 1 to
IRQ.DONE or the core is reset.

Register port
-------------

The register port is a four-phase level handshake on ``clk_reg``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them until ``reg_ack`` rises. It then lowers ``reg_req``, and ``reg_ack``
falls after it. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
The master must not raise ``reg_req`` again until ``reg_ack`` has fallen. If
the core is reset while ``reg_ack`` is high, ``reg_ack`` falls at the third
``clk_reg`` edge after ``rst_core_n`` falls, the access counts as done, and the
master lowers ``reg_req`` as usual.

``reg_ack`` rises at most four ``clk_reg`` and five ``clk_core`` cycles after
``reg_req`` rises, and falls at most four ``clk_reg`` and three ``clk_core``
cycles after ``reg_req`` falls, with one cycle of each clock more where a
synchronizer resolves late: the request is captured at the port, passes a
two-flop synchronizer into the core, is taken and performed, and the
acknowledge level passes a two-flop synchronizer back to the ``reg_ack`` flop.
Registers are 32 bits at byte addresses that are multiples of 4; address bits
1:0 are ignored. Reads of unlisted addresses return 0 and writes to them are
ignored.

Register map
------------

Access: RW read-write, RO read-only, W1C write 1 to clear, WO write-only
(reads 0). A *guarded* register is ignored when written while STATUS.BUSY is
set, and the write sets STATUS.REJECTED instead.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x43525254
     - block identifier
   * - 0x004
     - CONTROL
     - RW
     - 0
     - 0: RUN
   * - 0x008
     - STATUS
     - RO
     - 0
     - 2:0 OUTCOME, 4 BUSY, 5 DONE, 6 REJECTED, 26:16 PATH_LENGTH
   * - 0x00C
     - IRQ
     - W1C
     - 0
     - 0: DONE, 1: REJECTED (reads 0)
   * - 0x010
     - OBS_CLEAR
     - WO, guarded
     - 
     - any write empties the obstacle list
   * - 0x014
     - OBS_COUNT
     - RO
     - 0
     - 7:0 obstacles held (0 to 128)
   * - 0x018
     - STEP_SIZE
     - RW, guarded
     - 0x0400
     - 15:0 step S in angle units
   * - 0x01C
     - GOAL_BIAS
     - RW, guarded
     - 0
     - 7:0 N (0 turns the bias off)
   * - 0x020
     - ITER_LIMIT
     - RW, guarded
     - 0x0400
     - 15:0 iteration limit (0 is 65,536)
   * - 0x024
     - SEED_LO
     - RW, guarded
     - 1
     - seed bits 31:0
   * - 0x028
     - SEED_HI
     - RW, guarded
     - 0
     - seed bits 63:32
   * - 0x02C
     - CONFIG
     - RO
     - L
     - 2:0 collision lanes L of the build (``COLLISION_LANES``, 1 in this block)
   * - 0x030
     - ITERATIONS
     - RO
     - 0
     - 16:0 iterations begun by the last query
   * - 0x034
     - NODES
     - RO
     - 0
     - 9:0 start-tree nodes, 25:16 goal-tree nodes
   * - 0x038
     - PAIRS
     - RO
     - 0
     - sphere-obstacle pairs tested by the last query
   * - 0x03C
     - DROPPED_BEATS
     - RO
     - 0
     - 15:0 goal beats dropped, saturating
   * - 0x100 + 4j
     - LIMIT_j (j = 0..6)
     - RW, guarded
     - 0x7FFF8000
     - 15:0 lower, 31:16 upper limit of joint j
   * - 0x200 + 8i
     - JOINT_OFFSET_i (i = 0..6)
     - RW, guarded
     - 0
     - 15:0 a, 31:16 d
   * - 0x204 + 8i
     - JOINT_TWIST_i (i = 0..6)
     - RW, guarded
     - 0x00004000
     - 15:0 cos alpha, 31:16 sin alpha
   * - 0x300 + 8k
     - SPHERE_XY_k (k = 0..15)
     - RW, guarded
     - 0
     - 15:0 ox, 31:16 oy
   * - 0x304 + 8k
     - SPHERE_ZR_k (k = 0..15)
     - RW, guarded
     - 0
     - 15:0 oz, 31:16 radius

OUTCOME codes: 0 none, 1 PATH_FOUND, 2 TREE_FULL, 3 ITER_LIMIT,
4 INVALID_ENDPOINT. STATUS.BUSY is set from the cycle after a goal beat
begins a query until the query ends, and STATUS.DONE mirrors ``done_irq``.
OUTCOME, ITERATIONS, NODES, PAIRS and PATH_LENGTH are cleared when a query
begins and hold their final values after it ends; read during a query,
ITERATIONS, NODES, PAIRS and PATH_LENGTH count up as the work is done, and
OUTCOME reads 0 until the outcome is decided in the query's last cycles. Reserved bits read 0. The reset values of the limits and
twists accept every angle as inside the limits and give zero twist. Because
steps are measured from the lower limit, a joint with the reset limits never
steps across 180 degrees (0x7FFF to 0x8000), so software sets real limits
before a query.

Software loads the constants and obstacles, sets CONTROL.RUN, and then sends
tasks. After ``done_irq`` it reads STATUS and the counters and writes 1 to
IRQ.DONE, which lets the next task in.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - Every core register returns to its reset value, CONTROL.RUN included,
       and the obstacle list, the held start and any query or path are
       dropped. ``task_ready``, ``obs_ready``, ``path_valid`` and
       ``done_irq`` fall at the third ``clk_core`` edge after ``rst_core_n``
       falls, and ``reg_ack`` at the third ``clk_reg`` edge after it; all
       stay low while the core is in reset. A register access
       pending on the port side is acknowledged without effect once the core
       is out of reset (read data 0). An access that the port side had begun
       when it saw the core reset is acknowledged without effect once the core
       is out of reset (read data 0). An access raised while the reset is
       seen waits and is performed after it.
   * - ``rst_reg_n`` alone
     - The port side returns to idle and ``reg_ack`` falls at the third
       ``clk_reg`` edge after ``rst_reg_n`` falls. The core side sees the
       request fall and returns its acknowledge to idle. A write the core had
       already performed stays done. The master lowers ``reg_req`` while
       ``rst_reg_n`` is low; a ``reg_req`` still high after the reset is taken
       as a new request, and an access cut by the reset may or may not have
       been performed.
   * - both
     - Both of the above.

The minimum lengths are in the specification: ``rst_core_n`` low for 16
``clk_core`` cycles and 3 ``clk_reg`` cycles, whichever is longer, and
``rst_reg_n`` for 3 ``clk_reg`` cycles. Each port may be used in the first
cycle after its reset ends; a task or obstacle offered then waits for its
ready, which stays low until CONTROL.RUN is set again (for tasks).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a bucket insert and a search of the same bucket
     - The sequencer runs them one after the other, so a search sees every
       insert that the algorithm orders before it.
   * - two register-file writes to one entry in a cycle
     - Never issued; the bench asserts it.
   * - obstacle beats and a query
     - ``obs_ready`` is low during a query, so the scene is fixed from the
       cycle after the goal beat. A beat taken in the goal beat's cycle is
       part of the scene.
   * - OBS_CLEAR and an obstacle beat in one cycle
     - The list is emptied and the beat becomes entry 0.
   * - a register write and a goal beat in one cycle
     - The write takes effect before the query begins.
   * - a guarded write during a query
     - Ignored, and STATUS.REJECTED is set, so a query sees one scene and one
       set of constants.
   * - a register access and a core reset
     - The pending access is acknowledged without effect after the reset
       (read data 0) and is never replayed. The core side takes a new request
       only after it has seen the request level low.
   * - the path stack and the next query
     - A query keeps the engine until its last path beat is taken, and
       ``task_ready`` stays low while DONE is set, so the next query cannot
       overwrite the stack or the status.
   * - a goal beat where a start is expected
     - Dropped and counted.
   * - a start beat where a goal is expected
     - It replaces the held start.
   * - a 129th obstacle
     - Waits, because ``obs_ready`` is low while 128 are held.
   * - IRQ.DONE written while a query runs
     - No effect on the running query; DONE is set again when it ends.
