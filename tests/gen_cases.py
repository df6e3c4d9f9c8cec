#!/usr/bin/env python3
# Writes tests/cases/<run>.hex, one command stream per bench run, read by
# tb/cardinal_rrt_tb.sv with $readmemh. Every line is one 160-bit command:
#   bits 159:152 opcode, 151:128 argument, 127:0 data
# The opcodes are listed under STREAM below with their argument and data.
# Queued commands (TASK, OBS, QUERY, PATH) return at once and the port
# drivers work through their queues; every other command blocks the stream.
# Register accesses are issued on clk_reg, everything else counts clk_core.

import copy
import glob
import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

import rrt_model as model  # noqa: E402

CASES = os.path.join(HERE, "cases")

# STREAM

OP_END = 0x00          # check that every queue is empty, print the result
OP_HEADER = 0x01       # arg clk_reg phase (ps); data 31:0 watchdog (core cycles), 32 start without reset
OP_NOTE = 0x02         # data 16 ASCII characters, first in 127:120; arg 1 ends the line
OP_WRITE = 0x03        # arg 11:0 address, 12 must see a query in progress; data 31:0 value
OP_READ = 0x04         # arg as WRITE; data 31:0 expected, 63:32 mask
OP_READ_EITHER = 0x05  # arg address; data 31:0 first, 63:32 second accepted value, 95:64 mask
OP_TASK = 0x06         # arg repeat count (0 is 1); data task beat
OP_OBS = 0x07          # arg 0 plain, 1 offered only in the cycle a goal beat is taken; data 63:0 beat
OP_QUERY = 0x08        # arg outcome; data 10:0 path length, 47:32 most core cycles from the goal beat
                       # to done_irq (0 for no limit); the next query to begin
OP_PATH = 0x09         # data expected path beat
OP_WAIT_DONE = 0x0A    # arg timeout (core cycles); wait for the next rise of done_irq
OP_WAIT_TASKS = 0x0B   # arg timeout; wait until every queued task beat is taken
OP_WAIT_OBS = 0x0C     # arg timeout; wait until every queued obstacle beat is taken
OP_WAIT_BEATS = 0x0D   # arg beat count; data 31:0 timeout; wait for beats of the open query
OP_WAIT_BEGIN = 0x0E   # arg query count; data 31:0 timeout; wait until that many queries began
OP_CYCLES = 0x0F       # arg core cycles to wait
OP_PATH_READY = 0x10   # arg 0 high, 1 random (data 15:0 percent high), 2 low,
                       # 3 bursts (data 15:0 low cycles, 31:16 high cycles)
OP_GAPS = 0x11         # arg 0 task, 1 obstacle, 2 register port; data 15:0 largest random gap
OP_RESET = 0x12        # arg 1 core, 2 register port, 3 both; data 31:0 length (ps, 0 is the minimum)
OP_ARM_RESET = 0x13    # as RESET, fired data 63:32 ps after the next register access raises reg_req
OP_QUIET = 0x14        # arg 0 task_ready, 1 obs_ready, 2 path_valid, 3 done_irq as a mask;
                       # data 31:0 core cycles during which the outputs must stay low
OP_LIMIT = 0x15        # arg joint; data 15:0 lower, 31:16 upper, checked on every path beat
OP_MEASURE = 0x16      # arg 1 counts the next queries towards validate_cycles, 0 stops
OP_FIGURE = 0x17       # print FIGURE validate_cycles; arg its bound, 0 for none
OP_RANDOM = 0x18       # arg core cycles of random port activity, before the first reset only
OP_HELD_RESET = 0x19   # arg scan_mode; minimum core reset with a read's reg_req held, edges to each output counted

# REGISTERS

ID = 0x000
CONTROL = 0x004
STATUS = 0x008
IRQ = 0x00C
OBS_CLEAR = 0x010
OBS_COUNT = 0x014
STEP_SIZE = 0x018
GOAL_BIAS = 0x01C
ITER_LIMIT = 0x020
SEED_LO = 0x024
SEED_HI = 0x028
CONFIG = 0x02C
ITERATIONS = 0x030
NODES = 0x034
PAIRS = 0x038
DROPPED_BEATS = 0x03C

ID_VALUE = 0x43525254
BUSY = 1 << 4
DONE = 1 << 5
REJECTED = 1 << 6
STATUS_MASK = 0x07FF0077
ALL = 0xFFFFFFFF

RESET_CORE, RESET_REG, RESET_BOTH = 1, 2, 3

# Rough cost of the engine in core cycles, used only for timeouts and the
# cycle budget of each run. A register access is about 30 ns.
CYCLES_ACCESS = 34
CYCLES_CHECK = 45
CYCLES_SEARCH = 12

# validate_cycles of the workload as measured on the frozen RTL at one collision
# lane, held as its bound
VALIDATE_CYCLES = 1061

# Collision lanes
LANES = model.LANES_DEFAULT
PASSES = model.SPHERES // LANES


# PSEUDO-RANDOM NUMBERS

class Random:
    """splitmix64, so that the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & model.MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & model.MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & model.MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & model.MASK64
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def sign(self, value):
        return value if self.below(2) else -value


# ARM

UNIT = 4096

# Denavit-Hartenberg constants (a, d in metres, twist sign: +1 is +90 degrees)
ARM = (
    (0.0, 0.34, -1),
    (0.0, 0.0, +1),
    (0.10, 0.32, +1),
    (-0.10, 0.0, -1),
    (0.0, 0.38, +1),
    (0.10, 0.0, +1),
    (0.0, 0.20, 0),
)
LINK_RADII = (0.08, 0.08, 0.07, 0.07, 0.07, 0.07, 0.06, 0.06, 0.06, 0.06, 0.05, 0.05)
TOOL_SPHERES = (((0.0, 0.0, -0.15), 0.05), ((0.0, 0.0, -0.06), 0.05),
                ((0.04, 0.0, 0.0), 0.04), ((-0.04, 0.0, 0.0), 0.04))


def metres(v):
    return int(round(v * UNIT))


def arm_scene():
    scene = model.Scene()
    for i, (a, d, twist) in enumerate(ARM):
        scene.joint_a[i] = metres(a)
        scene.joint_d[i] = metres(d)
        scene.joint_cos[i] = 0 if twist else 0x4000
        scene.joint_sin[i] = twist * 0x4000

    # Two spheres on each link, along the segment back to the previous joint
    # origin, which in the link frame is (-a, -d sin alpha, -d cos alpha).
    spheres = []
    for i in range(6):
        a, d, twist = ARM[i]
        back = (-a, -d * twist, 0.0 if twist else -d)
        if abs(a) + abs(d) == 0.0:
            points = ((0.0, 0.0, 0.06), (0.0, 0.0, -0.06))
        else:
            points = (tuple(0.3 * v for v in back), tuple(0.75 * v for v in back))
        for k, point in enumerate(points):
            spheres.append(tuple(metres(v) for v in point) + (metres(LINK_RADII[2 * i + k]),))
    for point, radius in TOOL_SPHERES:
        spheres.append(tuple(metres(v) for v in point) + (metres(radius),))
    scene.sphere = spheres
    return scene


def scatter(rng, count, inner=0.35, outer=0.9, low=-0.2, high=1.3, radii=(0.05, 0.12)):
    """Obstacle spheres in a ring around the base, clear of the base column."""
    obstacles = []
    while len(obstacles) < count:
        x = rng.between(-UNIT, UNIT)
        y = rng.between(-UNIT, UNIT)
        reach = (x * x + y * y) ** 0.5 / UNIT
        if reach < inner or reach > outer:
            continue
        z = rng.between(metres(low), metres(high))
        radius = rng.between(metres(radii[0]), metres(radii[1]))
        obstacles.append((x, y, z, radius))
    return obstacles


def random_config(rng, scene):
    """A configuration inside the joint limits, uniform over each range."""
    q = []
    for j in range(7):
        span = (scene.upper[j] - scene.lower[j]) & 0xFFFF
        q.append((scene.lower[j] + rng.below(span + 1)) & 0xFFFF)
    return tuple(q)


def free_config(rng, scene):
    while True:
        q = random_config(rng, scene)
        if model.validate(scene, q)[0]:
            return q


def copy_scene(scene, **changes):
    other = model.Scene()
    for name in ("lower", "upper", "joint_a", "joint_d", "joint_cos", "joint_sin", "sphere", "obstacles"):
        setattr(other, name, list(getattr(scene, name)))
    for name in ("step_size", "goal_bias", "iter_limit", "seed", "lanes"):
        setattr(other, name, getattr(scene, name))
    for name, value in changes.items():
        setattr(other, name, list(value) if isinstance(value, (list, tuple)) and name != "seed" else value)
    return other


# TRACE ANALYSIS

class Analysis:
    """Counts what a query exercised, rebuilt from the model's trace."""

    def __init__(self, scene, start, goal, result, trace):
        self.result = result
        self.checks = 0
        self.full_checks = 0
        self.hits = 0
        self.limit_fails = 0
        self.search = {"bucket": 0, "neighbour": 0, "scan": 0}
        self.largest_scan = 0
        self.scan_odd_trees = 0        # scans over an odd node count
        self.scan_last = 0             # scans won by the newest node
        self.scan_odd_index = 0        # scans won by a node of the odd-index macro
        self.replacements = 0
        self.search_after_replacement = 0
        self.biased = [0, 0]
        self.steps = []            # (m, t, q) of every step
        self.cycles = 4
        self._walk(scene, start, goal, trace)
        self.cycles += self._path_cycles()

    def _walk(self, scene, start, goal, trace):
        lanes = scene.lanes
        obstacles = len(scene.obstacles)
        configs = [[tuple(start)], [tuple(goal)]]
        occupied = [dict(), dict()]   # bucket: [slots, pointer, replaced]
        pending = None
        target = None
        active = 0
        key = None
        m = None
        connecting = False

        for event in trace:
            kind = event[0]
            if kind == "validate":
                cfg, valid, pairs = event[1], event[2], event[3]
                pending = tuple(cfg)
                if not model.in_limits(scene, cfg):
                    self.limit_fails += 1
                    self.cycles += 3
                    continue
                self.checks += 1
                self.cycles += CYCLES_CHECK + pairs // lanes
                if obstacles and pairs == 16 * obstacles and valid:
                    self.full_checks += 1
                if not valid:
                    self.hits += 1
            elif kind == "insert":
                tree, index = event[1], event[2]
                if index > 0:
                    configs[tree].append(pending)
                    self.cycles += 3
                self._insert(occupied[tree], configs[tree][index], index)
                if index > 0 and tree == active and not connecting:
                    connecting = True
                    key = pending
                    target = pending
                elif index > 0:
                    m = configs[tree][index]
            elif kind == "iteration":
                self.cycles += 4
                connecting = False
            elif kind == "sample":
                active = event[1]
                target = tuple(event[2])
                key = target
                if target == configs[1 - active][0]:
                    self.biased[active] += 1
            elif kind == "nearest":
                tree, index = event[1], event[2]
                self._classify(occupied[tree], key, len(configs[tree]), index)
                m = configs[tree][index]
            elif kind == "step":
                self.steps.append((m, target, tuple(event[1])))
                self.cycles += 3

    def _insert(self, buckets, cfg, index):
        b = model.bucket_of(cfg)
        entry = buckets.get(b)
        if entry is None:
            buckets[b] = [[index], 0, False]
        elif len(entry[0]) < model.BUCKET_SLOTS:
            entry[0].append(index)
        else:
            entry[0][entry[1]] = index
            entry[1] = (entry[1] + 1) % model.BUCKET_SLOTS
            entry[2] = True
            self.replacements += 1

    def _classify(self, buckets, key, nodes, index):
        b = model.bucket_of(key)
        if b in buckets:
            self.search["bucket"] += 1
            self.cycles += CYCLES_SEARCH + len(buckets[b][0])
            if buckets[b][2]:
                self.search_after_replacement += 1
            return
        found = sum(len(buckets[n][0]) for n in model.neighbours(b) if n in buckets)
        if found:
            self.search["neighbour"] += 1
            self.cycles += CYCLES_SEARCH + 7 + found
            return
        self.search["scan"] += 1
        self.largest_scan = max(self.largest_scan, nodes)
        if nodes > 2:
            self.scan_odd_trees += nodes % 2
            self.scan_last += index == nodes - 1
            self.scan_odd_index += index % 2
        self.cycles += CYCLES_SEARCH + (nodes + 1) // 2

    def _path_cycles(self):
        return 3 * self.result.path_length + 8


def run(scene, start, goal):
    trace = []
    result = model.run_query(scene, start, goal, trace)
    return result, Analysis(scene, start, goal, result, trace)


# EVENTS OF THE PREPARED EXTEND
# The next extend's search runs during a check, so what matters is where a hit
# falls, which searches follow a hit, and how the inserts of the connect that
# ended in the hit change the answer of that search.

EVENT_NAMES = (
    "hit_first_extend", "hit_first_connect", "hit_last_extend", "hit_last_connect",
    "hit_short_extend", "hit_short_connect", "hit_late_pass",
    "after_hit", "after_hit_twice", "biased_after_hit", "scan_after_hit", "largest_scan_after_hit",
    "join", "full_after_hit", "limit_after_hit",
    "own_bucket", "neighbour_bucket", "empty_key_bucket", "winner_evicted", "eviction_before_hit",
    "tie_new_node", "tie_later_lower",
)


def prepared_change(count, before, inserted, tree, key, index):
    """Counts how the last insert into the tree, made after its state before, changes the nearest
    node to key."""
    b = model.bucket_of(key)
    winner_before = before.nearest(key)
    new_bucket = model.bucket_of(tree.configs[inserted])
    if before.occupied[new_bucket] and before.count[new_bucket] == model.BUCKET_SLOTS:
        count["eviction_before_hit"] += 1
        if before.slots[new_bucket][before.pointer[new_bucket]] == winner_before:
            count["winner_evicted"] += 1
    if index == inserted and winner_before != inserted:
        if before.occupied[b]:
            count["own_bucket"] += new_bucket == b
        elif tree.occupied[b]:
            count["empty_key_bucket"] += 1
        else:
            count["neighbour_bucket"] += 1
    ranked = sorted((model.dist2(key, tree.configs[i]), i) for i in tree.candidates(key))
    if len(ranked) > 1 and ranked[0][0] == ranked[1][0] and inserted in (ranked[0][1], ranked[1][1]):
        count["tie_new_node"] += 1


class Events:
    """Events of one query, rebuilt from the model's trace on mirror trees."""

    def __init__(self, scene, start, goal, trace, stale=None):
        self.count = dict.fromkeys(EVENT_NAMES, 0)
        self.stuck_high = [set(), set()]
        self.stuck_low = [set(), set()]
        self.trees = [model._Tree(start), model._Tree(goal)]
        if stale:
            for tree, (slots, count, pointer) in zip(self.trees, stale):
                tree.slots = [list(s) for s in slots]
                tree.count = list(count)
                tree.pointer = list(pointer)
        self._walk(scene, trace)

    def stale(self):
        return [([list(s) for s in tree.slots], list(tree.count), list(tree.pointer)) for tree in self.trees]

    def _walk(self, scene, trace):
        obstacles = len(scene.obstacles)
        lanes = scene.lanes
        roots = (self.trees[0].configs[0], self.trees[1].configs[0])
        pending = None
        kind = "root"
        active = 0
        hit_ended = 0            # iterations in a row that ended in a hit
        ended_in_hit = False
        before_last = None       # tree B before the last insert of the connect, and that insert
        prepared = None

        for event in trace:
            name = event[0]
            if name == "iteration":
                hit_ended = hit_ended + 1 if ended_in_hit else 0
                prepared = before_last if ended_in_hit else None
                ended_in_hit = False
                before_last = None
                kind = "extend"
                if hit_ended:
                    self.count["after_hit"] += 1
                if hit_ended >= 2:
                    self.count["after_hit_twice"] += 1
            elif name == "sample":
                active = event[1]
                if hit_ended and scene.goal_bias and tuple(event[2]) == roots[1 - active]:
                    self.count["biased_after_hit"] += 1
                self.key = tuple(event[2])
            elif name == "nearest":
                tree_id, index = event[1], event[2]
                tree = self.trees[tree_id]
                key = self.key if kind == "extend" else pending
                self._stuck(tree_id, key, index)
                if kind == "extend" and hit_ended:
                    if not self._occupied_near(tree, key):
                        self.count["scan_after_hit"] += 1
                        self.count["largest_scan_after_hit"] = max(self.count["largest_scan_after_hit"],
                                                                   len(tree.configs))
                    if prepared is not None and prepared[0] == tree_id:
                        prepared_change(self.count, prepared[1], prepared[2], tree, key, index)
            elif name == "validate":
                pending = tuple(event[1])
                valid, pairs = event[2], event[3]
                if not valid and pairs and kind != "root":
                    self._hit(kind, pairs, obstacles, lanes)
                    ended_in_hit = True
            elif name == "insert":
                tree_id, index, parent = event[1], event[2], event[3]
                tree = self.trees[tree_id]
                if index == 0:
                    tree.hash_insert(0)
                    continue
                if tree_id == active:
                    kind = "connect"
                else:
                    before_last = (tree_id, copy.deepcopy(tree), index)
                tree.add(pending, parent)
                if len(tree.configs) == model.MAX_NODES and hit_ended:
                    self.count["full_after_hit"] += 1
            elif name == "join":
                self.count["join"] += 1
            elif name == "outcome":
                if event[1] == model.OUTCOME_ITER_LIMIT and ended_in_hit:
                    self.count["limit_after_hit"] += 1

    def _hit(self, kind, pairs, obstacles, lanes):
        slot = pairs // lanes - 1
        if slot == 0:
            self.count["hit_first_" + kind] += 1
        if slot == model.SPHERES // lanes * obstacles - 1:
            self.count["hit_last_" + kind] += 1
        if obstacles <= 4:
            self.count["hit_short_" + kind] += 1
        if slot // obstacles >= model.SPHERES // lanes - 2:
            self.count["hit_late_pass"] += 1

    @staticmethod
    def _occupied_near(tree, key):
        b = model.bucket_of(key)
        return tree.occupied[b] or any(tree.occupied[n] for n in model.neighbours(b))

    @staticmethod
    def _ranked(tree, key):
        candidates = list(tree.candidates(key))
        return candidates, sorted((model.dist2(key, tree.configs[i]), i) for i in candidates)

    def _stuck(self, tree_id, key, index):
        """Buckets whose occupied bit, held at 1 or at 0, would change this search's answer."""
        tree = self.trees[tree_id]
        candidates, ranked = self._ranked(tree, key)
        if len(ranked) > 1 and ranked[0][0] == ranked[1][0]:
            order = candidates.index(ranked[0][1]) > candidates.index(ranked[1][1])
            self.count["tie_later_lower"] += order
        b = model.bucket_of(key)
        for bucket in [b] + model.neighbours(b):
            held = tree.occupied[bucket]
            if not held and tree.count[bucket] == 0:
                continue
            tree.occupied[bucket] = not held
            try:
                other = tree.nearest(key) if all(i < len(tree.configs) for i in tree.candidates(key)) else -1
            finally:
                tree.occupied[bucket] = held
            if other != index:
                (self.stuck_low if held else self.stuck_high)[tree_id].add(bucket)


# STREAM WRITER

class Stream:
    def __init__(self, name, phase_ps, start_free=False):
        self.name = name
        self.lines = []
        self.cycles = 0
        self.begun = 0
        self.phase_ps = phase_ps
        self.start_free = start_free
        self.notes = []

    def op(self, code, arg=0, data=0):
        assert 0 <= arg < 1 << 24 and 0 <= data < 1 << 128, (code, arg, data)
        self.lines.append("%02x%06x%032x" % (code, arg, data))

    def note(self, text):
        self.notes.append(text)
        chunks = [text[i:i + 16] for i in range(0, len(text), 16)] or [""]
        for n, chunk in enumerate(chunks):
            data = 0
            for k, char in enumerate(chunk.encode("ascii")):
                data |= char << (120 - 8 * k)
            self.op(OP_NOTE, 1 if n == len(chunks) - 1 else 0, data)

    # register port

    def write(self, addr, value, busy=False):
        self.op(OP_WRITE, addr | (busy << 12), value & ALL)
        self.cycles += CYCLES_ACCESS

    def read(self, addr, expect, mask=ALL, busy=False):
        self.op(OP_READ, addr | (busy << 12), (expect & mask) | mask << 32)
        self.cycles += CYCLES_ACCESS

    def read_either(self, addr, first, second, mask=ALL):
        self.op(OP_READ_EITHER, addr, (first & mask) | (second & mask) << 32 | mask << 64)
        self.cycles += CYCLES_ACCESS

    # streaming ports

    def task(self, beat, count=1):
        self.op(OP_TASK, count if count > 1 else 0, beat)
        self.cycles += count

    def obstacle(self, beat, with_goal=False):
        self.op(OP_OBS, int(with_goal), beat)
        self.cycles += 1

    def gaps(self, port, largest):
        self.op(OP_GAPS, port, largest)

    def path_ready(self, mode, low=0, high=0):
        self.op(OP_PATH_READY, mode, low | high << 16)

    def limits(self, scene):
        for j in range(7):
            self.op(OP_LIMIT, j, (scene.lower[j] & 0xFFFF) | (scene.upper[j] & 0xFFFF) << 16)

    def held_reset(self, scan_mode):
        self.op(OP_HELD_RESET, scan_mode)
        self.cycles += 80

    # waits

    def wait_tasks(self, timeout=20000):
        self.op(OP_WAIT_TASKS, timeout)

    def wait_obstacles(self, timeout=20000):
        self.op(OP_WAIT_OBS, timeout)

    def wait_done(self, timeout):
        self.op(OP_WAIT_DONE, min(timeout, (1 << 24) - 1))

    def wait_beats(self, count, timeout):
        self.op(OP_WAIT_BEATS, count, timeout)

    def wait_begin(self, count, timeout=20000):
        self.op(OP_WAIT_BEGIN, count, timeout)

    def wait(self, cycles):
        self.op(OP_CYCLES, cycles)
        self.cycles += cycles

    def quiet(self, signals, cycles):
        self.op(OP_QUIET, signals, cycles)
        self.cycles += cycles

    # resets

    def reset(self, kind, length_ps=0):
        self.op(OP_RESET, kind, length_ps)
        self.cycles += 40 if length_ps == 0 else length_ps // 900 + 10

    def arm_reset(self, kind, delay_ps, length_ps=0):
        self.op(OP_ARM_RESET, kind, length_ps | delay_ps << 32)
        self.cycles += 40 if length_ps == 0 else length_ps // 900 + 10

    def save(self, watchdog):
        header = "%02x%06x%032x" % (OP_HEADER, self.phase_ps, watchdog | int(self.start_free) << 32)
        lines = ["// generated by tests/gen_cases.py from model/rrt_model.py, do not edit",
                 "// run %s, about %d core cycles" % (self.name, self.cycles)]
        lines += ["// " + text for text in self.notes]
        lines.append(header)
        lines += self.lines
        lines.append("%02x%06x%032x" % (OP_END, 0, 0))
        with open(os.path.join(CASES, self.name + ".hex"), "w") as out:
            out.write("\n".join(lines) + "\n")


# SCENES AND QUERIES

def load_scene(st, scene, run=True, readback=False, clear_first=False):
    """Register writes, obstacle beats and CONTROL.RUN for one scene."""
    if clear_first:
        st.write(OBS_CLEAR, 0)
    writes = model.register_writes(scene)
    for addr, value in writes:
        st.write(addr, value)
    if readback:
        for addr, value in writes:
            st.read(addr, value)
    st.limits(scene)
    for obstacle in scene.obstacles:
        st.obstacle(model.obstacle_beat(obstacle))
    st.wait_obstacles()
    st.read(OBS_COUNT, len(scene.obstacles), 0xFF)
    if run:
        st.write(CONTROL, 1)


def change_scene(st, old, new):
    """Writes only the registers that differ, and reloads the obstacles if they differ."""
    before = dict(model.register_writes(old))
    for addr, value in model.register_writes(new):
        if before[addr] != value:
            st.write(addr, value)
    if (old.lower, old.upper) != (new.lower, new.upper):
        st.limits(new)
    if list(old.obstacles) != list(new.obstacles):
        st.write(OBS_CLEAR, 0)
        for obstacle in new.obstacles:
            st.obstacle(model.obstacle_beat(obstacle))
        st.wait_obstacles()
        st.read(OBS_COUNT, len(new.obstacles), 0xFF)


def expect(st, scene, start, goal, limit=0):
    """Declares the next query and its path, returns (result, analysis)."""
    result, analysis = run(scene, start, goal)
    st.op(OP_QUERY, result.outcome, result.path_length | limit << 32)
    for beat in result.path:
        st.op(OP_PATH, 0, beat)
    return result, analysis


def send(st, start, goal):
    first, second = model.task_beats(start, goal)
    st.task(first)
    st.task(second)


def status_of(result, done=True, rejected=False):
    value = result.outcome | result.path_length << 16
    if done:
        value |= DONE
    if rejected:
        value |= REJECTED
    return value


def timeout_of(analysis):
    return 4 * analysis.cycles + 20000


def finish(st, result, analysis, rejected=False, clear=True, pairs=True):
    """Waits for done_irq, checks the status and counters, clears DONE."""
    st.wait_done(timeout_of(analysis))
    st.cycles += analysis.cycles
    st.read(STATUS, status_of(result, rejected=rejected), STATUS_MASK)
    st.read(ITERATIONS, result.iterations, 0x1FFFF)
    st.read(NODES, result.nodes_start | result.nodes_goal << 16, 0x03FF03FF)
    if pairs:
        st.read(PAIRS, result.pairs)
    if clear:
        st.write(IRQ, 1 | (2 if rejected else 0))
        st.read(STATUS, status_of(result, done=False), STATUS_MASK)


def query(st, scene, start, goal, limit=0, **options):
    result, analysis = expect(st, scene, start, goal, limit)
    send(st, start, goal)
    st.begun += 1
    finish(st, result, analysis, **options)
    return result, analysis


def describe(result, analysis):
    names = {0: "none", 1: "path", 2: "tree full", 3: "iteration limit", 4: "invalid endpoint"}
    return ("%s, %d iterations, path %d, nodes %d/%d, pairs %d, checks %d (%d full, %d hit, %d out of limits), "
            "searches %d/%d/%d bucket/neighbour/scan, largest scan %d, replacements %d, about %d cycles"
            % (names[result.outcome], result.iterations, result.path_length, result.nodes_start, result.nodes_goal,
               result.pairs, analysis.checks, analysis.full_checks, analysis.hits, analysis.limit_fails,
               analysis.search["bucket"], analysis.search["neighbour"], analysis.search["scan"],
               analysis.largest_scan, analysis.replacements, analysis.cycles))


# RUN HELPERS

def begin(name, phase_ps, text, start_free=False):
    st = Stream(name, phase_ps, start_free)
    st.note(text)
    if not start_free:
        st.reset(RESET_BOTH, 40000)
    return st


def require(condition, text):
    if not condition:
        raise SystemExit("gen_cases: case selection failed: " + text)


def pick(rng, scene, accept, tries=400):
    """The first free start and goal, in the order rng gives them, whose query passes accept."""
    for _ in range(tries):
        start = free_config(rng, scene)
        goal = free_config(rng, scene)
        result, analysis = run(scene, start, goal)
        if accept(result, analysis):
            return start, goal
    raise SystemExit("gen_cases: no query found for a case")


def is_path(result, analysis):
    return result.outcome == model.OUTCOME_PATH


def reset_values(obstacles=0):
    values = [(ID, ID_VALUE), (CONTROL, 0), (STATUS, 0), (IRQ, 0), (OBS_CLEAR, 0), (OBS_COUNT, obstacles),
              (STEP_SIZE, 0x0400), (GOAL_BIAS, 0), (ITER_LIMIT, 0x0400), (SEED_LO, 1), (SEED_HI, 0), (CONFIG, LANES),
              (ITERATIONS, 0), (NODES, 0), (PAIRS, 0), (DROPPED_BEATS, 0)]
    values += [(0x100 + 4 * j, 0x7FFF8000) for j in range(7)]
    values += [(0x200 + 8 * i, 0) for i in range(7)]
    values += [(0x204 + 8 * i, 0x00004000) for i in range(7)]
    values += [(0x300 + 4 * k, 0) for k in range(32)]
    return values


def check_reset_values(st, obstacles=0):
    for addr, value in reset_values(obstacles):
        st.read(addr, value)


def core_scene(seed, count, step, **changes):
    scene = arm_scene()
    scene.obstacles = scatter(Random(seed), count)
    scene.step_size = step
    scene.seed = seed * 0x9E3779B1 + 1
    for name, value in changes.items():
        setattr(scene, name, value)
    return scene


def path_timeout(analysis, result, beat_cycles):
    return timeout_of(analysis) + result.path_length * beat_cycles


# RUNS

def run_workload():
    """Sustained queries in one 64-obstacle scene, path_ready held high."""
    st = begin("workload", 1733, "workload: 64 obstacles, 16 spheres, queries back to back, path_ready high")
    scene = arm_scene()
    scene.obstacles = scatter(Random(0x574F524B), 64)
    scene.step_size = 0x1000
    scene.seed = 0x0123456789ABCDEF
    load_scene(st, scene, readback=True)
    st.read(ID, ID_VALUE)

    # Each query has its own seed, and only queries that find a path after
    # more than one iteration are kept.
    rng = Random(0x51)
    st.note("every path beat, STATUS, ITERATIONS, NODES and PAIRS of each query checked")
    st.op(OP_MEASURE, 1)
    total = 0
    while total < 420000:
        seed = rng.next() | 1
        candidate = copy_scene(scene, seed=seed)
        start = free_config(rng, candidate)
        goal = free_config(rng, candidate)
        result, analysis = run(candidate, start, goal)
        if result.outcome != model.OUTCOME_PATH or result.iterations < 2:
            continue
        st.write(SEED_LO, seed & ALL)
        st.write(SEED_HI, seed >> 32)
        query(st, candidate, start, goal)
        total += analysis.cycles
    st.op(OP_MEASURE, 0)

    # The recorded figure is a bound, so a lost overlap fails the run.
    st.op(OP_FIGURE, VALIDATE_CYCLES)
    return st


def task_order(st):
    """The next task waits for the path and for IRQ.DONE (R1)."""
    st.note("R1: next task offered while the path is held back")
    scene = core_scene(0x7A5C, 24, 0x0C00)
    load_scene(st, scene)
    rng = Random(0x12)
    short = lambda r, a: r.outcome == model.OUTCOME_PATH and r.path_length >= 8 and a.cycles < 25000
    start1, goal1 = pick(rng, scene, short)

    # The obstacle offered during the first query must change the second
    # query's result, so that taking it too late or not at all is seen.
    start2, goal2 = pick(rng, scene, short)
    plain = run(scene, start2, goal2)[0]
    candidates = scatter(Random(0x0B57), 200, inner=0.3, outer=0.7, radii=(0.1, 0.15))
    extra = None
    for obstacle in candidates:
        crowded = copy_scene(scene, obstacles=scene.obstacles + [obstacle])
        result = run(crowded, start2, goal2)[0]
        if result.outcome == model.OUTCOME_PATH and (result.pairs != plain.pairs or result.path != plain.path):
            extra = obstacle
            break
    require(extra is not None, "no obstacle changes the second task_order query")
    crowded = copy_scene(scene, obstacles=scene.obstacles + [extra])

    st.note("path_ready low 300 cycles, high 1, while the second task is already offered")
    st.path_ready(3, 300, 1)
    result1, analysis1 = expect(st, scene, start1, goal1)
    send(st, start1, goal1)
    result2, analysis2 = expect(st, crowded, start2, goal2)
    send(st, start2, goal2)
    st.wait_begin(1)
    st.note("an obstacle offered during the first query is taken after its last path beat")
    st.obstacle(model.obstacle_beat(extra))
    st.quiet(1, 3000)
    st.wait_done(path_timeout(analysis1, result1, 301))
    st.cycles += analysis1.cycles + 301 * result1.path_length
    st.note("done_irq held and the next task not taken until IRQ.DONE is written")
    st.quiet(1, 500)
    st.read(STATUS, status_of(result1), STATUS_MASK)
    st.read(ITERATIONS, result1.iterations, 0x1FFFF)
    st.read(NODES, result1.nodes_start | result1.nodes_goal << 16, 0x03FF03FF)
    st.read(PAIRS, result1.pairs)
    st.read(OBS_COUNT, len(crowded.obstacles), 0xFF)
    st.write(IRQ, 1)
    st.wait_begin(2)
    st.read(STATUS, BUSY, BUSY | DONE, busy=True)
    st.wait_done(path_timeout(analysis2, result2, 301))
    st.cycles += analysis2.cycles + 301 * result2.path_length
    st.read(STATUS, status_of(result2), STATUS_MASK)
    st.read(ITERATIONS, result2.iterations, 0x1FFFF)
    st.read(NODES, result2.nodes_start | result2.nodes_goal << 16, 0x03FF03FF)
    st.read(PAIRS, result2.pairs)

    # Third and fourth queries: random path_ready, then long stalls, with the
    # fourth task queued behind the third before DONE of the second is cleared.
    start3, goal3 = pick(rng, crowded, short)
    start4, goal4 = pick(rng, crowded, short)
    result3, analysis3 = expect(st, crowded, start3, goal3)
    send(st, start3, goal3)
    result4, analysis4 = expect(st, crowded, start4, goal4)
    send(st, start4, goal4)
    st.quiet(1, 200)
    st.note("path_ready random 5 percent")
    st.path_ready(1, 5)
    st.write(IRQ, 1)
    st.wait_begin(3)
    st.wait_done(path_timeout(analysis3, result3, 100))
    st.cycles += analysis3.cycles + 20 * result3.path_length
    st.note("path_ready low 2000 cycles, high 3")
    st.path_ready(3, 2000, 3)
    st.quiet(1, 300)
    st.read(STATUS, status_of(result3), STATUS_MASK)
    st.read(PAIRS, result3.pairs)
    st.write(IRQ, 1)
    st.wait_begin(4)
    st.wait_done(path_timeout(analysis4, result4, 2003))
    st.cycles += analysis4.cycles + 700 * result4.path_length
    st.read(STATUS, status_of(result4), STATUS_MASK)
    st.read(ITERATIONS, result4.iterations, 0x1FFFF)
    st.read(NODES, result4.nodes_start | result4.nodes_goal << 16, 0x03FF03FF)
    st.read(PAIRS, result4.pairs)
    st.write(IRQ, 1)
    st.read(STATUS, status_of(result4, done=False), STATUS_MASK)
    st.begun = 4
    st.path_ready(0)


def reload(st, scene, clear=False):
    """Loads a scene again after a core reset, once the port side has seen it end."""
    st.wait(40)
    if clear:
        st.write(OBS_CLEAR, 0)
    load_scene(st, scene)


def run_reset_task():
    """Core resets against the task and path ports (R2, R3, R14)."""
    st = begin("reset_task", 611, "reset_task: core reset between the task beats, in mid-path, and before a task (R2, R3, R14)")
    scene = core_scene(0xC0E5, 16, 0x0C00)
    load_scene(st, scene)
    rng = Random(0x2)
    start1, goal1 = pick(rng, scene, is_path)

    st.note("start beat taken, core reset, goal beat alone is dropped and counted")
    first, second = model.task_beats(start1, goal1)
    st.task(first)
    st.wait_tasks()
    st.reset(RESET_CORE)
    st.wait(40)
    check_reset_values(st)
    reload(st, scene)
    st.task(second)
    st.wait_tasks()
    st.quiet(4 | 8, 200)
    st.read(DROPPED_BEATS, 1, 0xFFFF)
    st.read(STATUS, 0, STATUS_MASK)
    st.note("a full task after the dropped goal beat")
    query(st, scene, start1, goal1)
    st.read(DROPPED_BEATS, 1, 0xFFFF)

    st.note("core reset after three beats of a path, the receiver drops it")
    long_path = lambda r, a: r.outcome == model.OUTCOME_PATH and r.path_length >= 10
    start2, goal2 = pick(rng, scene, long_path)
    result2, analysis2 = expect(st, scene, start2, goal2)
    st.path_ready(3, 40, 1)
    send(st, start2, goal2)
    st.begun += 1
    st.wait_beats(3, path_timeout(analysis2, result2, 41))
    st.cycles += analysis2.cycles + 3 * 41
    st.path_ready(2)
    st.wait(30)
    st.reset(RESET_CORE)
    st.path_ready(0)
    st.quiet(1 | 4 | 8, 60)
    st.read(STATUS, 0, STATUS_MASK)
    st.read(OBS_COUNT, 0)
    reload(st, scene)
    st.note("the next path starts with a first beat and is checked in full")
    query(st, scene, start2, goal2)

    st.note("core reset during the search of a query")
    # With four lanes a query of this scene seldom runs 6,000 cycles, so the
    # search goes on for longer.
    start3, goal3 = pick(rng, scene, lambda r, a: is_path(r, a) and a.cycles > 6000, tries=1000)
    result3, analysis3 = expect(st, scene, start3, goal3)
    send(st, start3, goal3)
    st.begun += 1
    st.wait_begin(st.begun)
    st.wait(2000)
    st.reset(RESET_CORE, 50000)
    st.quiet(1 | 4 | 8, 60)
    reload(st, scene)
    query(st, scene, start3, goal3)

    # The upstream block restarts after sending a start beat and sends its
    # task again: the second start replaces the first.
    st.note("start A, then start B and goal B: the query runs from B (R14)")
    start4, goal4 = pick(rng, scene, is_path)
    st.task(model.task_beats(start1, goal1)[0])
    st.wait_tasks()
    query(st, scene, start4, goal4)
    restart(st)
    return st


def restart(st):
    """A task offered in the first cycle after a core reset waits for CONTROL.RUN (R3)."""
    st.note("R3: task offered in the first cycle after a core reset waits for RUN")
    scene = core_scene(0x3E57, 16, 0x0C00)
    load_scene(st, scene, clear_first=True)
    rng = Random(0x3)
    start1, goal1 = pick(rng, scene, is_path)
    start2, goal2 = pick(rng, scene, is_path)
    query(st, scene, start1, goal1)

    st.note("core reset, then a task, an obstacle and a read in the first cycle after it")
    st.reset(RESET_CORE, 120000)
    send(st, start2, goal2)
    stray = scene.obstacles[0]
    st.obstacle(model.obstacle_beat(stray))
    st.read(ID, ID_VALUE)
    st.wait_obstacles()
    st.quiet(1, 200)
    st.note("every register back at its reset value, the task still not taken")
    check_reset_values(st, obstacles=1)
    st.write(OBS_CLEAR, 0)
    st.read(OBS_COUNT, 0)
    load_scene(st, scene, run=False)
    st.quiet(1, 300)
    st.note("CONTROL.RUN set again, the waiting task runs")
    result2, analysis2 = expect(st, scene, start2, goal2)
    st.write(CONTROL, 1)
    st.read(CONTROL, 1)
    st.begun += 1
    finish(st, result2, analysis2)

    st.note("CONTROL.RUN cleared, a task waits until it is set")
    start3, goal3 = pick(rng, scene, is_path)
    st.write(CONTROL, 0)
    result3, analysis3 = expect(st, scene, start3, goal3)
    send(st, start3, goal3)
    st.quiet(1, 300)
    st.write(CONTROL, 1)
    st.begun += 1
    finish(st, result3, analysis3)


TIGHT = {1: (0xD000, 0x3000), 3: (0x6000, 0x1000), 5: (0x8200, 0x7E00)}


def limit_events(scene, analysis):
    """Steps that end at, or one past, a limit of a tight joint, and steps whose short way crosses a gap."""
    events = {"at_upper": 0, "past_upper": 0, "at_lower": 0, "gap_target": 0, "long_way": 0}
    size = scene.step_size
    for m, t, q in analysis.steps:
        if m is None:
            continue
        for j in TIGHT:
            lower = scene.lower[j]
            span = (scene.upper[j] - lower) & 0xFFFF
            um = (m[j] - lower) & 0xFFFF
            ut = (t[j] - lower) & 0xFFFF
            uq = (q[j] - lower) & 0xFFFF
            if um != uq:
                events["at_upper"] += uq == span
                events["past_upper"] += uq == span + 1
                events["at_lower"] += uq == 0
            events["gap_target"] += ut > span
            short = model.wrap16(t[j] - m[j])
            if short and ut <= span and (short > 0) != (ut > um) and abs(short) <= size:
                events["long_way"] += 1
    return events


def run_limits():
    """Tight and wrapping joint limits, steps at and past them, a step wider than a gap (R5)."""
    st = begin("limits", 1187, "limits: samples in the joint-limit gap, steps at the limits, step wider than a gap (R5)")
    scene = core_scene(0x11A1, 12, 0x0800)
    for j, (lower, upper) in TIGHT.items():
        scene.lower[j] = lower
        scene.upper[j] = upper
    load_scene(st, scene, readback=True)
    st.note("joint 1 is 0xD000..0x3000, joint 3 wraps 0x6000..0x1000, joint 5 leaves a gap of 0x3FF under a step of 0x800")
    rng = Random(0x5)
    size = scene.step_size
    totals = dict.fromkeys(("at_upper", "past_upper", "at_lower", "gap_target", "long_way"), 0)

    def place(cfg, joint, value):
        cfg = list(cfg)
        cfg[joint] = value & 0xFFFF
        return tuple(cfg)

    # Starts one step under the upper limit of joint 1, and one unit above
    # that, so the first step towards a sample in the gap lands on the limit
    # or one past it. Joint 5 starts just under its gap and the goal lies just
    # over it, so every step must go the long way round.
    chosen = []
    for offset in (0, 1):
        for _ in range(400):
            start = place(place(free_config(rng, scene), 1, 0x3000 - size + offset), 5, 0x7C00)
            goal = place(place(free_config(rng, scene), 3, 0x6000), 5, 0x8300)
            if not (model.validate(scene, start)[0] and model.validate(scene, goal)[0]):
                continue
            result, analysis = run(scene, start, goal)
            events = limit_events(scene, analysis)
            want = "at_upper" if offset == 0 else "past_upper"
            if result.outcome == model.OUTCOME_PATH and events[want] and events["long_way"] and analysis.cycles < 60000:
                chosen.append((start, goal))
                break
    require(len(chosen) == 2, "no start one step under the joint 1 limit")

    biased = copy_scene(scene, goal_bias=2)
    for start, goal in chosen:
        query(st, scene, start, goal)
        for key, value in limit_events(scene, run(scene, start, goal)[1]).items():
            totals[key] += value

    # The goal root sits on the lower limit of joint 3 and the start 0x400
    # above it, so that with goal bias 2 the start tree steps onto the limit.
    st.note("goal bias 2, so steps towards the goal root land on the lower limit of joint 3")
    found = None
    for _ in range(400):
        start = place(place(free_config(rng, scene), 3, 0x6400), 5, 0x7C00)
        goal = place(place(free_config(rng, scene), 3, 0x6000), 5, 0x8300)
        if not (model.validate(scene, start)[0] and model.validate(scene, goal)[0]):
            continue
        result, analysis = run(biased, start, goal)
        if result.outcome == model.OUTCOME_PATH and limit_events(biased, analysis)["at_lower"] and analysis.cycles < 60000:
            found = (start, goal)
            break
    require(found is not None, "no biased query reaching the lower limit")
    st.write(GOAL_BIAS, 2)
    result, analysis = query(st, biased, *found)
    for key, value in limit_events(biased, analysis).items():
        totals[key] += value
    st.write(GOAL_BIAS, 0)
    require(all(totals.values()), "joint limit events missing: %s" % totals)
    st.note("steps at upper %(at_upper)d, past upper %(past_upper)d, at lower %(at_lower)d, gap targets %(gap_target)d, "
            "long way %(long_way)d" % totals)

    st.note("roots one unit outside a limit are invalid endpoints")
    start, goal = chosen[1]
    for bad_start, bad_goal in ((place(start, 1, 0x3001), goal), (start, place(goal, 3, 0x5FFF)),
                                (place(start, 5, 0x8000), goal)):
        query(st, scene, bad_start, bad_goal)
    return st


def clear_of(scene, obstacle, centres, gap=4, skip=None):
    """True when the obstacle stays gap units outside every link sphere at these centres but skip."""
    x, y, z, radius = obstacle
    for k, (cx, cy, cz) in enumerate(centres):
        if k == skip:
            continue
        reach = (scene.sphere[k][3] & 0xFFFF) + radius + gap
        if (cx - x) ** 2 + (cy - y) ** 2 + (cz - z) ** 2 < reach * reach:
            return False
    return True


def blocker(rng, scene, target, clear, below_link=7):
    """A small obstacle on a link sphere of target, on a link below below_link, clear of the other configurations."""
    centres = model.sphere_centres(scene, target)
    others = [model.sphere_centres(scene, cfg) for cfg in clear]
    spheres = [k for k in range(model.SPHERES) if model.SPHERE_LINK[k] < below_link]
    while spheres:
        k = spheres.pop(rng.below(len(spheres)))
        for radius in (40, 20, 8, 2):
            obstacle = centres[k] + (radius,)
            if all(clear_of(scene, obstacle, other) for other in others):
                return obstacle
    return None


def square_roots(rng, total, count):
    """Random positive roots whose squares add up to total, or None."""
    reduced = total
    while reduced and reduced % 4 == 0:
        reduced //= 4
    if total < count or (count == 3 and reduced % 8 == 7):
        return None
    if count == 2:
        pairs = [(a, math.isqrt(total - a * a)) for a in range(1, math.isqrt(total - 1) + 1)]
        pairs = [(a, b) for a, b in pairs if b > 0 and a * a + b * b == total]
        return pairs[rng.below(len(pairs))] if pairs else None
    for _ in range(4000):
        roots = []
        left = total
        for _ in range(count - 1):
            if left < 1:
                break
            roots.append(rng.between(1, math.isqrt(left)))
            left -= roots[-1] ** 2
        last = math.isqrt(max(left, 0))
        if len(roots) == count - 1 and last > 0 and last * last == left:
            return tuple(roots) + (last,)
    return None


# With goal bias 1 and an iteration limit of 3, the start tree steps once toward
# the goal (node 1), the goal tree is blocked one step out in both of its
# iterations, and the third iteration searches the start tree for the goal over
# nodes 0 and 1. Each far joint of the start lies half a turn plus x (0 < x < S)
# from the goal, counted from the lower limit, so the step goes the long way
# round and both nodes stay about half a turn from the goal. The squared
# distances then differ by (S - 2x)(65536 - S) per far joint, and the near
# joints, within one step of the goal, add their squares to node 0 alone. The
# margin dist(node 0) - dist(node 1) is set through S, the sum of the offsets x
# and the near steps. The search is a whole-tree scan, or a bucket search when
# joints 0 to 2 are the near ones and both nodes share the goal's bucket. A
# configuration one step beyond node 1 is blocked, so the node chosen shows in
# NODES and PAIRS.

def split(rng, total, count, low, high):
    """count random parts from low to high that add up to total, or None."""
    parts = []
    for left in range(count - 1, -1, -1):
        least = max(low, total - high * left)
        most = min(high, total - low * left)
        if least > most:
            return None
        parts.append(rng.between(least, most))
        total -= parts[-1]
    return sorted(parts, key=lambda part: rng.next())


def tie_plan(rng, margin, near, least_size):
    """Step size, offsets of the far joints and steps of the near joints for a margin, or None."""
    far = model.JOINTS - len(near)
    if not near:
        if margin != 0:
            return None
        size = 2 * rng.between(1500, 8000)
        balance, steps = 0, ()
    else:
        size = rng.between(least_size, 24000) | 1
        span = 65536 - size
        balance = (margin - len(near)) // span - 2 * rng.below(2)
        balance -= (balance - far * size) % 2
        steps = square_roots(rng, margin - span * balance, len(near))
        if steps is None:
            return None
    offsets = split(rng, (far * size - balance) // 2, far, max(1, 2 * size - 32767), size - 1)
    if offsets is None:
        return None
    return size, offsets, steps


def compress(a, b, c):
    """Three 44-bit rows to a sum row and a carry row."""
    mask = (1 << 44) - 1
    return (a ^ b ^ c) & mask, (a & b | a & c | b & c) << 1 & mask


def distance_rows(key, node):
    """The two carry-save rows of dist(key, node), as the distance unit forms them."""
    squares = []
    for k, n in zip(key, node):
        d = model.wrap16(k - n)
        magnitude = d if d >= 0 else ~d & 0x7FFF
        rows = []
        for pair in range(8):
            row = 0
            if magnitude >> pair & 1:
                row |= ((magnitude >> (pair + 1)) << 2 | 1) << 2 * pair
            if pair < 7 and magnitude >> (pair + 8) & 1:
                row |= ((magnitude >> (pair + 9)) << 2 | 1) << (2 * pair + 16)
            rows.append(row)
        rows.append(magnitude << 1 | 1 if d < 0 else 0)
        level1 = [compress(*rows[i:i + 3]) for i in (0, 3, 6)]
        level2a = compress(level1[0][0], level1[0][1], level1[1][0])
        level2b = compress(level1[1][1], level1[2][0], level1[2][1])
        level3 = compress(level2a[0], level2a[1], level2b[0])
        level4 = compress(level3[0], level3[1], level2b[1])
        squares += [level4[0] & 0x7FFFFFFF, level4[1] & 0x7FFFFFFF]
    merge1 = [compress(*squares[i:i + 3]) for i in (0, 3, 6, 9)]
    merge2a = compress(merge1[0][0], merge1[0][1], merge1[1][0])
    merge2b = compress(merge1[1][1], merge1[2][0], merge1[2][1])
    merge2c = compress(merge1[3][0], merge1[3][1], squares[12])
    merge3a = compress(merge2a[0], merge2a[1], merge2b[0])
    merge3b = compress(merge2b[1], merge2c[0], merge2c[1])
    merge4 = compress(merge3a[0], merge3a[1], merge3b[0])
    merge5 = compress(merge4[0], merge4[1], merge3b[1])
    merge6 = compress(merge5[0], merge5[1], squares[13])
    return merge6[0] & 0x1FFFFFFFF, merge6[1] & 0x1FFFFFFFF


def tie_case(rng, base, margin, near, least_size=1500):
    """Start and goal whose third iteration compares nodes 0 and 1 at the margin, or None."""
    plan = tie_plan(rng, margin, near, least_size)
    if plan is None:
        return None
    size, offsets, steps = plan
    far = [j for j in range(model.JOINTS) if j not in near]

    start, goal = [0] * model.JOINTS, [0] * model.JOINTS
    for j, x in zip(far, offsets):
        low = rng.between(0, 32767 - x)
        ends = (low, low + 32768 + x) if rng.below(2) else (low + 32768 + x, low)
        start[j] = (base.lower[j] + ends[0]) & 0xFFFF
        goal[j] = (base.lower[j] + ends[1]) & 0xFFFF
    for j, d in zip(near, steps):
        low = rng.between(d, 65535 - d)
        start[j] = (base.lower[j] + low) & 0xFFFF
        goal[j] = (base.lower[j] + low + rng.sign(d)) & 0xFFFF
    start, goal = tuple(start), tuple(goal)

    # The goal tree's two steps differ in the near joints only, so one obstacle
    # on a link below the first near joint blocks both. With joint 0 near, each
    # step gets its own.
    scene = copy_scene(base, step_size=size, obstacles=[])
    node1 = tuple(model.step(scene, start, goal)[0])
    beyond = tuple(model.step(scene, node1, goal)[0])
    toward_node1 = tuple(model.step(scene, goal, node1)[0])
    toward_start = tuple(model.step(scene, goal, start)[0])
    free = [start, goal, node1]
    if 0 in near:
        obstacles = [blocker(rng, scene, cfg, free) for cfg in (beyond, toward_node1, toward_start)]
    else:
        obstacles = [blocker(rng, scene, beyond, free),
                     blocker(rng, scene, toward_node1, free, below_link=min(near) if near else 7)]
    if None in obstacles:
        return None
    scene.obstacles = sorted(obstacles, key=lambda obstacle: rng.next())
    if not all(model.validate(scene, cfg)[0] for cfg in free):
        return None
    if any(model.validate(scene, cfg)[0] for cfg in (toward_node1, toward_start, beyond)):
        return None
    if model.dist2(goal, start) - model.dist2(goal, node1) != margin:
        return None
    result, analysis = run(scene, start, goal)
    nodes = 3 if margin <= 0 else 2
    if result.outcome != model.OUTCOME_ITER_LIMIT or result.nodes_start != nodes:
        return None
    if analysis.largest_scan != 2 if 0 not in near else analysis.search["scan"] != 0:
        return None
    return scene, start, goal, node1


def tie_cases(st, previous):
    """Ties, one-unit margins, and margins whose highest differing distance bit takes every position
    with either node nearer, compared in a whole-tree scan and in a bucket."""
    base = arm_scene()
    base.goal_bias = 1
    base.iter_limit = 3
    rng = Random(0x71E5)
    square_bits = [0] * model.JOINTS
    missing = []
    cases = 0

    # Joints 0 to 2 within a step of the goal keep both nodes in the goal's
    # bucket. Their distances stay below 2^32.
    for bucket, top in ((False, 33), (True, 32)):
        wanted = [(0, None), (0, None), (1, None), (-1, None), (0, None), (1, None)]
        wanted += [(sign, bit) for bit in range(top) for sign in (1, -1)]
        for sign, bit in wanted:
            case = None
            for _ in range(5000):
                if bit is None:
                    margin = sign
                else:
                    scale = max(0, bit - rng.below(5))
                    margin = sign * (1 << scale | rng.below(1 << scale))
                near = (0, 1, 2) if bucket else ()
                if not bucket and (margin or rng.below(2)):
                    first = 1 + rng.below(6)
                    second = 1 + rng.below(5)
                    near = tuple(sorted((first, second + (second >= first))))
                # Distances of 2^31 to 2^32 on one node and below 2^31 on the
                # other need a step of about 16,000 or more.
                case = tie_case(rng, base, margin, near, 15000 if bit == 31 else 1500)
                if case is None:
                    continue
                if bit is None:
                    break
                scene, start, goal, node1 = case
                differing = model.dist2(goal, start) ^ model.dist2(goal, node1)
                if differing.bit_length() - 1 == bit:
                    break
                case = None
            if case is None:
                missing.append((bucket, sign, bit))
                continue
            scene, start, goal, node1 = case
            for j in range(model.JOINTS):
                square_bits[j] += (model.wrap16(goal[j] - node1[j]) ** 2 >> 14) & 1
            change_scene(st, previous, scene)
            query(st, scene, start, goal)
            previous = scene
            cases += 1
    require(not missing and min(square_bits) >= 4, "tie cases missing: %s, square bit 14 %s" % (missing, square_bits))
    st.note("%d cases; bit 14 of node 1's square set per joint in %s" % (cases, square_bits))

    # In the running minimum, node 1 follows node 0 and is farther by less than
    # 2^(b + 1), and both of its rows and node 0's first row have bit b set, so a
    # carry from bit b of the compare decides the winner. Bits below 5 of the
    # second row are seldom set with joints 0 to 2 this close.
    rng = Random(0x71E6)
    carries = []
    for bit in range(5, 16):
        for _ in range(2000):
            case = tie_case(rng, base, -rng.below(1 << (bit + 1)), (0, 1, 2))
            if case is None:
                continue
            scene, start, goal, node1 = case
            first_x = distance_rows(goal, start)[0]
            second_x, second_y = distance_rows(goal, node1)
            if first_x >> bit & second_x >> bit & second_y >> bit & 1:
                break
            case = None
        require(case is not None, "no bucket case with a carry from row bit %d" % bit)
        change_scene(st, previous, scene)
        query(st, scene, start, goal)
        previous = scene
        carries.append(bit)
    st.note("bucket cases with a carry from row bits %d to %d" % (carries[0], carries[-1]))
    return previous


def run_search():
    """Whole-tree scans and full buckets, checked through the path, and close margins in the distance (R7)."""
    st = begin("search", 2459, "search: whole-tree scans, neighbour buckets, full buckets replacing their oldest slot, "
               "ties (R7, R16)")
    totals = {"bucket": 0, "neighbour": 0, "scan": 0, "largest": 0, "replaced": 0, "after": 0,
              "odd": 0, "last": 0, "odd_index": 0}

    # Found by trying seeds: a 0xA00 step with many bucket and neighbour
    # searches and three searches of a bucket after a replacement, and a
    # 0x600 step with scans over 73 nodes and 62 replacements.
    for obstacle_seed, step, trial in ((3, 0x0A00, 0), (4, 0x0600, 5)):
        scene = arm_scene()
        scene.obstacles = scatter(Random(obstacle_seed * 131), 16, radii=(0.08, 0.16))
        scene.step_size = step
        rng = Random(obstacle_seed * 7 + step)
        for _ in range(trial):
            free_config(rng, scene)
            free_config(rng, scene)
        start = free_config(rng, scene)
        goal = free_config(rng, scene)
        load_scene(st, scene, clear_first=bool(totals["scan"]))
        result, analysis = query(st, scene, start, goal)
        st.note(describe(result, analysis))
        for key in ("bucket", "neighbour", "scan"):
            totals[key] += analysis.search[key]
        totals["largest"] = max(totals["largest"], analysis.largest_scan)
        totals["replaced"] += analysis.replacements
        totals["after"] += analysis.search_after_replacement
        totals["odd"] += analysis.scan_odd_trees
        totals["last"] += analysis.scan_last
        totals["odd_index"] += analysis.scan_odd_index
    require(all(totals.values()) and totals["largest"] >= 64, "search coverage missing: %s" % totals)

    st.note("goal bias 1, limit 3: nodes 0 and 1 of the start tree tied, one apart and apart at every bit, "
            "by a whole-tree scan and in one bucket")
    tie_cases(st, scene)
    return st


def run_bias():
    """Goal bias with N = 2 and N = 3, counted per tree (R8)."""
    st = begin("bias", 907, "bias: goal bias N = 2 and N = 3, each tree with its own count (R8)")
    scene = core_scene(0x6B1A, 24, 0x0A00)
    load_scene(st, scene)
    rng = Random(0x8)
    for bias in (2, 3):
        biased = copy_scene(scene, goal_bias=bias)
        both = lambda r, a: (is_path(r, a) and a.biased[0] > 0 and a.biased[1] > 0 and r.iterations >= 2 * bias + 2
                             and a.cycles < 60000)
        start, goal = pick(rng, biased, both)
        st.write(GOAL_BIAS, bias)
        st.read(GOAL_BIAS, bias)
        result, analysis = query(st, biased, start, goal)
        unbiased = run(scene, start, goal)[0]
        require(unbiased.path != result.path or unbiased.iterations != result.iterations,
                "goal bias %d does not change the query" % bias)
        st.note("N = %d: %d biased samples in the start tree, %d in the goal tree" % (bias, analysis.biased[0],
                                                                                    analysis.biased[1]))
    return st


def sweep_delays(count=30, first=300, step=1730):
    return [first + i * step for i in range(count)]


def run_resets():
    """Minimum resets from a random start, in mid-traffic and in every phase of a register access."""
    st = begin("resets", 3671, "resets: minimum resets from a random start state, in mid-traffic and across accesses (R12)",
               start_free=True)
    st.note("random port activity, then both resets at their minimum")
    st.op(OP_RANDOM, 400)
    st.reset(RESET_BOTH)
    st.read(ID, ID_VALUE)
    st.wait(40)
    check_reset_values(st)

    scene = core_scene(0x4E5E, 8, 0x0C00)
    load_scene(st, scene)
    rng = Random(0x9)
    queries = [pick(rng, scene, lambda r, a: is_path(r, a) and a.cycles > 3000) for _ in range(6)]
    first_obstacle = model.obstacle_beat(scene.obstacles[0])
    query(st, scene, *queries[0])

    # Core reset, alone or with the port reset, during a query; then a task
    # beat, an obstacle and a read in the first cycle after it.
    for kind, text in ((RESET_CORE, "core reset alone"), (RESET_BOTH, "both resets")):
        st.note(text + " at minimum length during a query, every port used in the first cycle after it")
        start, goal = queries[1]
        expect(st, scene, start, goal)
        send(st, start, goal)
        st.begun += 1
        st.wait_begin(st.begun)
        st.wait(600)
        st.reset(kind)
        first, second = model.task_beats(*queries[2])
        st.task(first)
        st.obstacle(first_obstacle)
        st.read(ID, ID_VALUE)
        st.quiet(1, 100)
        st.read(CONTROL, 0)
        st.read(OBS_COUNT, 1)
        st.read(STATUS, 0, STATUS_MASK)
        reload(st, scene, clear=True)
        result, analysis = expect(st, scene, *queries[2])
        st.task(second)
        st.begun += 1
        finish(st, result, analysis)

    st.note("port reset alone at minimum length during a query leaves the query alone")
    result, analysis = expect(st, scene, *queries[3])
    send(st, *queries[3])
    st.begun += 1
    st.wait_begin(st.begun)
    st.wait(300)
    st.reset(RESET_REG)
    st.read(ID, ID_VALUE)
    st.read(STEP_SIZE, scene.step_size)
    finish(st, result, analysis)

    st.note("core reset during obstacle loading empties the list")
    st.write(OBS_CLEAR, 0)
    st.gaps(1, 3)
    extra = scatter(Random(0x0B5), 40)
    for obstacle in extra:
        st.obstacle(model.obstacle_beat(obstacle))
    st.wait(40)
    st.reset(RESET_CORE)
    st.wait(40)
    st.read(OBS_COUNT, 0)
    st.note("port reset during obstacle loading does not disturb it")
    for obstacle in extra:
        st.obstacle(model.obstacle_beat(obstacle))
    st.wait(40)
    st.reset(RESET_REG)
    st.wait_obstacles()
    st.read(OBS_COUNT, len(extra), 0xFF)
    st.gaps(1, 0)

    # Register accesses with a reset landing at a sweep of delays after
    # reg_req rises, so that every phase of the handshake on both sides is hit.
    # A write of CONTROL.RUN cut by a core reset must never take effect later.
    st.note("core reset across a write of CONTROL.RUN or a read, swept over the handshake")
    seed_value = 0x5A5A0001
    for n, delay in enumerate(sweep_delays()):
        if n % 2 == 0:
            st.arm_reset(RESET_CORE, delay)
            st.write(CONTROL, 1)
            st.quiet(1, 40)
            st.read(CONTROL, 0)
        else:
            st.write(SEED_LO, seed_value + n)
            st.arm_reset(RESET_CORE, delay)
            st.read(SEED_LO, seed_value + n)
            st.read(SEED_LO, 1)

    st.note("port reset across a write or a read, swept over the handshake")
    for n, delay in enumerate(sweep_delays()):
        if n % 2 == 0:
            st.write(STEP_SIZE, 0x0100 + n)
            st.arm_reset(RESET_REG, delay)
            st.write(STEP_SIZE, 0x0200 + n)
            st.read_either(STEP_SIZE, 0x0100 + n, 0x0200 + n, 0xFFFF)
        else:
            st.write(STEP_SIZE, 0x0300 + n)
            st.arm_reset(RESET_REG, delay)
            st.read(STEP_SIZE, 0x0300 + n, 0xFFFF)
            st.read(ID, ID_VALUE)

    st.note("both resets across a write of CONTROL.RUN or a read, swept over the handshake")
    for n, delay in enumerate(sweep_delays()):
        if n % 2 == 0:
            st.arm_reset(RESET_BOTH, delay)
            st.write(CONTROL, 1)
            st.quiet(1, 40)
            st.read(CONTROL, 0)
        else:
            st.write(SEED_LO, seed_value + n)
            st.arm_reset(RESET_BOTH, delay)
            st.read(SEED_LO, seed_value + n)
            st.read(SEED_LO, 1)

    st.note("longer resets with an access waiting across them")
    for kind, length in ((RESET_CORE, 150000), (RESET_REG, 60000), (RESET_BOTH, 200000)):
        st.write(SEED_HI, 0x600D)
        st.arm_reset(kind, 2000, length)
        st.read(SEED_HI, 0x600D if kind == RESET_REG else 0)
        st.read(SEED_HI, 0x600D if kind == RESET_REG else 0)

    # The read is held acknowledged across the reset, so reg_ack falls with the
    # port side's view of the core reset. In scan_mode every synchronizer
    # stage is bypassed and each output follows the pin two edges sooner.
    st.note("core reset with a read held acknowledged, without and with scan_mode")
    for scan_mode in (0, 1):
        st.write(CONTROL, 1)
        st.held_reset(scan_mode)
        st.read(CONTROL, 0)
    st.read(ID, ID_VALUE)

    st.note("the engine works after all of it")
    st.wait(40)
    load_scene(st, scene, clear_first=True)
    query(st, scene, *queries[4])
    query(st, scene, *queries[5])
    return st


def run_backpressure():
    """Tasks held back behind the path (R1), then random gaps on every port, with exact results."""
    st = begin("backpressure", 2917, "backpressure: back-to-back tasks with path_ready held low, random gaps")
    task_order(st)

    st.note("random gaps on task, obstacle, path and register ports")
    scene = core_scene(0xBAC4, 40, 0x0E00)
    st.gaps(0, 6)
    st.gaps(1, 5)
    st.gaps(2, 7)
    load_scene(st, scene, clear_first=True)
    rng = Random(0xB)
    modes = ((1, 30, 0, "path_ready random 30 percent"), (1, 70, 0, "path_ready random 70 percent"),
             (3, 7, 2, "path_ready low 7 cycles, high 2"), (1, 3, 0, "path_ready random 3 percent"))
    for mode, low, high, text in modes:
        start, goal = pick(rng, scene, lambda r, a: is_path(r, a) and r.path_length >= 6 and 4000 < a.cycles < 40000)
        st.note(text + ", registers read during the query")
        st.path_ready(mode, low, high)
        result, analysis = expect(st, scene, start, goal)
        send(st, start, goal)
        st.begun += 1
        st.wait_begin(st.begun)
        st.read(STATUS, BUSY, BUSY | DONE, busy=True)
        st.read(ID, ID_VALUE, busy=True)
        st.read(OBS_COUNT, len(scene.obstacles), 0xFF, busy=True)
        st.read(STEP_SIZE, scene.step_size, 0xFFFF, busy=True)
        st.read(0x30C, (scene.sphere[1][2] & 0xFFFF) | (scene.sphere[1][3] & 0xFFFF) << 16, busy=True)
        st.read(0x118, (scene.lower[6] & 0xFFFF) | (scene.upper[6] & 0xFFFF) << 16, busy=True)
        st.wait_done(path_timeout(analysis, result, 200))
        st.cycles += analysis.cycles + 40 * result.path_length
        st.read(STATUS, status_of(result), STATUS_MASK)
        st.read(ITERATIONS, result.iterations, 0x1FFFF)
        st.read(NODES, result.nodes_start | result.nodes_goal << 16, 0x03FF03FF)
        st.read(PAIRS, result.pairs)
        st.write(IRQ, 1)
        st.read(STATUS, status_of(result, done=False), STATUS_MASK)
    return st


def run_capacity():
    """Full trees and stack, ITER_LIMIT, a full obstacle list and saturating DROPPED_BEATS."""
    st = begin("capacity", 2143, "capacity: longest goal segment, TREE_FULL, ITER_LIMIT, 128 obstacles, DROPPED_BEATS")

    # No obstacles and a 0x60 step, with the goal 49,100 or 49,160 units of
    # joint 0 from the start: the goal tree connects towards the first new
    # node in one straight run, and joins holding 511 nodes (a goal segment of
    # 511 nodes and 86 stack words) or fills at 512.
    st.note("no obstacles, one long connection: a join with 511 goal-tree nodes (513 beats), then TREE_FULL at 512")
    scene = arm_scene()
    scene.step_size = 0x0060
    scene.iter_limit = 0
    rng = Random(0x10A6)
    start = list(free_config(rng, scene))
    start[0] = (0x8000 + rng.below(0x1000)) & 0xFFFF
    load_scene(st, scene)
    st.read(ITER_LIMIT, 0)
    for shift, outcome, nodes in ((49100, model.OUTCOME_PATH, 511), (49160, model.OUTCOME_TREE_FULL, 512)):
        goal = list(start)
        goal[0] = (start[0] + shift) & 0xFFFF
        result, analysis = query(st, scene, tuple(start), tuple(goal))
        require(result.outcome == outcome and result.nodes_goal == nodes and result.pairs == 0,
                "no %d-node connection" % nodes)

    # Found by trying seeds: with a 0x80 step and six large obstacles the
    # connections keep failing and the start tree fills after 42 iterations.
    st.note("TREE_FULL: blocked connections, the start tree fills")
    scene = arm_scene()
    scene.obstacles = scatter(Random(3 * 977), 6, radii=(0.10, 0.18))
    scene.step_size = 0x0080
    scene.iter_limit = 0
    rng = Random(3 * 31 + 0x80)
    start = free_config(rng, scene)
    goal = free_config(rng, scene)
    load_scene(st, scene, clear_first=True)
    result, analysis = query(st, scene, start, goal)
    require(result.outcome == model.OUTCOME_TREE_FULL and result.nodes_start == 512, "no blocked TREE_FULL")
    st.note(describe(result, analysis))

    st.note("ITER_LIMIT: a limit of 5 iterations")
    scene = core_scene(0x17E8, 24, 0x0800, iter_limit=5)
    load_scene(st, scene, clear_first=True)
    rng = Random(0x10)
    start, goal = pick(rng, scene, lambda r, a: r.outcome == model.OUTCOME_ITER_LIMIT)
    query(st, scene, start, goal)

    st.note("128 obstacles, a 129th waits with obs_ready low until OBS_CLEAR")
    scene = core_scene(0x0128, 16, 0x1000)
    scene.obstacles += scatter(Random(0x1280), 112, inner=1.3, outer=2.5)
    st.write(OBS_CLEAR, 0)
    for obstacle in scene.obstacles:
        st.obstacle(model.obstacle_beat(obstacle))
    st.wait_obstacles()
    st.read(OBS_COUNT, 128, 0xFF)
    last = scatter(Random(0x129), 1)[0]
    st.obstacle(model.obstacle_beat(last))
    st.quiet(2, 300)
    st.read(OBS_COUNT, 128, 0xFF)
    st.write(OBS_CLEAR, 0)
    st.wait_obstacles()
    st.read(OBS_COUNT, 1, 0xFF)
    st.write(OBS_CLEAR, 0)
    st.read(OBS_COUNT, 0, 0xFF)
    load_scene(st, scene)
    rng = Random(0x11)
    start, goal = pick(rng, scene, lambda r, a: is_path(r, a) and a.cycles < 40000)
    query(st, scene, start, goal)

    st.note("65,540 goal beats without a start: DROPPED_BEATS saturates at 0xFFFF")
    first, second = model.task_beats(start, goal)
    st.task(second, count=65540)
    st.wait_tasks(timeout=200000)
    st.read(DROPPED_BEATS, 0xFFFF, 0xFFFF)
    st.quiet(4 | 8, 100)
    return st


# COLLISION BOUNDARY

def signed(rng, low, high):
    return rng.sign(rng.between(low, high))


def probe_scene(rng):
    """An arm with no zero constant and long sphere offsets, so that a wrong term anywhere in the
    kinematics moves some sphere centre by several units."""
    scene = model.Scene()
    for i in range(model.JOINTS):
        scene.joint_a[i] = signed(rng, 200, 1000)
        scene.joint_d[i] = signed(rng, 200, 1000)
        twist = math.radians(rng.between(6, 84) + 90 * rng.below(4))
        scene.joint_cos[i] = round(16384 * math.cos(twist))
        scene.joint_sin[i] = round(16384 * math.sin(twist))
    scene.sphere = [(signed(rng, 400, 2400), signed(rng, 400, 2400), signed(rng, 400, 2400), rng.between(40, 160))
                    for _ in range(model.SPHERES)]
    return scene


def probe_angle(rng, kind):
    """Angles around the CORDIC's folding points, and small and large ones."""
    if kind == 0:
        return 0
    if kind == 1:
        return signed(rng, 1, 16) & 0xFFFF
    if kind == 2:
        return signed(rng, 17, 2047) & 0xFFFF
    if kind == 3:
        return signed(rng, 2048, 16000) & 0xFFFF
    if kind == 4:
        return (0x4000 + rng.between(-8, 8)) & 0xFFFF
    if kind == 5:
        return (-0x4000 + rng.between(-8, 8)) & 0xFFFF
    if kind == 6:
        return signed(rng, 16400, 32000) & 0xFFFF
    return (0x8000 + rng.between(-8, 8)) & 0xFFFF


def lattice_offset(rng, total):
    """A random integer vector with squared length total and no zero component, or None."""
    for _ in range(20000):
        x = rng.between(1, math.isqrt(total))
        room = math.isqrt(total - x * x)
        if room == 0:
            continue
        y = rng.between(1, room)
        z = math.isqrt(total - x * x - y * y)
        if z > 0 and x * x + y * y + z * z == total:
            return rng.sign(x), rng.sign(y), rng.sign(z)
    return None


def on_boundary(rng, scene, centres, sphere, short, avoid, both=False):
    """Obstacles at squared distance (rs + ro)^2 - short from one sphere centre, outside every other
    sphere of the avoided configurations, or None. With both, a second one on the opposite side."""
    cx, cy, cz = centres[sphere]
    for _ in range(400):
        radius = rng.between(20, 300)
        reach = scene.sphere[sphere][3] + radius
        if short and reach % 4 == 0:
            continue
        offset = lattice_offset(rng, reach * reach - short)
        if offset is None:
            continue
        dx, dy, dz = offset
        found = []
        for sign in ((1, -1) if both else (1,)):
            obstacle = (cx + sign * dx, cy + sign * dy, cz + sign * dz, radius)
            if not all(-32768 <= v <= 32767 for v in obstacle[:3]):
                break
            if not all(clear_of(scene, obstacle, other, skip=sphere if other is centres else None)
                       for other in avoid):
                break
            found.append(obstacle)
        if len(found) == (2 if both else 1):
            return found
    return None


def boundary_query(rng, scene, start, goal, plan):
    """Obstacles from a plan of (root, sphere, kind) in slot order: kind 0 is a pair on opposite sides
    of the boundary, 1 one obstacle a unit inside it (a hit), 2 one on the boundary. Root 0 is the
    start and 1 the goal."""
    centres = (model.sphere_centres(scene, start), model.sphere_centres(scene, goal))
    obstacles = []
    for root, sphere, kind in plan:
        found = on_boundary(rng, scene, centres[root], sphere, int(kind == 1), centres, both=kind == 0)
        if found is None:
            return None
        obstacles += found
    return copy_scene(scene, obstacles=obstacles)


def planned_roots(plan):
    """(valid, pairs) of the start check, then of the goal check if the start passes, under a boundary
    plan: a root with no planned hit tests every pair, one with hits stops at the slot of the earliest."""
    count = sum(2 if kind == 0 else 1 for _, _, kind in plan)
    slots = ([], [])
    obstacle = 0
    for root, sphere, kind in plan:
        if kind == 1:
            slots[root].append(sphere // LANES * count + obstacle)
        obstacle += 2 if kind == 0 else 1

    decided = []
    for root in (0, 1):
        if not slots[root]:
            decided.append((True, model.SPHERES * count))
            continue
        decided.append((False, LANES * (min(slots[root]) + 1)))
        break
    return decided


def boundary_cases(st, previous):
    """Start and goal of a probe arm on the exact collision boundary of obstacles, so that a unit of
    error in any coordinate of any sphere centre changes a check."""
    rng = Random(0xB0DA)
    probe = probe_scene(rng)
    configs = [tuple(probe_angle(rng, (c + 3 * j) % 8) for j in range(model.JOINTS)) for c in range(16)]
    pairs = [(configs[c], configs[c + 4]) for c in (0, 1, 2, 3, 8, 9, 10, 11)]
    everywhere = [(root, k, 0) for root in (0, 1) for k in range(model.SPHERES)]

    # Both roots with a boundary pair on every sphere, the goal hitting in the last slot, on each
    # lane of the last pass in turn (sphere 15 alone at one lane). The roots of a query are four
    # angle kinds apart on every joint, so that no two spheres meet.
    for n, (start, goal) in enumerate(pairs):
        plan = [everywhere[i] for i in sorted(range(len(everywhere)), key=lambda i: rng.next())]
        last = model.SPHERES - LANES + n % LANES
        scene = boundary_query(rng, probe, start, goal, plan + [(1, last, 1)])
        require(scene is not None, "no boundary obstacles for pair %d" % n)
        count = len(scene.obstacles)
        decided = (model.validate(scene, start), model.validate(scene, goal))
        require(decided == ((True, 16 * count), (False, 16 * count)), "boundary roots not decided in the last slot")
        change_scene(st, previous, scene)
        query(st, scene, start, goal)
        previous = scene

    # Small odd obstacle counts, first-slot hits on the last lane of pass 0,
    # and two goal hits in one check where the earlier slot must win: sphere 11
    # ahead of sphere 10 on a later obstacle, and sphere 6 ahead of sphere 7.
    # At one lane spheres 10 and 11 fall in passes of their own, so the hit in
    # the later pass has the lower obstacle index; the last plan puts both of
    # its hits on sphere 6, in consecutive slots of one pass. A start that hits
    # in the first slot of pass 0 needs only pass 0 of the kinematics, so that
    # query must end within the 144 cycles the kinematics takes for every pass.
    second_hit = 7 if LANES > 1 else 6
    plans = (([(0, LANES - 1, 1)], 144),
             ([(0, 7, 1)], 0),
             ([(1, LANES - 1, 1), (0, 3, 0)], 0),
             ([(0, 5, 2), (1, 11, 1), (1, 10, 1)], 0),
             ([(1, 6, 1), (1, second_hit, 1), (0, 13, 2)], 0))
    for n, (plan, limit) in enumerate(plans):
        start, goal = pairs[n]
        scene = boundary_query(rng, probe, start, goal, plan)
        require(scene is not None, "no boundary obstacles for plan %d" % n)
        planned = planned_roots(plan)
        decided = [model.validate(scene, start), model.validate(scene, goal)][:len(planned)]
        require(decided == planned, "boundary plan %d not decided as planned" % n)
        change_scene(st, previous, scene)
        query(st, scene, start, goal, limit)
        previous = scene

    # Twists that scale by up to two, one twist sine of -32768 and long offsets,
    # so that products and sums saturate both ways. A start sphere gets one
    # obstacle on its boundary and one a unit inside it, so that an error either
    # way moves the hit. Spheres that saturate onto one another are left out.
    heavy = probe_scene(rng)
    for i in range(model.JOINTS):
        heavy.joint_cos[i] = signed(rng, 12000, 32767)
        heavy.joint_sin[i] = signed(rng, 12000, 32767)
        heavy.joint_a[i] = signed(rng, 2000, 30000)
        heavy.joint_d[i] = signed(rng, 2000, 30000)
    heavy.joint_sin[3] = -32768
    heavy.sphere = [(signed(rng, 2000, 30000), signed(rng, 2000, 30000), signed(rng, 2000, 30000),
                     rng.between(40, 160)) for _ in range(model.SPHERES)]
    for start, goal in pairs[5:7]:
        spheres = 0
        for sphere in range(model.SPHERES):
            plan = [(0, sphere, 2), (0, sphere, 1)]
            scene = boundary_query(rng, heavy, start, goal, plan)
            if scene is None:
                continue
            require([model.validate(scene, start)] == planned_roots(plan), "heavy sphere %d not hit" % sphere)
            change_scene(st, previous, scene)
            query(st, scene, start, goal)
            previous = scene
            spheres += 1
        require(spheres >= 12, "only %d spheres of the heavy arm placed" % spheres)
    return previous


def run_protect():
    """Invalid endpoints, a repeated start beat, guarded writes during a query, the register map."""
    st = begin("protect", 3029, "protect: invalid endpoints, repeated start, guarded writes, register map (R11, R13, R14)")
    scene = core_scene(0x9207, 20, 0x0600)
    load_scene(st, scene, readback=True)
    rng = Random(0x11)

    st.note("ID, CONFIG, unlisted addresses, address bits 1:0, write-only and W1C registers")
    for addr in (0x000, 0x001, 0x002, 0x003):
        st.read(addr, ID_VALUE)
    st.write(CONFIG, 0xFFFFFFFF)
    st.read(CONFIG, LANES)
    for addr in (0x040, 0x044, 0x0FC, 0x11C, 0x1FC, 0x238, 0x2FC, 0x380, 0x3FC, 0x7F0, 0xFFC):
        st.write(addr, 0xFFFFFFFF)
        st.read(addr, 0)
    st.read(IRQ, 0)
    st.read(OBS_CLEAR, 0)
    st.write(STEP_SIZE | 3, 0x1234)
    st.read(STEP_SIZE, 0x1234)
    st.write(STEP_SIZE | 1, scene.step_size)
    st.read(STEP_SIZE | 2, scene.step_size)
    st.read(CONTROL, 1)

    st.note("guarded writes during a query are ignored and set STATUS.REJECTED")
    start, goal = pick(rng, scene, lambda r, a: is_path(r, a) and 12000 < a.cycles < 40000)
    result, analysis = expect(st, scene, start, goal)
    send(st, start, goal)
    st.begun += 1
    st.wait_begin(st.begun)
    guarded = [(OBS_CLEAR, 0), (STEP_SIZE, 0x0001), (GOAL_BIAS, 0x01), (ITER_LIMIT, 0x0001), (SEED_LO, 0xDEAD),
               (SEED_HI, 0xBEEF), (0x10C, 0x00010000), (0x210, 0x7FFF7FFF), (0x224, 0x00000000),
               (0x338, 0x01000100), (0x37C, 0x7FFF0000)]
    for addr, value in guarded:
        st.write(addr, value, busy=True)
    st.read(STATUS, BUSY | REJECTED, BUSY | DONE | REJECTED, busy=True)
    st.note("IRQ.REJECTED clears it, IRQ.DONE during the query has no effect")
    st.write(IRQ, 2, busy=True)
    st.read(STATUS, BUSY, BUSY | DONE | REJECTED, busy=True)
    st.write(IRQ, 1, busy=True)
    st.write(STEP_SIZE, 0x0002, busy=True)
    st.read(STATUS, BUSY | REJECTED, BUSY | DONE | REJECTED, busy=True)
    st.read(OBS_COUNT, len(scene.obstacles), 0xFF, busy=True)
    for addr, value in model.register_writes(scene):
        if addr in [a for a, _ in guarded]:
            st.read(addr, value, busy=True)
    finish(st, result, analysis, rejected=True)
    st.read(STATUS, status_of(result, done=False), STATUS_MASK)

    st.note("a second start beat replaces the first")
    start2, goal2 = pick(rng, scene, is_path)
    other, _ = model.task_beats(goal, start)
    st.task(other)
    result, analysis = expect(st, scene, start2, goal2)
    send(st, start2, goal2)
    st.begun += 1
    finish(st, result, analysis)

    st.note("goal inside an obstacle, start inside an obstacle: INVALID_ENDPOINT, no path")
    blocked = None
    for _ in range(2000):
        q = random_config(rng, scene)
        valid, pairs = model.validate(scene, q)
        if not valid and pairs > 0:
            blocked = q
            break
    require(blocked is not None, "no configuration inside an obstacle")
    for bad_start, bad_goal in ((start2, blocked), (blocked, goal2)):
        result, analysis = query(st, scene, bad_start, bad_goal)
        require(result.outcome == model.OUTCOME_INVALID, "endpoint not invalid")

    # An obstacle taken in the same cycle as the goal beat belongs to the
    # query. It is chosen so that the result differs without it.
    st.note("an obstacle taken in the same cycle as the goal beat is part of that query")
    start3, goal3 = pick(rng, scene, lambda r, a: is_path(r, a) and r.path_length >= 6)
    plain = run(scene, start3, goal3)[0]
    extra = None
    for obstacle in scatter(Random(0x5A3E), 300, inner=0.3, outer=0.7, radii=(0.1, 0.15)):
        crowded = copy_scene(scene, obstacles=scene.obstacles + [obstacle])
        result = run(crowded, start3, goal3)[0]
        if result.outcome == model.OUTCOME_PATH and (result.path != plain.path or result.pairs != plain.pairs):
            extra = obstacle
            break
    require(extra is not None, "no obstacle changes the query")
    result, analysis = expect(st, crowded, start3, goal3)
    st.obstacle(model.obstacle_beat(extra), with_goal=True)
    send(st, start3, goal3)
    st.begun += 1
    finish(st, result, analysis)
    st.read(OBS_COUNT, len(crowded.obstacles), 0xFF)

    st.note("roots of a probe arm on the collision boundary: (rs + ro)^2 passes, one less hits")
    boundary_cases(st, crowded)
    return st


# DIRECTED CASES OF THE PREPARED EXTEND

FAR = ((30000, 30000, 30000, 40), (-30000, 30000, -30000, 40), (30000, -30000, -30000, 40))


def events_of(scene, start, goal, stale=None):
    trace = []
    result = model.run_query(scene, start, goal, trace)
    return result, Analysis(scene, start, goal, result, trace), Events(scene, start, goal, trace, stale), trace


def checks_of(trace):
    """Configurations checked in trace order, each with its kind and its pass or fail."""
    checks = []
    kind = "root"
    active = 0
    for event in trace:
        if event[0] == "iteration":
            kind = "extend"
        elif event[0] == "sample":
            active = event[1]
        elif event[0] == "insert" and event[2] > 0 and event[1] == active:
            kind = "connect"
        elif event[0] == "validate":
            checks.append((kind, tuple(event[1]), event[2]))
    return checks


def sphere_obstacle(scene, target, sphere, clear, alone=False):
    """An obstacle inside one link sphere of target, clear of every sphere of the configurations in
    clear; with alone, clear of the target's other spheres as well."""
    centres = model.sphere_centres(scene, target)
    others = [model.sphere_centres(scene, cfg) for cfg in clear]
    for radius in (60, 30, 12, 4):
        obstacle = centres[sphere] + (radius,)
        if not all(clear_of(scene, obstacle, other) for other in others):
            continue
        if alone and not clear_of(scene, obstacle, centres, skip=sphere):
            continue
        return obstacle
    return None


def placed_hit(scene, start, goal, kind, last, count):
    """A scene whose first check of this kind (extend or connect) hits in the first slot of pass 0
    or, with last, in the last slot of the last pass, with count obstacles, or None."""
    far = list(FAR[:count - 1])
    trial = copy_scene(scene, obstacles=far + [FAR[2]])
    checks = checks_of(events_of(trial, start, goal)[3])
    passed = [cfg for k, cfg, valid in checks if valid]
    for k, target, valid in checks:
        if k != kind:
            continue
        clear = [cfg for cfg in passed if cfg != target][:checks.index((k, target, valid)) + 1]
        spheres = range(model.SPHERES - LANES, model.SPHERES) if last else range(LANES)
        for sphere in spheres:
            obstacle = sphere_obstacle(scene, target, sphere, clear, alone=last)
            if obstacle is None:
                continue
            obstacles = far + [obstacle] if last else [obstacle] + far
            return copy_scene(scene, obstacles=obstacles)
        return None
    return None


def first_query(rng, scene, accept, tries=60):
    for _ in range(tries):
        start = free_config(rng, scene)
        goal = free_config(rng, scene)
        if accept(*run(scene, start, goal)):
            return start, goal
    return None


def fast_next(st, scene, first, second, reload_scene=None):
    """Two queries back to back: the second task waits behind the first, and IRQ.DONE is written as
    soon as done_irq rises, so the second query begins a few tens of cycles after the first ends.
    The first query's status and counters are checked where it runs alone."""
    result1, analysis1 = expect(st, scene, *first)
    send(st, *first)
    result2, analysis2 = expect(st, scene, *second)
    send(st, *second)
    st.wait_done(timeout_of(analysis1))
    st.cycles += analysis1.cycles
    st.write(IRQ, 1)
    st.begun += 2
    finish(st, result2, analysis2)
    return result1, result2


def probe_query(rng, scene):
    """Roots of the probe arm a few steps apart, so that connections are short."""
    start = tuple(rng.below(65536) for _ in range(model.JOINTS))
    goal = tuple((v + rng.sign(rng.between(3, 8)) * scene.step_size) & 0xFFFF for v in start)
    return start, goal


def run_hits():
    """Hits in the first and last slot, short checks, discards and back-to-back queries."""
    st = begin("hits", 1553, "hits: first and last slot hits, short checks with many hits, discarded work, "
               "queries back to back")
    totals = dict.fromkeys(EVENT_NAMES, 0)

    def add(events):
        for key, value in events.count.items():
            totals[key] = max(totals[key], value) if key.startswith("largest") else totals[key] + value

    # With the probe arm every sphere moves with joint 0, so one obstacle can
    # hit the first sphere of one configuration and miss the roots.
    st.note("probe arm: first check of each kind hit in the first slot of pass 0 or the last slot of pass %d"
            % (PASSES - 1))
    rng = Random(0x4175)
    probe = copy_scene(probe_scene(rng), step_size=0x0900, iter_limit=8)
    previous = copy_scene(probe, obstacles=[FAR[0]])
    load_scene(st, previous, clear_first=True)
    placed = 0
    for kind in ("extend", "connect"):
        for last in (False, True):
            for count in (1, 2, 3):
                for _ in range(40):
                    start, goal = probe_query(rng, probe)
                    scene = placed_hit(probe, start, goal, kind, last, count)
                    if scene is None or not all(model.validate(scene, cfg)[0] for cfg in (start, goal)):
                        continue
                    result, analysis, events, _ = events_of(scene, start, goal)
                    name = "hit_%s_%s" % ("last" if last else "first", kind)
                    if events.count[name] and analysis.cycles < 12000:
                        break
                else:
                    require(False, "no %s hit placed with %d obstacles" % (kind, count))
                change_scene(st, previous, scene)
                query(st, scene, start, goal)
                add(events)
                previous = scene
                placed += 1
    st.note("%d placed: first slot %d extend, %d connect; last slot %d extend, %d connect"
            % (placed, totals["hit_first_extend"], totals["hit_first_connect"], totals["hit_last_extend"],
               totals["hit_last_connect"]))

    # Large obstacles close to the arm: most checks hit after a few slots,
    # while the next extend's search is still running.
    st.note("1 to 4 large obstacles, goal bias 0 to 3: short checks that hit, joins and ITER_LIMIT at a hit")
    for count in (1, 2, 3, 4):
        for bias in (0, 1, 2, 3):
            scene = arm_scene()
            scene.obstacles = scatter(Random(0x5407 + 16 * count + bias), count, inner=0.3, outer=0.7,
                                      radii=(0.15, 0.3))
            scene.step_size = (0x0600, 0x0A00)[bias % 2]
            scene.goal_bias = bias
            scene.iter_limit = 24
            scene.seed = 0x5407 * (count + 4 * bias) | 1
            rng = Random(0x5407 + count * 4 + bias)
            chosen = first_query(rng, scene, lambda r, a: a.hits >= 4 and a.cycles < 9000)
            if chosen is None:
                continue
            start, goal = chosen
            change_scene(st, previous, scene)
            result, analysis = query(st, scene, start, goal)
            add(events_of(scene, start, goal)[2])
            previous = scene

    # One far obstacle, so that every check is one slot a pass and passes,
    # and the goal tree fills in one connection while the search of the next
    # extend may still scan it.
    st.note("one far obstacle, one long connection: TREE_FULL in the connect, then the next task at once")
    scene = arm_scene()
    scene.step_size = 0x0060
    scene.iter_limit = 0
    scene.obstacles = [FAR[0]]
    rng = Random(0x10A7)
    start = list(free_config(rng, scene))
    start[0] = (0x8000 + rng.below(0x1000)) & 0xFFFF
    goal = list(start)
    goal[0] = (start[0] + 49160) & 0xFFFF
    start, goal = tuple(start), tuple(goal)
    near = free_config(rng, scene)
    follow = (near, tuple((v + 12 * scene.step_size * (j % 3 - 1)) & 0xFFFF for j, v in enumerate(near)))
    change_scene(st, previous, scene)
    result, analysis = query(st, scene, start, goal)
    require(result.outcome == model.OUTCOME_TREE_FULL, "no TREE_FULL in one connection")
    fast_next(st, scene, (start, goal), follow)
    add(events_of(scene, start, goal)[2])
    previous = scene

    st.note("ITER_LIMIT at a hit and a join, each followed at once by the next query")
    scene = arm_scene()
    scene.obstacles = scatter(Random(0x1717), 3, inner=0.3, outer=0.7, radii=(0.15, 0.3))
    scene.step_size = 0x0800
    scene.goal_bias = 2
    scene.iter_limit = 7
    rng = Random(0x1718)
    limited = None
    for _ in range(400):
        roots = (free_config(rng, scene), free_config(rng, scene))
        result, analysis, events, _ = events_of(scene, *roots)
        if events.count["limit_after_hit"] and analysis.cycles < 8000:
            limited = roots
            break
    require(limited is not None, "no ITER_LIMIT at a hit")
    joined = pick(rng, scene, lambda r, a: is_path(r, a) and a.hits >= 2 and a.cycles < 8000)
    plain = pick(rng, scene, lambda r, a: is_path(r, a) and a.cycles < 8000)
    change_scene(st, previous, scene)
    query(st, scene, *limited)
    fast_next(st, scene, limited, joined)
    fast_next(st, scene, joined, plain)
    fast_next(st, scene, plain, limited)
    for roots in (limited, joined):
        add(events_of(scene, *roots)[2])
    previous = scene

    st.note(" ".join("%s %d" % item for item in totals.items()))
    twist_cases(st, previous)
    return st


def twist_cases(st, previous):
    """Each joint in turn with a twist sine of -32768, so that its negation saturates, and joint
    angles in every quadrant, on the collision boundary of the probe arm."""
    st.note("twist sine -32768 on each joint in turn, angles in every quadrant, on the collision boundary")
    rng = Random(0x7415)
    for joint in range(model.JOINTS):
        arm = probe_scene(rng)
        arm.joint_sin[joint] = -32768
        arm.joint_cos[joint] = signed(rng, 2000, 12000)
        placed = False
        for _ in range(20):
            start = tuple(probe_angle(rng, (6, 7, 4, 5)[(j + joint) % 4]) for j in range(model.JOINTS))
            goal = tuple(probe_angle(rng, (7, 6, 5, 4)[(j + joint) % 4] if j != joint else 3)
                         for j in range(model.JOINTS))
            plan = [(root, k, 0) for root in (0, 1) for k in range(model.SPHERES) if model.SPHERE_LINK[k] >= joint]
            plan = [plan[i] for i in sorted(range(len(plan)), key=lambda i: rng.next())] + [(1, 15, 1)]
            scene = boundary_query(rng, arm, start, goal, plan)
            if scene is None:
                continue
            if model.validate(scene, start) != (True, 16 * len(scene.obstacles)):
                continue
            if model.validate(scene, goal)[0]:
                continue
            change_scene(st, previous, scene)
            query(st, scene, start, goal)
            previous = scene
            placed = True
            break
        require(placed, "no boundary scene for the twist of joint %d" % joint)
    return previous


def samples_of(scene, start, goal, count):
    """The targets of the first count iterations, which depend only on the seed and the goal bias."""
    state = scene.seed & model.MASK64 or model.SEED_ZERO
    roots = (tuple(start), tuple(goal))
    bias = scene.goal_bias & 0xFF
    counts = [0, 0]
    targets = []
    for iteration in range(count):
        active = iteration % 2
        if bias:
            counts[active] += 1
            if counts[active] == bias:
                counts[active] = 0
                targets.append(roots[1 - active])
                continue
        first = model.xorshift64(state)
        state = model.xorshift64(first)
        targets.append((first & 0xFFFF, (first >> 16) & 0xFFFF, (first >> 32) & 0xFFFF, first >> 48,
                        state & 0xFFFF, (state >> 16) & 0xFFFF, (state >> 32) & 0xFFFF))
    return targets


def chain_blocks(scene, start, goal):
    """Each connect node c that could be made to hit, with the events that the next extend's search
    would then see: (check index, c, events)."""
    trace = []
    model.run_query(scene, start, goal, trace)
    trees = [model._Tree(start), model._Tree(goal)]
    found = []
    pending = None
    active = 0
    chain = []               # (check index, tree before the insert, index) of this connect
    checks = -1
    samples = samples_of(scene, start, goal, len([e for e in trace if e[0] == "sample"]) + 1)
    iteration = 0
    for event in trace:
        name = event[0]
        if name == "iteration":
            iteration = event[1]
            chain = []
        elif name == "sample":
            active = event[1]
        elif name == "validate":
            pending = tuple(event[1])
            checks += 1
            if len(chain) >= 1 and iteration < len(samples) and event[2]:
                tree_id, before, inserted = chain[-1]
                key = samples[iteration]
                count = dict.fromkeys(EVENT_NAMES, 0)
                prepared_change(count, before, inserted, trees[tree_id], key, trees[tree_id].nearest(key))
                hits = {k for k, v in count.items() if v}
                if hits:
                    found.append((checks, pending, hits))
        elif name == "insert" and event[2] > 0:
            tree = trees[event[1]]
            if event[1] != active:
                chain.append((event[1], copy.deepcopy(tree), event[2]))
            tree.add(pending, event[3])
        elif name == "insert":
            trees[event[1]].hash_insert(0)
    return found, trace


def blocked_case(rng, scene, start, goal, wanted):
    """A scene in which the connect is hit just after the insert that gives a wanted event, or None."""
    found, trace = chain_blocks(scene, start, goal)
    passed = [tuple(e[1]) for e in trace if e[0] == "validate" and e[2]]
    for checks, target, hits in found:
        if wanted not in hits:
            continue
        clear = passed[:passed.index(target)]
        for sphere in sorted(range(model.SPHERES), key=lambda k: rng.next()):
            obstacle = sphere_obstacle(scene, target, sphere, clear)
            if obstacle is None:
                continue
            blocked = copy_scene(scene, obstacles=list(scene.obstacles) + [obstacle])
            result, analysis, events, _ = events_of(blocked, start, goal)
            if events.count[wanted] and analysis.cycles < 15000:
                return blocked
            break
    return None


def in_bucket(rng, cfg, bucket):
    """cfg with joints 0 to 2 moved to random angles inside the bucket."""
    moved = list(cfg)
    moved[0] = (bucket >> 5) << 13 | rng.below(1 << 13)
    moved[1] = (bucket >> 2 & 7) << 13 | rng.below(1 << 13)
    moved[2] = (bucket & 3) << 14 | rng.below(1 << 14)
    return tuple(moved)


def unmarked_root(scene, start, goal, tree_id):
    """The query's result with the root of one tree written into its bucket word but its occupied
    bit left clear."""
    made = []

    class Unmarked(model._Tree):
        def hash_insert(self, index):
            if index == 0 and len(made) > tree_id and made[tree_id] is self:
                bucket = model.bucket_of(self.configs[0])
                self.slots[bucket][0] = 0
                self.count[bucket] = 1
                self.pointer[bucket] = 0
                return
            super().hash_insert(index)

    def tree(root):
        made.append(Unmarked(root))
        return made[-1]

    original = model._Tree
    model._Tree = tree
    try:
        return model.run_query(scene, start, goal)
    finally:
        model._Tree = original


def root_mark_case(rng, tree_id, bucket, tries=3000):
    """A scene, start and goal with the root of tree_id in bucket, whose result changes when that
    root's occupied bit is left clear, or None."""
    for attempt in range(tries):
        scene = core_scene(0x61 + attempt % 7, 24, (0x0300, 0x0500, 0x0800)[attempt % 3], iter_limit=40,
                           goal_bias=(0, 2, 3, 1)[attempt % 4])
        root = in_bucket(rng, free_config(rng, scene), bucket)
        if not model.validate(scene, root)[0]:
            continue
        other = in_bucket(rng, root, (bucket, bucket ^ 1, bucket ^ 4, bucket ^ 32)[attempt % 4])
        if attempt % 2 or not model.validate(scene, other)[0]:
            other = free_config(rng, scene)
        start, goal = (root, other) if tree_id == model.TREE_START else (other, root)
        result, analysis = run(scene, start, goal)
        if analysis.cycles > 12000:
            continue
        changed = unmarked_root(scene, start, goal, tree_id)
        if (changed.outcome, changed.path, changed.iterations, changed.nodes_start, changed.nodes_goal,
                changed.pairs) != (result.outcome, result.path, result.iterations, result.nodes_start,
                                   result.nodes_goal, result.pairs):
            return scene, start, goal
    return None


def run_nearest():
    """Inserts during a connect that change the next extend's nearest node, ties, and buckets that
    fill in one query and are empty in the next."""
    st = begin("nearest", 2791, "nearest: connect inserts that change the next extend's nearest node, ties, "
               "buckets filled and emptied")
    wanted = ("own_bucket", "neighbour_bucket", "empty_key_bucket", "winner_evicted", "eviction_before_hit",
              "tie_new_node")
    totals = dict.fromkeys(EVENT_NAMES, 0)
    stuck_high = [set(), set()]
    stuck_low = [set(), set()]
    stale = None
    rng = Random(0x4EA7)
    base = copy_scene(probe_scene(rng), obstacles=[FAR[0]], iter_limit=12)
    previous = base
    load_scene(st, base, clear_first=True)

    def add(scene, start, goal):
        nonlocal stale
        result, analysis, events, _ = events_of(scene, start, goal, stale)
        stale = events.stale()
        for key, value in events.count.items():
            totals[key] = max(totals[key], value) if key.startswith("largest") else totals[key] + value
        for tree in (0, 1):
            stuck_high[tree] |= events.stuck_high[tree]
            stuck_low[tree] |= events.stuck_low[tree]

    # The next sample of the tree that was connecting is known from the
    # sampler, so a hit on the connect node after the insert under test makes
    # that insert the last one the prepared search has to take in.
    st.note("probe arm, connect hit right after an insert into the key's bucket, a neighbour, an empty key "
            "bucket, a full bucket, or at an equal distance")
    cases = dict.fromkeys(wanted, 0)
    for name in wanted:
        for attempt in range(300):
            bias = (1, 2, 3, 0)[attempt % 4]
            step = (0x0900, 0x0500, 0x0300, 0x0180)[attempt // 4 % 4]
            scene = copy_scene(base, goal_bias=bias, step_size=step, seed=rng.next() | 1)
            start, goal = probe_query(rng, scene)
            blocked = blocked_case(rng, scene, start, goal, name)
            if blocked is None:
                continue
            change_scene(st, previous, blocked)
            query(st, blocked, start, goal)
            add(blocked, start, goal)
            previous = blocked
            cases[name] += 1
            if cases[name] == 2:
                break
    st.note("cases " + " ".join("%s %d" % item for item in cases.items()))

    # Buckets: a long query fills many buckets of each tree, and the short
    # queries after it search buckets that are empty again.
    st.note("buckets filled by one query and empty in the next ones")
    scene = arm_scene()
    scene.obstacles = scatter(Random(0xB0C7), 4, inner=0.3, outer=0.7, radii=(0.15, 0.3))
    scene.step_size = 0x0C00
    scene.iter_limit = 40
    change_scene(st, previous, scene)
    previous = scene
    rng = Random(0xB0C8)
    for n in range(12):
        roots = (free_config(rng, scene), free_config(rng, scene))
        query(st, scene, *roots)
        add(scene, *roots)

    # Both roots are marked in one cycle by logic apart from the inserts, so each
    # root needs a search that its own mark decides.
    st.note("roots whose own occupied bit decides a later search")
    rng = Random(0x2140)
    marks = []
    for tree_id, bucket in ((1, 214), (1, 215), (1, 41), (1, 128), (0, 214), (0, 215), (0, 41), (0, 128)):
        case = root_mark_case(rng, tree_id, bucket)
        require(case is not None, "no query where the mark of root %d in bucket %d matters" % (tree_id, bucket))
        change_scene(st, previous, case[0])
        query(st, *case)
        add(*case)
        previous = case[0]
        marks.append("%s %d" % (("start", "goal")[tree_id], bucket))
    st.note("root marks: " + ", ".join(marks))
    st.note(" ".join("%s %d" % item for item in totals.items()))
    st.note("buckets whose occupied bit held at 1 changes a search: start tree %d, goal tree %d; held at 0: %d, %d"
            % (len(stuck_high[0]), len(stuck_high[1]), len(stuck_low[0]), len(stuck_low[1])))
    return st


def run_restarts():
    """A core reset at many cycle offsets into a query, each followed by a new query."""
    st = begin("restarts", 3331, "restarts: core reset at many cycle offsets into a query, then a new query")
    scene = arm_scene()
    scene.obstacles = scatter(Random(0x2E57), 3, inner=0.3, outer=0.7, radii=(0.15, 0.3))
    scene.step_size = 0x0800
    scene.goal_bias = 2
    scene.iter_limit = 30
    load_scene(st, scene)
    rng = Random(0x2E58)
    long_query = first_query(rng, scene, lambda r, a: a.hits >= 6 and 5000 < a.cycles < 12000, tries=400)
    require(long_query is not None, "no query with hits for the restarts")
    after = pick(rng, scene, lambda r, a: a.hits >= 2 and a.cycles < 6000)
    offsets = (1, 2, 3, 4, 6, 9, 14, 22, 35, 53, 81, 124, 190, 291, 446, 683, 1046, 1602)
    for offset in offsets:
        st.note("core reset %d cycles after the goal beat" % offset)
        expect(st, scene, *long_query)
        send(st, *long_query)
        st.begun += 1
        st.wait_begin(st.begun)
        st.wait(offset)
        st.reset(RESET_CORE)
        st.quiet(1 | 4 | 8, 40)
        reload(st, scene)
        query(st, scene, *after)
    query(st, scene, *long_query)
    return st


RUNS = (run_workload, run_backpressure, run_reset_task, run_limits, run_search, run_bias, run_resets, run_capacity,
        run_protect, run_hits, run_nearest, run_restarts)


def main():
    os.makedirs(CASES, exist_ok=True)
    for stale in glob.glob(os.path.join(CASES, "*.hex")):
        os.remove(stale)
    total = 0
    for builder in RUNS:
        st = builder()
        st.save(3 * st.cycles + 100000)
        total += st.cycles
        print("+test=%-13s %5d commands, about %7d core cycles" % (st.name, len(st.lines), st.cycles))
    print("%-19s %5s           about %7d core cycles" % ("total", "", total))


if __name__ == "__main__":
    main()
