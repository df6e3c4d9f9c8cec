Cardinal-RRT specification
==========================

Cardinal-RRT is one RRT-Connect motion-planning engine of the arm controller
SoC. It takes a start and a goal configuration of a seven-joint arm, grows one
tree from each, and returns a collision-free path one node per beat, from the
goal to the start. The block is a flat hard macro (level ``cardinal_rrt``) with
seven SRAM macros, clocked at 1,066 MHz (``clk_core``, 938 ps) with a register
port on its own 250 MHz clock (``clk_reg``).

The ports and registers, and every case where two requests meet on one address
or resource, are specified in the interface notes (*Cardinal-RRT interface*).
This document gives the formats, the algorithm as the reference model computes
it, the microarchitecture, the clocks and resets, and the floorplan.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - joint angle
     - 16-bit binary angle, 2^16 units per turn, unsigned in storage
   * - configuration
     - seven joint angles, joint *j* in bits 16j+15:16j (112 bits)
   * - position, offset
     - 16-bit two's complement, 1/4096 m per unit (range +/-8 m)
   * - radius
     - 16-bit unsigned, 1/4096 m per unit
   * - rotation term, sine, cosine
     - Q1.14 two's complement (16384 is 1.0)
   * - squared distance
     - exact unsigned integer, 34 bits

The arithmetic helpers below are used throughout. ``>>`` is an arithmetic
(flooring) shift.

* ``sat16(v)`` clamps *v* to -32768..32767.
* ``rnd(p)`` divides a product by 2^14 and rounds to nearest with ties away
  from zero: ``(p + 8192) >> 14`` for p >= 0, and ``-((-p + 8192) >> 14)`` for
  p < 0.
* ``mulr(x, y) = sat16(rnd(x * y))`` for 16-bit signed *x* and *y*.
* A sum of products is accumulated left to right, saturating after every
  term: ``acc = sat16(acc + term)``.
* ``wrap(v)`` maps a difference of two angles to -32768..32767:
  ``((v + 32768) mod 65536) - 32768``.

CORDIC
~~~~~~

Sine and cosine come from a 16-iteration rotation-mode CORDIC on an 18-bit
datapath, exact as below. The angle table holds
``ATAN[i] = round(atan(2^-i) * 65536 / (2 pi))`` for i = 0..15, that is 8192,
4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0. The gain
constant is ``K = 9949`` (0.60725 in Q1.14).

#. Take the angle as signed, t = theta - 65536 if theta >= 32768.
#. If t >= 16384 or t < -16384, add or subtract 32768 to bring it into
   -16384..16383 and remember to negate the result.
#. Start with x = K, y = 0, z = t.
#. For i = 0..15: if z >= 0, ``x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]``;
   otherwise ``x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]``.
#. Negate x and y if step 2 asked for it. cos = sat16(x), sin = sat16(y).

The flooring shifts and the integer angle table leave an error of up to about
11 LSB against the exact sine and cosine (cos 0 gives 16383 and sin 0 gives 4),
which is well inside the position resolution the collision check needs.

Kinematics
~~~~~~~~~~

The arm is a chain of seven revolute joints in Denavit-Hartenberg form,
T_i = Rz(theta_i) Tz(d_i) Tx(a_i) Rx(alpha_i). Each joint has four constants in
the register bank: the offsets ``a`` and ``d`` (position units) and the twist
as ``cos alpha`` and ``sin alpha`` (Q1.14). The base frame is R = identity
(16384 on the diagonal) and p = 0. Rows are indexed r = 0..2 and columns 0..2.

For each joint i = 0..6, with (c, s) = CORDIC(q_i), ns = sat16(-s) and
nsa = sat16(-sin alpha_i), and for every row r, using the values of R from
before each numbered step:

#. ``R[r][0] = mulr(R[r][0], c) + mulr(R[r][1], s)`` and
   ``R[r][1] = mulr(R[r][0], ns) + mulr(R[r][1], c)``
#. ``p[r] = p[r] + mulr(R[r][2], d_i) + mulr(R[r][0], a_i)``, with R[r][0] from
   step 1
#. ``R[r][1] = mulr(R[r][1], cos alpha_i) + mulr(R[r][2], sin alpha_i)`` and
   ``R[r][2] = mulr(R[r][1], nsa) + mulr(R[r][2], cos alpha_i)``

Every sum is accumulated left to right with saturation. The frame after joint
i carries the link spheres of link i: spheres 2i and 2i+1 for i = 0..5, and
spheres 12 to 15 on link 6, the wrist and tool. A sphere k has an offset
(ox, oy, oz) in its link frame and a radius, and its centre is

``centre[r] = p[r] + mulr(R[r][0], ox) + mulr(R[r][1], oy) + mulr(R[r][2], oz)``

again accumulated left to right with saturation.

Collision
~~~~~~~~~

An obstacle is a sphere (x, y, z, radius). A link sphere with centre c and
radius rs hits an obstacle o with radius ro when
``(cx-ox)^2 + (cy-oy)^2 + (cz-oz)^2 < (rs + ro)^2``, both sides exact.

A check of configuration Q runs 16 / L passes, where L is ``COLLISION_LANES``
(1, 2 or 4). In pass p, lane l tests sphere L*p + l against obstacles 0 to n-1
in order, all lanes on one obstacle a cycle. The check stops at the first
obstacle slot in which any lane hits. The status counter of pairs tested grows
by L for each obstacle slot tested, up to and including the slot that hit, so
a check with no hit adds 16 n. With n = 0 every check passes and adds nothing.

Validation of a configuration is the joint-limit check and then, only if that
passes, the collision check. Joint j of Q is inside its limits when
``(q_j - lower_j) mod 2^16 <= (upper_j - lower_j) mod 2^16``.

Algorithm
---------

A query has a start tree and a goal tree, each of up to 512 nodes. A node is a
configuration and the index of its parent. Node 0 of each tree is its root and
is its own parent. A parent's index is always lower than its child's, so every
walk toward a root ends.

Sampler
~~~~~~~

The sampler is a 64-bit xorshift generator, loaded from the seed registers at
the start of each query (a zero seed is replaced by ``0x9E3779B97F4A7C15``). One
draw is ``s ^= s << 13; s ^= s >> 7; s ^= s << 17`` on 64 bits. A random sample
takes two draws: joints 0 to 3 are the four 16-bit fields of s after the
first draw, from the bottom, and joints 4 to 6 the three low fields of s after
the second.

Each tree has its own 8-bit sample count, cleared at the start of a query. With
the goal-bias register N at zero every sample is random. Otherwise, each time
tree A samples, its count grows by one, and when it equals N it is cleared and
the sample is the other tree's root, without a draw. With one count for both
trees and an even N, only one tree would ever get the biased sample.

Step
~~~~

A step from node configuration M toward target T is computed per joint from the
joint's lower limit, so that it never passes through the arc outside the
limits:

* ``u_m = (m_j - lower_j) mod 2^16``, ``u_t = (t_j - lower_j) mod 2^16``
* ``delta = u_t - u_m`` (a 17-bit signed value), clamped to -S..S, where S is
  the step-size register
* ``q_j = (m_j + delta) mod 2^16``

The step is *zero* when every delta is 0, and *reaches* the target when every
delta was inside -S..S before clamping, that is when Q equals T.

Search
~~~~~~

Each tree has a spatial hash of 256 buckets over joints 0 to 2. The bucket of
a configuration is ``q0[15:13], q1[15:13], q2[15:14]`` (8 x 8 x 4 cells of
45 x 45 x 90 degrees). A bucket holds up to six node indices, in slots, a count
and a replacement pointer, and each tree has a 256-bit occupied vector. A
bucket whose bit is clear is empty, whatever its macro word holds.

Inserting node x into bucket b:

* b not occupied: slot 0 = x, count = 1, pointer = 0, and b becomes occupied;
* count below 6: slot[count] = x, count grows by one;
* full: slot[pointer] = x and the pointer steps round 0 to 5, so the oldest
  index is replaced and the newest node can be found.

The nearest node of a tree to key K is the candidate with the smallest
``dist(K, node) = sum over j of wrap(k_j - n_j)^2``, ties going to the lower
node index. The candidates are:

#. the indices in K's bucket, if it is occupied;
#. otherwise, the indices in all occupied face neighbours of K's bucket (one
   cell either way along each of the three axes, wrapping round), if any;
#. otherwise, every node of the tree, which gives the exact nearest.

Because the result is the minimum of (distance, index), the order in which
candidates are compared does not matter.

Query
~~~~~

#. Write the start as node 0 of the start tree and the goal as node 0 of the
   goal tree, and validate the start and, only if it passes, the goal. If
   either fails, the
   query ends with outcome INVALID_ENDPOINT and no path.
#. Insert both roots into their hash buckets. Tree A, the active tree, is the
   start tree and tree B the goal tree. Each iteration then runs the steps
   below.
#. Count the iteration. Sample a target T for tree A. Find A's nearest node n
   to T, and step from it toward T, giving Q. If the step is zero, go to step 6.
#. Validate Q. If it fails, go to step 6. Otherwise insert it into A as node
   qa with parent n, and if A now holds 512 nodes, the query ends with outcome
   TREE_FULL.
#. Connect B toward Q. Find B's nearest node m to Q. Repeat: step from m toward
   Q, giving Q2. If the step reaches Q, the trees join (step 7). Otherwise
   validate Q2, and if it fails, stop connecting. If it passes, insert Q2 into
   B with parent m, end the query with TREE_FULL if B now holds 512 nodes,
   and continue from the new node as m.
#. If the iteration count equals the iteration limit, the query ends with
   outcome ITER_LIMIT. Otherwise swap the roles of A and B and go to step 3.
#. On a join, node qa of tree A and node m of tree B are joined by one step.
   Let g be the one of them in the goal tree and s the one in the start tree.
   The path is the walk from the goal root out to g, followed by the walk from
   s back to the start root, so each node, the two joined ones included, is
   sent once. The outcome is PATH_FOUND.

The iteration limit is 16 bits, and 0 stands for 65,536. The iteration count
reported is the number of iterations begun. After INVALID_ENDPOINT the trees
hold their roots, so NODES reads one node in each and ITERATIONS reads 0. If
tree B already holds a node equal to Q, the connect reaches it with a zero
step, and the path then carries that configuration twice in a row. The trees are emptied at the start
of each query by clearing their occupied vectors and node counts, which takes
one cycle, so old macro contents are never read.

Path output
~~~~~~~~~~~

A path beat carries a configuration in bits 111:0, the first-beat flag in bit
126 and the last-beat flag in bit 127; bits 125:112 are zero. The goal tree's
parents point toward the goal, so its segment is walked from g to the goal
root into a stack and read back in reverse. The stack is kept in the goal
tree's hash macro, which is no longer needed after the join. It packs six
9-bit indices a word, gathered in a register because the macro has no write
mask, so a goal segment of 512 nodes takes 86 words. The start tree's segment
follows the parents directly. A path has at most 1,024 beats.

Microarchitecture
-----------------

The engine is one clock domain (``clk_core``) but for the register-port side
(``clk_reg``). Its units are:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - sequencer
     - ``rrt_sequencer``
     - query, iteration and connect control, node and bucket writes,
       occupied vectors, root validation, path walk and stack, counters
   * - sampler, step
     - ``rrt_sampler``, ``rrt_step`` x2
     - xorshift draws and goal bias; per-joint step, limit check, zero and
       reach flags; the second step unit serves the prepared extend
   * - search
     - ``rrt_nn``, ``rrt_distance``
     - bucket, neighbour and scan candidates; two squared distances a cycle;
       running minimum
   * - kinematics
     - ``rrt_fk``, ``rrt_cordic``, ``rrt_mac`` x4
     - a fixed schedule of multiply-accumulate operations over the register
       file, and the sphere centres of each pass
   * - collision
     - ``rrt_check``, ``rrt_collision_lane`` x L
     - pass control, sphere loading, obstacle streaming, first hit and pair
       count
   * - register file
     - ``rrt_regfile``
     - 48 x 16 flops, six read and three write ports, write-to-read bypass
   * - interfaces
     - ``rrt_task_in``, ``rrt_obs_in``, ``rrt_path_out``, ``rrt_regs``,
       ``rrt_regport``
     - port stages, register bank, register-port handshake across clocks
   * - wrappers
     - ``rrt_sram_256x128``, ``rrt_sram_256x64``, ``rrt_sram_128x64``,
       ``rrt_clock_gate``, ``rrt_sync``
     - macros, ICG cells, two-flop synchronizers

Register file
~~~~~~~~~~~~~

Each read port has an address flop. In the cycle after the address is
presented, the 48-to-1 multiplexer and the bypass from the three write ports
drive the port's bus, and the consumer's operand flop captures it at the end
of that cycle. A write lands at the end of its cycle. Every entry has its own
clock gate, enabled by any write to it. Two writes to one entry in one cycle
are a sequencer fault, caught by an assertion in ``rrt_regfile`` that is active in simulation.

.. list-table::
   :header-rows: 1

   * - entries
     - contents
   * - 0 to 6
     - target T (sample or connect target), joints 0 to 6
   * - 7 to 13
     - node M (nearest, or the node a connect continues from)
   * - 14 to 20
     - new configuration Q
   * - 21 to 29
     - rotation R, row-major
   * - 30 to 32
     - position p
   * - 33 to 44
     - sphere centres of one pass, lane l in 33 + 3l to 35 + 3l (33 to 35
       at one lane, and 36 to 44 unused)
   * - 45 to 47
     - unused

At one lane entries 36 to 47 have no writer. They stay, because the file has
48 entries at every lane count, and cost 192 flops and 12 clock gates. The
check's second load cycle reads entry 36 on port 5 and drops the data.

.. list-table::
   :header-rows: 1

   * - port
     - users
   * - read 0 to 2
     - MAC lanes 0 to 2
   * - read 3
     - MAC lane 3; search key
   * - read 4
     - search key; step (target); sphere loading; node write
   * - read 5
     - search key; step (node); sphere loading; node write
   * - write 0
     - MAC lanes 0 and 1
   * - write 1
     - MAC lanes 2 and 3
   * - write 2
     - sequencer: samples, node loads, step results

The sequencer runs one unit at a time on the shared ports, so no two users
drive a port in one cycle. The prepared extend (see Throughput) uses none of
them: its search takes the key from a sequencer register and its step has a
unit of its own. An assertion in ``cardinal_rrt`` forbids a step and the
sequencer writing port 2 in one cycle.

Kinematics unit
~~~~~~~~~~~~~~~

``rrt_fk`` reads Q, runs the seven angles through the CORDIC pipeline (one
iteration a stage, with iterations 0 and 1 together in the first stage and
iteration 15 merged with the final negation, because two iterations a stage
do not fit the slow-corner period), and then steps through a fixed schedule
that issues one operation a cycle to each of the four MAC lanes: load the accumulator from a
register-file operand, or add the rounded product of an operand and a
coefficient (c, s, -s, the joint's constants or a sphere offset). Each lane
writes its result back when the schedule marks the last term. The schedule is
generated by a script, committed with its output, which keeps every read
after the write it depends on and never gives two lanes one write port in one
cycle. It stops before writing a pass's sphere centres until the collision
unit has taken the previous pass.

MAC lane
~~~~~~~~

A lane has an operand stage, two multiply stages (Booth partial products
compressed to carry-save form together with the rounding constant, then their
carry-propagate sum and saturation) and an accumulate stage with saturation.
The schedule folds the identity start of joint 0 exactly, so every lane count
needs 399 operations. At one lane pass 0 is ready 35 cycles after the start,
and pass 15 216 cycles after it when the collision unit takes every pass at
once (36 and 144 at two lanes, 52 at four). In a check the schedule waits at
each pass barrier, so every pass is ready long before its 64 obstacle slots
begin.

Search unit
~~~~~~~~~~~

The lookup follows the table below: 10 cycles from the register-file read of
the key to the first compared distance when the key's bucket is occupied, 11
when only its neighbours are, and 8 for a scan, against a budget of 11. A
33-bit carry-propagate add does not fit one stage, so the distance stays in
two carry-save rows, exact, and every compare takes the sign of their
difference. The search presents the key's addresses in the cycle of its start
pulse, and uses port 3 for three cycles and ports 4 and 5 for two. A search
with the direct key loads the whole key from its input in the start cycle
instead and reads no port, with the same timing. An assertion in ``rrt_nn``
checks the cycle of the first compare.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - register-file read of joints 0 to 2 into operand flops (ports 3 to 5)
   * - 2
     - bucket index and occupied bit into the hash macro's address
   * - 3
     - hash macro read into the bucket register
   * - 4
     - first index into the node macro's address
   * - 5
     - node macro read into the candidate register
   * - 6
     - seven wrapped differences
   * - 7
     - seven squares, each as two carry-save rows
   * - 8
     - the fourteen rows reduced to two
   * - 9
     - the two lanes compared and the nearer kept
   * - 10
     - compare with the running minimum

Nodes are interleaved over the two node macros of a tree by index bit 0
(``node0`` holds even indices at address index/2), so a whole-tree scan reads
two nodes a cycle and the distance unit has two lanes.

Collision unit
~~~~~~~~~~~~~~

Each lane holds an active sphere and a next sphere. The collision unit loads
the next spheres of all lanes from the register file while the current pass
streams, and switches on the pass boundary without a gap. The obstacle macro
gives one obstacle a cycle to all lanes. Each lane has five stages
(differences, squares in two stages, sum, compare), and the obstacle index and
pass travel with the data, so the first hit and the pair count are exact
however many slots are in flight when it is seen.

Throughput
~~~~~~~~~~

The block is built with one collision lane (``COLLISION_LANES`` = 1), the
count whose trial synthesis came nearest the planned size. With 16 spheres and
64 obstacles a full check is 16 x 64 / L cycles, 1,024 at one lane (512 at
two). The figure ``validate_cycles`` is 1,024 times the busy cycles divided by
the sphere-obstacle pairs tested, where busy cycles run from each query's goal
beat to its last path beat as seen at the ports, summed over the workload, and
the pairs come from the status counter. The target, 1,088 cycles, is met at
the lane count that is built, one lane, where it leaves 64 cycles of overhead
for each full check. Two and four lanes miss 1088 / L: two lanes measured 552
against 544 (runs/013), and four lanes, with 16 spheres, 64 obstacles, tasks
back to back and ``path_ready`` held high, at most 305 (1,220 times L) on a
sustained arm workload of 14 queries and at most 286 (1,144 times L) on a
workload of 8 queries in which no sphere hits, against 272. These bounds lie
above the highest of 256 random workloads of each kind (301.1 and 284.7) in
bench runs at ``COLLISION_LANES`` = 4 that no run record here holds.

This implementation overlaps the kinematics of each pass with the previous
pass, and overlaps the following across validations:

* A step starts as the first joint of its node is written, and a search once
  the first three joints of its key are written; both read the newest joints
  through the write bypass. The kinematics and the check start five cycles
  into the step, once the step has written the first angles, and are stopped
  if the limit check fails or the step is zero (or reaches the target in a
  connect).
* During an extend's check, once the kinematics has taken the last pass, the
  connect's target write, search, node load and first step use the free
  ports, and that step's kinematics follows. A valid Q is inserted and
  followed at once by the connect's first check.
* In a connect, the next step from Q toward the target runs during Q's check,
  once the check has loaded its first pass, and the next step's kinematics
  starts as soon as the unit is free. When Q passes, the next check starts
  at once and Q is inserted beside it. A hit on Q stops both. The
  step's reads of ports 4 and 5 hold the check's sphere loading off for
  eleven cycles.
* A check ends in the cycle that its first hit is seen, and the slots still
  in flight are dropped. The hit stops the kinematics and clears the CORDIC
  pipeline at once. The stopped run's last MAC writes land within five
  cycles, during which ``busy`` stays high, but a new run may start in the
  next cycle, because its first write comes 20 cycles after its start.
* From the first check of each iteration on, the next iteration's extend is
  prepared on tree B: the drawn-ahead sample (or the root of tree A for a
  biased draw) is taken once its draw is complete, then come the search, the
  node load and a step on the second step unit. Each insert into tree B
  during the connect makes the preparation search again. When a check hits
  with the preparation ready, the next iteration begins in that cycle: its
  kinematics and check start in the next cycle while the prepared Q is
  written, one joint a cycle, ahead of the kinematics' reads. Otherwise the
  next iteration waits for the preparation, or, without one, draws, searches
  and steps in turn. Draws, node order and results are those of the serial
  order.
* The sample of the next iteration is drawn while the current one is in use,
  still one draw for each iteration, in order.

After a hit, about 42 cycles still pass from the result to the next check's
first obstacle slot, since the kinematics needs about 41 cycles from its start
to pass 0 and the sphere load, and a clean check takes 8 more cycles from its
last slot to its result. These costs are the same in cycles at every lane
count. At two lanes they exceeded the 32-cycle margin (552 against 544). At
one lane the margin is 64 cycles and the workload measures 1,061 against the
target of 1,088 (413,382 busy cycles over 398,773 pairs in 14 queries). The
README gives the figure with the run that produced it.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk_core``
     - 938 ps (func), 5.0 ns (shift)
     - everything but the register-port side
   * - ``clk_reg``
     - 4.0 ns (func), 5.0 ns (shift)
     - ``rrt_regport``'s port side

The clocks are asynchronous. The register-port handshake crosses as two
levels (request and acknowledge) through two-flop synchronizers, and the
address, write data and read data are held stable by the handshake while the
other side samples them. The handshake relies on the ``clk_reg`` period being well
above the ``clk_core`` period, as it is at 4.0 and 0.938 ns. Its unit bench
passes down to a ``clk_reg`` period of 1.2 ns and fails at 1.0 ns, where an
access after a port reset can be acknowledged without being performed.

Every control flop resets synchronously from a two-stage reset synchronizer of
its own domain, because no ASAP7 scan flop has an asynchronous reset. Datapath
flops have no reset. A clock gate whose group holds a reset flop has the
synchronized reset in its enable. In ``scan_mode`` the synchronizers are
bypassed, so scan controls the resets directly.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset pulse must pass its own synchronizer (two cycles), act for one cycle,
and be seen by the other side's handshake logic where the specification says
so.

* ``rst_core_n`` must be low for at least 16 ``clk_core`` cycles and at least
  3 ``clk_reg`` cycles, whichever is longer (15.0 ns at the nominal clocks). The
  three port cycles let the port side's synchronizer of the core reset capture
  it, so that a request pending across the reset is cancelled (see the
  interface notes).
* ``rst_reg_n`` must be low for at least 3 ``clk_reg`` cycles. The core side
  needs no notice, because the request level falls with the reset and the
  core side returns its acknowledge to idle when it sees that.

Scan
~~~~

Scan is full: every flop except the synchronizers and the unused spare flops
is a scan flop, on eight chains. An unused spare flop has its clock, scan
enable and scan input tied low and is on no chain. The scan checks know the
spares by their name (``spare_*``) alone. Chain 7 holds the ``clk_reg`` flops and chains 0 to 6 are balanced
over ``clk_core``, so no chain mixes clocks. Chains are stitched by location
after global placement, and no chain ends on a synchronizer's first stage.
Each clock gate's test enable is ``scan_enable``.

Clock tree
~~~~~~~~~~

The ``clk_core`` pin sits at the middle of the south edge. Its tree drives
the register clock pins directly or through the clock gates, and the seven
SRAM clock pins from an earlier branch. The tree must meet these figures at
the registers on the routed block with extracted wires, at every corner:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean insertion delay
     - at most 360 ps
     - at most 270 ps
     - at most 220 ps
   * - skew (latest minus earliest register)
     - at most 30 ps
     - at most 30 ps
     - at most 30 ps
   * - SRAM clock lead over the register mean
     - 50 to 80 ps
     - 40 to 60 ps
     - 30 to 50 ps

We derive them as follows.

* Setup at SS. A register-to-register path pays the 28 ps setup
  uncertainty, the skew between its two registers, and 10% of the part of the
  tree that the two do not share, from the 5% late and early derates. We give
  the clock 10% of the 938 ps period (94 ps). With 30 ps of skew, 36 ps are
  left for the derates, so the unshared tree may reach 360 ps. The mean
  insertion delay is held to that, which leaves the trunk that every register
  shares as margin.
* TT and FF. The insertion limits are the SS limit scaled by the ratios of
  mean insertion delay between the corners on the first routed layout (0.75
  at TT and 0.61 at FF). The skew limit does not scale, because wire delay,
  which is the same at every corner, makes up most of it. At FF the hold
  charge on a path between distant registers is then 8 ps of uncertainty,
  30 ps of skew and about 22 ps of derates. The hold repair pays for it on
  paths shorter than that.
* SRAM lead. The macros' input hold is 50 ps at every corner. Data from a
  register reaches a macro input no sooner than its clock-to-output delay,
  about 25 ps at FF, so with 8 ps of uncertainty the macro clock must come
  about 35 ps ahead of the register mean at FF for the inputs to meet hold
  without buffers. Every picosecond of lead is taken from the setup of the
  same inputs, so it stays below 50 ps. The flow aims at 40 ps at FF. The
  lead grows with the insertion delay at the slower corners, to about 1.2
  times at TT and 1.6 times at SS.

Floorplan
---------

The die is one level with the pins of the plan's edges: task and obstacle on
the west, path on the east, and the register port, interrupt, clocks, resets
and scan on the south. A 20 x 20 um keep-out at the north-east corner holds no
rows, cells or M1 to M5 wiring, for the top's thermal sensor and process
monitor. Every pin has a fixed position, listed in the integration
notes (*Cardinal-RRT integration notes*, Outline and pins), and the
floorplan check holds every layout to it.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four ``fakeram_256x128`` (16.72 x 84.0)
     - 5,618
   * - two ``fakeram_256x64`` (16.72 x 42.0)
     - 1,404
   * - one ``fakeram7_128x64`` (16.72 x 21.6)
     - 361
   * - macros
     - 7,383

The outline was fixed at RTL freeze, where cells and macros filled 52% of the
core at the start. The core is 221.724 x 177.390 um (1.25:1, width to height)
and the die 226.044 x 181.710 um, with the keep-out included in the core. A
later netlist keeps this outline, and the utilization that it reaches is
reported with the floorplan and given in the README with its run.

The planned size is about 100,000 cells at one lane. Trial synthesis gave
95,159 cells at one lane, 100,682 at two and 111,967 at four (runs/001),
about twice the first estimate of 50,000 at every lane count, so the estimate
was revised and the block is built at one lane, the count nearest it. The
frozen RTL synthesizes to 101,304 cells at one lane (runs/015, before scan),
against 106,688 at two. The count by unit of the routed netlist is in the
README.

Placement
~~~~~~~~~

The four node macros stand along the north edge in back-to-back pairs, start
tree to the west and goal tree to the east, with the hash macro of each tree
beside its pair, and their pins face channels that carry their buses. The
obstacle macro sits at the west edge, next to the obstacle input and the
collision lane. The register file is west of the centre with the MAC lanes,
the collision lane and the distance unit around it. The path output registers
line the east edge below the keep-out.

At two lanes the placer put the collision lanes side by side in the
south-west quarter, below the obstacle macro (lane 1 at x = 6 to 33 um and
lane 0 at x = 40 to 71 um, both at y = 7 to 43 um). At one lane the remaining
lane takes the corner (x = 7 to 38 um, y = 8 to 44 um), and the ground east of
it goes to the kinematics: its schedule and MAC lane 0 now sit at x = 31 to
73 um, y = 27 to 52 um, between the lane and the register file. The register
file is left to the timing-driven placer (x = 37 to 91 um, y = 60 to 100 um).
Fencing it over the freed ground, or east of it, cost about 40 ps of setup at
placement on its reads into MAC lane 3 and the search key, which sit further
east (runs/015).

Spare cells
~~~~~~~~~~~

From release 1.3 the base carries groups of spare cells, so that a late
functional change can be made on metal and via layers alone, with the cells,
their places and threshold flavours and the fill unchanged. Each group is one
row of 16 LVT cells, 6.70 um long:

.. list-table::
   :header-rows: 1

   * - cells
     - kind
   * - two ``NAND2x1``, two ``NOR2x1``
     - two-input gates
   * - two ``INVx1``, one ``INVx2``
     - inverters
   * - one ``BUFx2``, one ``BUFx4``
     - buffers of two drives
   * - one ``AO21x1``, one ``OA21x2``
     - AND-OR and OR-AND
   * - one ``AO22x1``
     - 2:1 multiplexer with one of the inverters on the select, since the
       kit has no multiplexer cell
   * - two ``SDFHx1``
     - scan flops of the kind the block uses
   * - one ``TIELOx1``, one ``TIEHIx1``
     - constants

Every input of a group, the flops' clock, scan enable and scan input among
them, is tied through the group's tie-low cell (net ``spare_gNNN_low``),
and every output is open, so a group draws leakage only. Cells are named
``spare_gNNN_KIND``.

The groups are placed by ``flow/spare_cells.tcl`` after global placement,
from the placed cells, and fixed before detailed placement, so legalization
moves the logic around them. They are never sized, moved, buffered or used by
repair. Placement follows three rules:

* Denser where late changes are likeliest: up to four groups over each of the
  register bank, the register port by the south edge, the sequencer and the
  path output by the east edge, at the quartiles of each unit's cells, and
  one at the register that drives ``done_irq``.
* A 20 um grid over the rest of the standard-cell ground, 10 um clear of those
  groups.
* Then a group at the cell farthest from every group, until every cell lies
  within 25 um of a group's centre.

A group keeps 6 um from every macro, the keep-out and the core edge, so it
stands in no macro channel and no pin row. Where a cell can be reached in no
other way, a group may come to 3 um. On the placement of release 1.2's RTL
this gives 78 groups (1,248 cells, 141.0 um2, 1.05% of the routed cell
area). At global placement four bins of cells stay out of reach, in the
10 um channel between goal node 1 and the goal hash, where the hash's pins
face, up to 38 um from the nearest group. Clock and repair buffers added
later stand in the macro channels and along the north edge, and on the
routed block of runs/017 the farthest cell lies 49.4 um from a group, at
(21, 177) um by the north-west macros, with 10 cells beyond 25 um.

A metal-only change can neither swap nor resize a cell, so the base ends with
at least 10 ps of setup and hold slack at every corner, and the flow repairs
setup to a 10 ps margin as well as hold. The threshold swaps that the base's
last repair picks are committed as a list (``flow/base_swaps.txt``, written by
``make eco-swaps``) once a release has signed off, and a rebuild applies that
list instead of picking its own. A digest of every instance's master, place
and orientation, fill included, is kept in ``runs/base_digest.txt``, and
``make check-base-digest`` compares a rebuild with it.

Power grid
~~~~~~~~~~

M1 and M2 followpins, M5 and M6 straps, and M7 straps that carry the block's
supply pins. M8 and M9 stay empty for the top's mesh. Signal routing uses M1
to M7.
