import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN_TOP = os.path.normpath(os.path.join(HERE, os.pardir, "rtl", "cardinal_rrt.v"))


def design_lanes(path=DESIGN_TOP):
    """COLLISION_LANES as the top module sets it."""
    with open(path) as source:
        found = re.search(r"^\s*parameter\s+COLLISION_LANES\s*=\s*(\d+)\b", source.read(), re.MULTILINE)
    if found is None:
        raise RuntimeError("no 'parameter COLLISION_LANES = N' in %s" % path)
    return int(found.group(1))


LANES_DEFAULT = design_lanes()
OUTCOME_NONE, OUTCOME_PATH, OUTCOME_TREE_FULL, OUTCOME_ITER_LIMIT, OUTCOME_INVALID = 0, 1, 2, 3, 4

TREE_START = 0
TREE_GOAL = 1
JOINTS = 7
SPHERES = 16
MAX_NODES = 512
MAX_OBSTACLES = 128
BUCKETS = 256
BUCKET_SLOTS = 6
SEED_ZERO = 0x9E3779B97F4A7C15
MASK64 = (1 << 64) - 1

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CORDIC_GAIN = 9949

SPHERE_LINK = tuple(k // 2 if k < 12 else 6 for k in range(SPHERES))


# ARITHMETIC

def sat16(v):
    if v > 32767:
        return 32767
    if v < -32768:
        return -32768
    return v


def rnd(p):
    if p >= 0:
        return (p + 8192) >> 14
    return -((-p + 8192) >> 14)


def mulr(x, y):
    # Same as sat16(rnd(x * y)), written out because the kinematics call it most.
    p = x * y
    if p >= 0:
        r = (p + 8192) >> 14
    else:
        r = -((-p + 8192) >> 14)
    if r > 32767:
        return 32767
    if r < -32768:
        return -32768
    return r


def wrap16(v):
    return ((v + 32768) & 0xFFFF) - 32768


# CORDIC

def cordic(theta):
    t = theta & 0xFFFF
    if t >= 32768:
        t -= 65536

    negate = False
    if t >= 16384:
        t -= 32768
        negate = True
    elif t < -16384:
        t += 32768
        negate = True

    x = CORDIC_GAIN
    y = 0
    z = t
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]

    if negate:
        x = -x
        y = -y
    return sat16(x), sat16(y)


_cordic_cache = {}


def _cordic_cached(theta):
    result = _cordic_cache.get(theta)
    if result is None:
        result = cordic(theta)
        _cordic_cache[theta] = result
    return result


# SAMPLER

def xorshift64(s):
    s &= MASK64
    s ^= (s << 13) & MASK64
    s ^= s >> 7
    s ^= (s << 17) & MASK64
    return s


# CONFIGURATIONS

def cfg_to_int(cfg):
    value = 0
    for j in range(JOINTS):
        value |= (cfg[j] & 0xFFFF) << (16 * j)
    return value


def int_to_cfg(v):
    return [(v >> (16 * j)) & 0xFFFF for j in range(JOINTS)]


def dist2(a, b):
    total = 0
    for j in range(JOINTS):
        d = ((a[j] - b[j] + 32768) & 0xFFFF) - 32768
        total += d * d
    return total


# SPATIAL HASH

def bucket_of(cfg):
    return ((cfg[0] & 0xFFFF) >> 13) << 5 | ((cfg[1] & 0xFFFF) >> 13) << 2 | (cfg[2] & 0xFFFF) >> 14


def neighbours(b):
    a0 = (b >> 5) & 7
    a1 = (b >> 2) & 7
    a2 = b & 3
    return [
        ((a0 - 1) & 7) << 5 | a1 << 2 | a2,
        ((a0 + 1) & 7) << 5 | a1 << 2 | a2,
        a0 << 5 | ((a1 - 1) & 7) << 2 | a2,
        a0 << 5 | ((a1 + 1) & 7) << 2 | a2,
        a0 << 5 | a1 << 2 | ((a2 - 1) & 3),
        a0 << 5 | a1 << 2 | ((a2 + 1) & 3),
    ]


_NEIGHBOURS = None


def _neighbour_table():
    global _NEIGHBOURS
    if _NEIGHBOURS is None:
        _NEIGHBOURS = [tuple(neighbours(b)) for b in range(BUCKETS)]
    return _NEIGHBOURS


# SCENE

class Scene:
    lower = [0x8000] * 7
    upper = [0x7FFF] * 7
    joint_a = [0] * 7
    joint_d = [0] * 7
    joint_cos = [0x4000] * 7
    joint_sin = [0] * 7
    sphere = [(0, 0, 0, 0)] * 16
    obstacles = []
    step_size = 0x0400
    goal_bias = 0
    iter_limit = 0x0400
    seed = 1
    lanes = LANES_DEFAULT

    def __init__(self):
        # Instance copies, so that editing one scene never changes the class defaults.
        self.lower = list(Scene.lower)
        self.upper = list(Scene.upper)
        self.joint_a = list(Scene.joint_a)
        self.joint_d = list(Scene.joint_d)
        self.joint_cos = list(Scene.joint_cos)
        self.joint_sin = list(Scene.joint_sin)
        self.sphere = list(Scene.sphere)
        self.obstacles = list(Scene.obstacles)


class _Constants:
    """Per-query constants of a scene, in the signed or unsigned form the datapath uses."""

    def __init__(self, scene):
        self.lower = [v & 0xFFFF for v in scene.lower]
        self.upper = [v & 0xFFFF for v in scene.upper]
        self.span = [(self.upper[j] - self.lower[j]) & 0xFFFF for j in range(JOINTS)]
        self.step_size = scene.step_size & 0xFFFF

        self.joints = []
        for i in range(JOINTS):
            sin_alpha = wrap16(scene.joint_sin[i])
            self.joints.append((
                wrap16(scene.joint_a[i]),
                wrap16(scene.joint_d[i]),
                wrap16(scene.joint_cos[i]),
                sin_alpha,
                sat16(-sin_alpha),
            ))

        self.spheres = []
        for k in range(SPHERES):
            ox, oy, oz, radius = scene.sphere[k]
            self.spheres.append((wrap16(ox), wrap16(oy), wrap16(oz), radius & 0xFFFF))

        lanes = scene.lanes
        if lanes not in (1, 2, 4):
            raise ValueError("lanes must be 1, 2 or 4")
        self.lanes = lanes

        if len(scene.obstacles) > MAX_OBSTACLES:
            raise ValueError("at most 128 obstacles")
        obstacles = []
        for x, y, z, radius in scene.obstacles:
            obstacles.append((wrap16(x), wrap16(y), wrap16(z), radius & 0xFFFF))
        self.n_obstacles = len(obstacles)

        # Threshold (rs + ro)^2 per sphere and obstacle, so the pair test is one compare.
        self.pair_table = []
        for k in range(SPHERES):
            rs = self.spheres[k][3]
            self.pair_table.append(
                [(x, y, z, (rs + r) * (rs + r)) for x, y, z, r in obstacles])


# LIMITS AND STEP

def _in_limits(const, q):
    lower = const.lower
    span = const.span
    for j in range(JOINTS):
        if (q[j] - lower[j]) & 0xFFFF > span[j]:
            return False
    return True


def _step(const, m, t):
    size = const.step_size
    lower = const.lower
    q = []
    zero = True
    reaches = True
    for j in range(JOINTS):
        base = lower[j]
        delta = ((t[j] - base) & 0xFFFF) - ((m[j] - base) & 0xFFFF)
        if delta > size:
            delta = size
            reaches = False
        elif delta < -size:
            delta = -size
            reaches = False
        if delta:
            zero = False
        q.append((m[j] + delta) & 0xFFFF)
    return q, zero, reaches


def in_limits(scene, q):
    return _in_limits(_Constants(scene), q)


def step(scene, m, t):
    return _step(_Constants(scene), m, t)


# KINEMATICS

def _frames(const, q):
    r00, r01, r02 = 16384, 0, 0
    r10, r11, r12 = 0, 16384, 0
    r20, r21, r22 = 0, 0, 16384
    p0 = p1 = p2 = 0
    frames = []

    for i in range(JOINTS):
        c, s = _cordic_cached(q[i] & 0xFFFF)
        ns = sat16(-s)
        a, d, ca, sa, nsa = const.joints[i]

        rows = []
        for r0, r1, r2, pr in ((r00, r01, r02, p0), (r10, r11, r12, p1), (r20, r21, r22, p2)):
            n0 = sat16(mulr(r0, c) + mulr(r1, s))
            n1 = sat16(mulr(r0, ns) + mulr(r1, c))
            pn = sat16(sat16(pr + mulr(r2, d)) + mulr(n0, a))
            m1 = sat16(mulr(n1, ca) + mulr(r2, sa))
            m2 = sat16(mulr(n1, nsa) + mulr(r2, ca))
            rows.append((n0, m1, m2, pn))

        (r00, r01, r02, p0), (r10, r11, r12, p1), (r20, r21, r22, p2) = rows
        frames.append(([[r00, r01, r02], [r10, r11, r12], [r20, r21, r22]], [p0, p1, p2]))

    return frames


def _centres(const, frames):
    centres = []
    for k in range(SPHERES):
        rotation, position = frames[SPHERE_LINK[k]]
        ox, oy, oz, _ = const.spheres[k]
        centre = []
        for r in range(3):
            row = rotation[r]
            acc = sat16(position[r] + mulr(row[0], ox))
            acc = sat16(acc + mulr(row[1], oy))
            acc = sat16(acc + mulr(row[2], oz))
            centre.append(acc)
        centres.append(tuple(centre))
    return centres


def fk_frames(scene, q):
    return _frames(_Constants(scene), q)


def sphere_centres(scene, q):
    const = _Constants(scene)
    return _centres(const, _frames(const, q))


# COLLISION

def _collide(const, centres):
    n = const.n_obstacles
    if n == 0:
        return False, 0

    lanes = const.lanes
    table = const.pair_table
    pairs = 0
    for base in range(0, SPHERES, lanes):
        first = n
        for k in range(base, base + lanes):
            cx, cy, cz = centres[k]
            row = table[k]
            # Only a hit before the earliest one found so far in this pass can change it.
            for j in range(first):
                x, y, z, limit = row[j]
                dx = cx - x
                dy = cy - y
                dz = cz - z
                if dx * dx + dy * dy + dz * dz < limit:
                    first = j
                    break
        if first < n:
            return True, pairs + lanes * (first + 1)
        pairs += lanes * n
    return False, pairs


def _check(const, q):
    return _collide(const, _centres(const, _frames(const, q)))


def _validate(const, q):
    if not _in_limits(const, q):
        return False, 0
    hit, pairs = _check(const, q)
    return not hit, pairs


def check(scene, q):
    return _check(_Constants(scene), q)


def validate(scene, q):
    return _validate(_Constants(scene), q)


# TREES

class _Tree:
    def __init__(self, root):
        self.configs = [tuple(root)]
        self.parents = [0]
        self.occupied = [False] * BUCKETS
        self.count = [0] * BUCKETS
        self.pointer = [0] * BUCKETS
        self.slots = [[0] * BUCKET_SLOTS for _ in range(BUCKETS)]

    def add(self, cfg, parent):
        index = len(self.configs)
        self.configs.append(tuple(cfg))
        self.parents.append(parent)
        self.hash_insert(index)
        return index

    def hash_insert(self, index):
        b = bucket_of(self.configs[index])
        slots = self.slots[b]
        if not self.occupied[b]:
            slots[0] = index
            self.count[b] = 1
            self.pointer[b] = 0
            self.occupied[b] = True
        elif self.count[b] < BUCKET_SLOTS:
            slots[self.count[b]] = index
            self.count[b] += 1
        else:
            slots[self.pointer[b]] = index
            self.pointer[b] = (self.pointer[b] + 1) % BUCKET_SLOTS

    def candidates(self, key):
        b = bucket_of(key)
        if self.occupied[b]:
            return self.slots[b][:self.count[b]]
        found = []
        for nb in _neighbour_table()[b]:
            if self.occupied[nb]:
                found.extend(self.slots[nb][:self.count[nb]])
        if found:
            return found
        return range(len(self.configs))

    def nearest(self, key):
        k0, k1, k2, k3, k4, k5, k6 = key
        configs = self.configs
        best = None
        best_index = 0
        for index in self.candidates(key):
            n0, n1, n2, n3, n4, n5, n6 = configs[index]
            d0 = ((k0 - n0 + 32768) & 0xFFFF) - 32768
            d1 = ((k1 - n1 + 32768) & 0xFFFF) - 32768
            d2 = ((k2 - n2 + 32768) & 0xFFFF) - 32768
            d3 = ((k3 - n3 + 32768) & 0xFFFF) - 32768
            d4 = ((k4 - n4 + 32768) & 0xFFFF) - 32768
            d5 = ((k5 - n5 + 32768) & 0xFFFF) - 32768
            d6 = ((k6 - n6 + 32768) & 0xFFFF) - 32768
            d = d0 * d0 + d1 * d1 + d2 * d2 + d3 * d3 + d4 * d4 + d5 * d5 + d6 * d6
            if best is None or d < best or (d == best and index < best_index):
                best = d
                best_index = index
        return best_index

    def walk(self, index):
        nodes = [index]
        while index != 0:
            index = self.parents[index]
            nodes.append(index)
        return nodes


# QUERY

class Result:
    def __init__(self):
        self.outcome = OUTCOME_NONE
        self.path = []
        self.iterations = 0
        self.nodes_start = 0
        self.nodes_goal = 0
        self.pairs = 0
        self.path_length = 0


def _path_beats(configs):
    beats = []
    last = len(configs) - 1
    for position, cfg in enumerate(configs):
        beat = cfg_to_int(cfg)
        if position == 0:
            beat |= 1 << 126
        if position == last:
            beat |= 1 << 127
        beats.append(beat)
    return beats


def run_query(scene, start, goal, trace=None):
    """Run one query and return its Result.

    If trace is a list, these tuples are appended in algorithm order. A tree is
    TREE_START (0) or TREE_GOAL (1), a cfg is a tuple of seven ints and the
    pairs are those of that validation alone.

        ("validate", cfg, valid, pairs)    root validations, then every Q and Q2
        ("insert", tree, index, parent)    roots as index 0 with parent 0
        ("iteration", count)               count after it grows, from 1
        ("sample", tree, cfg)              target of the active tree
        ("nearest", tree, index)           for the sample and for the connect
        ("step", cfg, zero, reaches)       cfg is the stepped configuration
        ("join", g, s)                     goal-tree and start-tree node indices
        ("outcome", outcome)               last entry of every query
    """
    const = _Constants(scene)
    result = Result()
    start = tuple(v & 0xFFFF for v in start)
    goal = tuple(v & 0xFFFF for v in goal)
    tracing = trace is not None

    def finish(outcome, trees):
        result.outcome = outcome
        result.nodes_start = len(trees[TREE_START].configs)
        result.nodes_goal = len(trees[TREE_GOAL].configs)
        result.pairs &= 0xFFFFFFFF
        if tracing:
            trace.append(("outcome", outcome))
        return result

    # ROOTS
    trees = [_Tree(start), _Tree(goal)]
    for root in (start, goal):
        valid, pairs = _validate(const, root)
        result.pairs += pairs
        if tracing:
            trace.append(("validate", root, valid, pairs))
        if not valid:
            return finish(OUTCOME_INVALID, trees)

    for tree_id in (TREE_START, TREE_GOAL):
        trees[tree_id].hash_insert(0)
        if tracing:
            trace.append(("insert", tree_id, 0, 0))

    # SAMPLER STATE
    state = scene.seed & MASK64
    if state == 0:
        state = SEED_ZERO
    bias = scene.goal_bias & 0xFF
    bias_count = [0, 0]
    limit = scene.iter_limit & 0xFFFF
    if limit == 0:
        limit = 65536

    # ITERATIONS
    active = TREE_START
    while True:
        passive = 1 - active
        tree_a = trees[active]
        tree_b = trees[passive]
        result.iterations += 1
        if tracing:
            trace.append(("iteration", result.iterations))

        target = None
        if bias:
            bias_count[active] += 1
            if bias_count[active] == bias:
                bias_count[active] = 0
                target = tree_b.configs[0]
        if target is None:
            first = xorshift64(state)
            state = xorshift64(first)
            target = (first & 0xFFFF, (first >> 16) & 0xFFFF, (first >> 32) & 0xFFFF, first >> 48,
                      state & 0xFFFF, (state >> 16) & 0xFFFF, (state >> 32) & 0xFFFF)
        if tracing:
            trace.append(("sample", active, tuple(target)))

        nearest = tree_a.nearest(target)
        if tracing:
            trace.append(("nearest", active, nearest))
        q, zero, reaches = _step(const, tree_a.configs[nearest], target)
        q = tuple(q)
        if tracing:
            trace.append(("step", q, zero, reaches))

        if not zero:
            valid, pairs = _validate(const, q)
            result.pairs += pairs
            if tracing:
                trace.append(("validate", q, valid, pairs))

            if valid:
                qa = tree_a.add(q, nearest)
                if tracing:
                    trace.append(("insert", active, qa, nearest))
                if len(tree_a.configs) == MAX_NODES:
                    return finish(OUTCOME_TREE_FULL, trees)

                # CONNECT
                m = tree_b.nearest(q)
                if tracing:
                    trace.append(("nearest", passive, m))
                while True:
                    q2, zero2, reaches2 = _step(const, tree_b.configs[m], q)
                    q2 = tuple(q2)
                    if tracing:
                        trace.append(("step", q2, zero2, reaches2))
                    if reaches2:
                        return _join(result, trees, active, qa, m, finish, trace)
                    valid2, pairs2 = _validate(const, q2)
                    result.pairs += pairs2
                    if tracing:
                        trace.append(("validate", q2, valid2, pairs2))
                    if not valid2:
                        break
                    new = tree_b.add(q2, m)
                    if tracing:
                        trace.append(("insert", passive, new, m))
                    if len(tree_b.configs) == MAX_NODES:
                        return finish(OUTCOME_TREE_FULL, trees)
                    m = new

        if result.iterations == limit:
            return finish(OUTCOME_ITER_LIMIT, trees)
        active = passive


def _join(result, trees, active, qa, m, finish, trace):
    if active == TREE_GOAL:
        g, s = qa, m
    else:
        g, s = m, qa
    if trace is not None:
        trace.append(("join", g, s))

    goal_tree = trees[TREE_GOAL]
    start_tree = trees[TREE_START]
    order = [goal_tree.configs[i] for i in reversed(goal_tree.walk(g))]
    order += [start_tree.configs[i] for i in start_tree.walk(s)]

    result.path = _path_beats(order)
    result.path_length = len(order)
    return finish(OUTCOME_PATH, trees)


# PORT ENCODINGS

def register_writes(scene):
    writes = [
        (0x018, scene.step_size & 0xFFFF),
        (0x01C, scene.goal_bias & 0xFF),
        (0x020, scene.iter_limit & 0xFFFF),
        (0x024, scene.seed & 0xFFFFFFFF),
        (0x028, (scene.seed >> 32) & 0xFFFFFFFF),
    ]
    for j in range(JOINTS):
        writes.append((0x100 + 4 * j, (scene.lower[j] & 0xFFFF) | (scene.upper[j] & 0xFFFF) << 16))
    for i in range(JOINTS):
        writes.append((0x200 + 8 * i, (scene.joint_a[i] & 0xFFFF) | (scene.joint_d[i] & 0xFFFF) << 16))
        writes.append((0x204 + 8 * i, (scene.joint_cos[i] & 0xFFFF) | (scene.joint_sin[i] & 0xFFFF) << 16))
    for k in range(SPHERES):
        ox, oy, oz, radius = scene.sphere[k]
        writes.append((0x300 + 8 * k, (ox & 0xFFFF) | (oy & 0xFFFF) << 16))
        writes.append((0x304 + 8 * k, (oz & 0xFFFF) | (radius & 0xFFFF) << 16))
    return writes


def obstacle_beat(obstacle):
    x, y, z, radius = obstacle
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32 | (radius & 0xFFFF) << 48


def task_beats(start, goal):
    return cfg_to_int(start), cfg_to_int(goal) | 1 << 112
