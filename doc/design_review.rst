Cardinal-RRT design review
==========================

The plan was reviewed against the requirements before design work began, and
again once the specification was written. Each finding below is a concrete
case that breaks the plan, with the fix now in the specification and the
testbench run or flow run that covers it. Bench runs are named by their
plusarg (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Query n joins and raises ``done_irq``, and query n+1 starts at once.
       It clears the hash tables and writes new roots while n's goal segment
       is still on the stack in the goal hash macro and ``path_ready`` is low,
       so the remaining beats carry foreign nodes, and software can read
       n+1's status as n's.
     - A query owns the engine from its goal beat to its last path beat.
       ``done_irq`` rises after the last beat, and ``task_ready`` stays low
       while a query or path runs and while DONE is set.
     - ``backpressure``: back-to-back tasks with ``path_ready`` held low
   * - R2
     - high
     - A core reset between a task's two beats makes the scene block's goal
       beat look like a start, so every later query pairs goal(n) with
       start(n+1). A core reset in mid-path cuts a path that the receiver
       joins to the next one.
     - Bit 112 marks the goal beat. A goal beat with no start held is
       dropped and counted. Path beats carry first and last flags.
     - ``reset_task``: core reset between the beats and in mid-path
   * - R3
     - high
     - A core reset alone returns the constants to their defaults and empties
       the obstacle list, yet ``task_ready`` rises in the first cycle after
       the reset and a task runs against an empty scene.
     - CONTROL.RUN is cleared by the core reset and ``task_ready`` is low
       while it is clear.
     - ``reset_task``: a task offered in the first cycle after a core reset
   * - R4
     - high
     - Checks stopped early by a hit hide overhead in a cycles-per-check
       figure, and a 256-cycle hash clear uses the margin of a short query.
     - ``validate_cycles`` counts busy cycles per 1,024 pairs tested, from a
       status counter. Hash tables are emptied in one cycle through the
       occupied vectors.
     - ``workload``: prints the figure, held to 1088 / lanes
   * - R5
     - high
     - With limits of +/-170 degrees and a step of 40 degrees, a step from
       +165 toward -165 wraps by +30 degrees and lands inside the limits, so
       the arm is moved through its joint stop.
     - Steps are computed from the lower limit, so they never cross the arc
       outside the limits.
     - ``limits``: samples across the gap and steps at each limit
   * - R6
     - medium
     - A synchronous reset does not reach flops behind a clock gate whose
       enable is low during reset.
     - Control flops reset synchronously, datapath flops have none, and each
       gate whose group holds a reset flop has the reset in its enable.
     - Gate-level runs from random and all-ones starts; the four-state
       simulation after a reset of minimum length
   * - R7
     - medium
     - A young tree fills a few of the 256 buckets, so most samples find an
       empty bucket and neighbourhood, and a fallback to the newest node turns
       the tree into a random walk.
     - An empty bucket falls back to the occupied face neighbours and then to
       a whole-tree scan, which gives the exact nearest.
     - ``search``: queries that need the scan, checked beat for beat
   * - R8
     - low
     - With one draw count for both trees and an even N, only one tree ever
       gets the biased sample.
     - Each tree counts its own samples.
     - ``bias``: N = 2 and N = 3
   * - R9
     - low
     - At three lanes a check takes six passes (384 cycles) against a target
       of 363.
     - Lanes are 1, 2 or 4, and the throughput target is 1088 / lanes.
     - Trial synthesis record in runs/
   * - R10
     - medium
     - Supply wiring was allowed up to M9, which the top's mesh owns.
     - The top supply layer is M7.
     - Sign-off routing and grid checks
   * - W1
     - watch
     - Macro input hold at FF with the macros' clock about 40 ps early there,
       against a 50 ps hold requirement.
     - Measure on the first placed and clocked run, and adjust the macro
       branch before adding buffers.
     - Clock-tree run record (runs/004): at FF the macro clocks lead by 8.5
       to 24.5 ps and the worst macro input hold is +29.7 ps, so no buffer
       was needed. In the full run (runs/005) they lead by 21 to 42 ps and
       the worst is +19.4 ps before repair. Sign-off on the routed block
       reads +10.3 ps at FF for the worst macro input (u_obstacles wd_in[5]),
       with the 50 ps requirement included. Release 1.1 (runs/013): the
       worst macro input hold at FF is -1.9 ps before the tree stage's
       repair and +10.6 ps after it; on the routed block the macro clocks
       lead by 21.8 to 60.4 ps at FF, four of the obstacle macro's write
       data inputs were under the ECO's 5 ps hold margin and were repaired
       by threshold swaps, and sign-off hold passes at every corner.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R11
     - high
     - An obstacle overlaps the arm at the goal but not one step away from
       it. The goal becomes a root without a check, the start tree connects
       to the goal tree's first node, and a path starting in collision is
       reported as found. A start or goal outside the limits passes the same
       way.
     - Both roots are validated (limits, then collision) before the first
       iteration. A failure ends the query with INVALID_ENDPOINT, no path
       and ``done_irq``.
     - ``protect``: goal inside an obstacle
   * - R12
     - high
     - A core reset lands after the core has performed a CONTROL.RUN write
       but before ``reg_ack`` reaches the master. The master keeps
       ``reg_req`` high, and the idle core sees the level and performs the
       write again, so the engine runs against an empty scene.
     - The port side cancels a request pending across a core reset and
       acknowledges it without effect afterwards. The core side takes a new
       request only after it has seen the request level low.
     - ``resets``: RUN write with a core reset before the acknowledge
   * - R13
     - high
     - OBS_CLEAR written during a query empties the list, so every later
       check passes. Writes to limits or constants mix two models in one
       tree.
     - Guarded registers ignore writes while a query runs and set
       STATUS.REJECTED.
     - ``protect``: guarded writes during a query
   * - R14
     - high
     - The scene block is reset after a start beat and sends start B and
       goal B. Taking start B as the goal, or dropping it, plans a path from
       the stale start.
     - A start beat always replaces the held start, and only a goal beat
       completes a task.
     - ``reset_task`` and ``protect``: a start beat sent twice
   * - R15
     - medium
     - The next extend's search is not overlapped with the current check, and
       a whole-tree scan that reads one node a cycle averages 90 cycles per
       extend, so a validation takes more than 544 cycles.
     - Nodes are interleaved over the two node macros by index bit 0, so a
       scan reads two nodes a cycle. The search, step and check still run one
       after another: the overlap is not built, and the figure is open.
     - ``workload``: the measured figure, listed as open
   * - R16
     - medium
     - A full bucket keeps its first six nodes, so a new node in it is never
       found and later samples there repeat the same extension.
     - A full bucket replaces its oldest slot through a replacement pointer
       kept in the bucket word.
     - ``search``: a bucket that fills; model self-test

Prepared extend
---------------

After the RTL freeze, the throughput goal was still missed (563 against 544).
The plan to prepare the next extend during the current check and to stop the
kinematics on a hit without draining it was reviewed from the specification
alone before any RTL was written. Every case was worked by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - fault
     - An extend check hits in pass 6 or 7 while the connect's step writes Q,
       or a connect check hits in slot 0 while the next step writes Q. The
       prepared Q write and the kinematics start meet a running step, so port
       2 has two writers or the kinematics reads a mixed Q.
     - The prepared start waits until no step runs. An assertion forbids two
       writers on port 2.
     - ``hits``: hits in the first and last slot of extend and connect
       checks, 63 hits in pass 6 or 7
   * - T2
     - fault
     - An extend check hits while the connect's search of tree B runs. The
       next preparation starts on the other tree and takes the stale search's
       done as its own.
     - A search starts only while the search unit is idle, and its done
       belongs to the unit that started it.
     - ``hits``: 292 hits in short checks; ``nearest``
   * - T3
     - fault
     - After a hit the next iteration starts from the prepared extend and
       requests a draw. The preparation for the iteration after it reads the
       sampler before that draw is complete.
     - The key is loaded only once the requested draw is complete.
     - ``workload`` and ``hits``: every path and counter equal to the model
   * - T4
     - fault
     - GOAL_BIAS 2 makes every second sample of a tree biased. A prepared
       iteration that always requests a draw shifts every later random
       sample.
     - The prepared start makes exactly the sampler request that the serial
       path makes, and the sampler decides the bias at the request.
     - ``hits``: goal bias 0 to 3, 114 biased samples after a hit
   * - T5
     - fault
     - The connect's next kinematics starts in the cycle that shows the hit,
       the check's stop misses it, and the prepared start is taken while the
       unit is busy.
     - The fast start requires that no start went out in the hit cycle and
       that the prepared step is nonzero and in limits, or the abort path
       runs first. An assertion forbids a start while the unit runs.
     - ``hits``; the assertion, run in a Verilator build with assertions on
       all nine earlier runs
   * - T6
     - fault
     - A check starts one cycle after a hit while the old check's slots are
       still in the lanes, and they add pairs or a stale hit to the new
       check.
     - The check drops the slots in flight at a hit and the pass handshake
       restarts on stop and start. An assertion forbids a check start while
       slots are in flight.
     - ``hits``: PAIRS equal to the model on every query
   * - T7
     - fault
     - Tree A fills, or the iteration limit is reached at a hit, while a
       prepared search or step runs. The query ends and the next query's
       first search takes the stale result.
     - The query's end waits until the search and step units are idle, and
       inserts wait for the preparation's search and node load.
     - ``hits``: TREE_FULL in a long connection, 11 queries ending on the
       iteration limit after a hit, back-to-back queries
   * - T8
     - risk
     - The node taken for the next extend after an insert comes from a
       register that the next iteration may already have reloaded.
     - Every insert into tree B makes the preparation search again and read
       its node from the macro, so no held copy is used.
     - ``nearest``: inserts into the key's bucket, a neighbour, an empty key
       bucket, a full bucket with and without eviction, equal distances
   * - T9
     - risk
     - With few obstacles or long scans the shared units meet, and at one or
       four lanes pass 0 takes 35 or 52 cycles.
     - Arbitration as in T2 and T7.
     - ``hits``: 1 to 4 obstacles at two lanes. One and four lanes are not
       run, since the bench runs at the synthesized lane count
   * - T10
     - risk
     - The prepared start writes joint 0 in the start cycle and the others
       after it, and a joint read before it is written gives a stale Q.
     - Q is written one joint a cycle from the start, ahead of the
       kinematics' reads. An assertion compares each write with the cycles
       since the start.
     - The assertion, in the Verilator build with assertions; it checks the
       cycle, not the address read
   * - T11
     - risk
     - A stop without drain leaves angles in the CORDIC, and a 16-cycle reset
       is shorter than its 20 stages.
     - The flush clears every stage's valid, the valids keep their reset, and
       the unit stays busy five cycles after a stop to cover the last MAC
       writes.
     - ``restarts``: core resets at 18 offsets; fk unit bench
   * - T12
     - question
     - The extend-hit path could keep the four abort cycles (553 instead of
       552).
     - The measured figure is 552.
     - ``workload``
   * - T13
     - question
     - The arithmetic of the plan.
     - Measured busy cycles 408,310 for 756,516 pairs.
     - ``workload``
   * - T14
     - fault
     - Starting the next check's stream before a passing check's result
       counts slots of a second check when the insert fills the tree.
     - The early stream is not built. ``validate_cycles`` stays open at 552.
     - Not applicable
   * - T15
     - risk
     - Very short checks need more than one bit to tell checks in flight
       apart.
     - As T14.
     - Not applicable
   * - T16
     - risk
     - The specification and the timing of the new key multiplexer must
       follow the change.
     - The specification's microarchitecture section describes the prepared
       extend and the stop. Timing is judged at placement.
     - The placement of this RTL

One collision lane
------------------

The change of ``COLLISION_LANES`` from two to one was reviewed against the
requirements and the specification alone, with worked cases at one lane for
the pass schedule, the kinematics' overlap with a check of 16 passes, the
sphere-load hold-off, the check tag, the prepared extend, the register file's
read fan-out and the floorplan. The review found no functional fault. Its
findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - low
     - At one lane nothing writes register-file entries 36 to 47, so 192
       scan flops, 12 clock gates and their inputs to the six read
       multiplexers do no work.
     - Kept, because the file has 48 entries at every lane count and the
       RTL still builds at two and four. The specification's register-file
       table marks the entries unused at one lane.
     - Synthesis of the one-lane RTL (runs/015)
   * - L2
     - low
     - The check's second sphere-load cycle presents entry 36 on port 5 and
       drops the data. The entry is never written, so a four-state run sees
       X on port 5 in that cycle.
     - Kept, because the data is never captured. The specification states
       it.
     - ``make xprop`` on the one-lane RTL: 0 unknown control outputs
   * - L3
     - low
     - ``rrt_regs`` takes the lane count and never uses it, and no register
       reports it, so software cannot derive the cycle target of 1088 / L
       from the block.
     - A read-only CONFIG register at 0x02C reports L in bits 2:0. The
       testbench reads it for the lane figure of the throughput goal.
     - ``protect`` (CONFIG read, write ignored), ``resets`` (reset value),
       ``workload`` (``FIGURE collision_lanes 1``)
   * - L4
     - medium
     - The kinematics' last pass is ready 216 cycles after the start at one
       lane, against the 144 that the specification gave for two.
     - The specification gives the figure for each lane count.
     - Kinematics unit bench at one lane (pass 15 ready after 216 cycles)
   * - L5
     - medium
     - The throughput section gives 512 cycles a check, a target of 544 and
       a 32-cycle margin, the two-lane values, and states that the figure
       misses its target.
     - Rewritten for one lane: 1,024 cycles a check, a target of 1,088 and
       a 64-cycle margin, with the measured figure.
     - ``workload``: ``validate_cycles`` 1,061
   * - L6
     - low
     - The register-file table, the placement text and the planned size
       still describe two lanes. The sphere-load hold lasts eleven cycles,
       not the ten stated.
     - Rewritten for one lane, with the one-lane synthesis count and the
       ground that the second lane took.
     - Synthesis and placement of runs/015

The review's worked cases of the pass schedule, the overlap, the hold-off,
the check tag and the counter widths found them sound at one lane. The guard
that stops a finished check from loading the next configuration's pass 0
(``load_pass < PASSES``) now matters where it never did at two lanes, and the
bench's runs pass through it. The review's own throwaway benches are not part
of the project. The eleven-cycle hold was measured there only, and no project
test checks its length.

Not changed
-----------

* The IR-drop limit stays 2% of the supply. The requirement gives it as the
  block's own share, and the top's mesh drop is budgeted by the SoC.
* The locked cell count stays a ceiling of 100,000 on synthesis, because
  synthesis settings alone move the count by half. The planned size is about
  100,000 cells at one lane, as the specification gives it (Sizes), and the
  counts of each build are tracked in runs/.
