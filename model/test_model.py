import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rrt_model as m

LANES = m.LANES_DEFAULT


# SCENES

def straight_arm(link=1024):
    scene = m.Scene()
    scene.joint_a = [link] * 7
    return scene


def blocked_scene():
    """Only joint 0 moves the spheres, and an obstacle sits at 90 degrees of it."""
    scene = m.Scene()
    scene.joint_a = [2048, 0, 0, 0, 0, 0, 0]
    scene.sphere = [(0, 0, 0, 200)] * 16
    scene.obstacles = [(0, 2048, 0, 600)]
    return scene


def relative_delta(scene, a, b, joint):
    lower = scene.lower[joint] & 0xFFFF
    return ((b[joint] - lower) & 0xFFFF) - ((a[joint] - lower) & 0xFFFF)


def check_path(scene, result, start, goal):
    path = result.path
    assert result.outcome == m.OUTCOME_PATH
    assert result.path_length == len(path) >= 2
    configs = [m.int_to_cfg(beat) for beat in path]
    assert configs[0] == list(goal)
    assert configs[-1] == list(start)

    for position, beat in enumerate(path):
        assert (beat >> 112) & 0x3FFF == 0
        assert bool(beat >> 126 & 1) == (position == 0)
        assert bool(beat >> 127 & 1) == (position == len(path) - 1)
        assert m.validate(scene, configs[position])[0]

    for before, after in zip(configs, configs[1:]):
        for j in range(7):
            assert abs(relative_delta(scene, before, after, j)) <= scene.step_size
    return configs


# ARITHMETIC

def test_rnd_ties():
    assert m.rnd(8192) == 1
    assert m.rnd(-8192) == -1
    assert m.rnd(8191) == 0
    assert m.rnd(-8191) == 0
    assert m.rnd(3 * 8192) == 2
    assert m.rnd(-3 * 8192) == -2
    assert m.rnd(5 * 8192) == 3
    assert m.rnd(-5 * 8192) == -3
    assert m.rnd(16384 + 8191) == 1
    assert m.rnd(-16384 - 8191) == -1


def test_saturation_and_wrap():
    assert m.sat16(40000) == 32767
    assert m.sat16(-40000) == -32768
    assert m.mulr(-32768, -32768) == 32767
    assert m.mulr(32767, 32767) == 32767
    assert m.mulr(-32768, 32767) == -32768
    assert m.mulr(16384, 16384) == 16384
    assert m.mulr(-16384, 12345) == -12345
    assert m.wrap16(32768) == -32768
    assert m.wrap16(-32769) == 32767
    assert m.wrap16(65535) == -1

    rng = random.Random(3)
    for _ in range(20000):
        x = rng.randint(-32768, 32767)
        y = rng.randint(-32768, 32767)
        assert m.mulr(x, y) == m.sat16(m.rnd(x * y))


def test_cordic_accuracy():
    worst = 0.0
    for theta in range(65536):
        c, s = m.cordic(theta)
        assert isinstance(c, int) and isinstance(s, int)
        angle = 2 * math.pi * theta / 65536
        worst = max(worst, abs(c - 16384 * math.cos(angle)), abs(s - 16384 * math.sin(angle)))
    # The floor shifts with no guard bits give up to about 10.6 LSB.
    assert worst <= 12, worst


def test_cordic_vectors():
    assert m.cordic(0) == (16383, 4)
    assert m.cordic(0x4000) == (0, 16386)
    assert m.cordic(0x8000) == (-16383, -4)
    assert m.cordic(0xC000) == (0, -16386)

    # Opposite angles differ only in the sign of the result.
    for theta in range(0, 65536, 97):
        c, s = m.cordic(theta)
        assert m.cordic(theta + 0x8000) == (-c, -s)


def test_xorshift():
    assert m.xorshift64(1) == 1082269761
    assert m.xorshift64(m.xorshift64(1)) == 1152992998833853505


def test_zero_seed():
    scene = m.Scene()
    scene.step_size = 0
    scene.iter_limit = 1
    for seed in (0, 1 << 64):
        scene.seed = seed
        trace = []
        m.run_query(scene, [0] * 7, [0] * 7, trace)
        first = m.xorshift64(m.SEED_ZERO)
        second = m.xorshift64(first)
        sample = [t[2] for t in trace if t[0] == "sample"][0]
        assert m.cfg_to_int(sample) == first | (second & 0xFFFFFFFFFFFF) << 64


# KINEMATICS

def test_fk_straight_arm():
    scene = straight_arm()
    frames = m.fk_frames(scene, [0] * 7)
    assert len(frames) == 7

    # CORDIC(0) is (16383, 4), so every joint adds a small turn about z.
    for i, (rotation, position) in enumerate(frames):
        turn = 4 * (i + 1)
        assert rotation == [[16383 - i, -turn, 0], [turn, 16383 - i, 0], [0, 0, 16384]]
        assert position[0] == 1024 * (i + 1)
        assert 0 <= position[1] <= 2 * (i + 1) and position[2] == 0

    scene.sphere = [(100, 0, 0, 0)] * 12 + [(0, 50, -50, 0)] * 4
    centres = m.sphere_centres(scene, [0] * 7)
    for k in range(16):
        rotation, position = frames[min(k // 2, 6)]
        expected = []
        for r in range(3):
            ox, oy, oz, _ = scene.sphere[k]
            acc = m.sat16(position[r] + m.mulr(rotation[r][0], ox))
            acc = m.sat16(acc + m.mulr(rotation[r][1], oy))
            expected.append(m.sat16(acc + m.mulr(rotation[r][2], oz)))
        assert centres[k] == tuple(expected)
    assert centres[0] == (1124, 0, 0)
    assert centres[15] == (7168, 58, -50)

    # Joint 0 at 90 degrees turns the whole arm onto the y axis.
    c, s = m.cordic(0x4000)
    frames = m.fk_frames(scene, [0x4000] + [0] * 6)
    position = frames[6][1]
    assert abs(position[0]) <= 8 and abs(position[1] - 7 * 1024) <= 8 and position[2] == 0


def float_chain(scene, q):
    rotation = [[1.0, 0.0, 0.0], [0.0, 1.0, 0.0], [0.0, 0.0, 1.0]]
    position = [0.0, 0.0, 0.0]
    for i in range(7):
        theta = 2 * math.pi * q[i] / 65536
        c, s = math.cos(theta), math.sin(theta)
        ca = m.wrap16(scene.joint_cos[i]) / 16384
        sa = m.wrap16(scene.joint_sin[i]) / 16384
        a = m.wrap16(scene.joint_a[i])
        d = m.wrap16(scene.joint_d[i])
        for r in range(3):
            r0, r1, r2 = rotation[r]
            n0 = r0 * c + r1 * s
            n1 = -r0 * s + r1 * c
            position[r] += r2 * d + n0 * a
            rotation[r] = [n0, n1 * ca + r2 * sa, -n1 * sa + r2 * ca]
    return position


def test_fk_against_float():
    scene = m.Scene()
    scene.joint_a = [0, 1200, 900, 0, 700, 0, 300]
    scene.joint_d = [1400, 0, 0, 1100, 0, 800, 0]
    twist = [math.pi / 2, 0, -math.pi / 2, math.pi / 2, -math.pi / 2, math.pi / 2, 0]
    scene.joint_cos = [round(16384 * math.cos(t)) for t in twist]
    scene.joint_sin = [round(16384 * math.sin(t)) for t in twist]

    rng = random.Random(11)
    worst = 0.0
    for _ in range(200):
        q = [rng.randrange(65536) for _ in range(7)]
        fixed = m.fk_frames(scene, q)[6][1]
        exact = float_chain(scene, q)
        worst = max(worst, max(abs(fixed[r] - exact[r]) for r in range(3)))
    assert worst <= 16, worst


# LANES

def test_design_lanes():
    assert LANES in (1, 2, 4)
    with tempfile.TemporaryDirectory() as folder:
        top = os.path.join(folder, "cardinal_rrt.v")
        with open(top, "w") as out:
            out.write("module cardinal_rrt #(\n    parameter COLLISION_LANES = 4\n) ();\nendmodule\n")
        assert m.design_lanes(top) == 4

        with open(top, "w") as out:
            out.write("module cardinal_rrt ();\nendmodule\n")
        try:
            m.design_lanes(top)
        except RuntimeError:
            pass
        else:
            raise AssertionError("a top without COLLISION_LANES was read")

        try:
            m.design_lanes(os.path.join(folder, "missing.v"))
        except OSError:
            pass
        else:
            raise AssertionError("a missing top was read")


# COLLISION

def test_collision_pairs():
    scene = straight_arm()
    scene.sphere = [(0, 0, 0, 100)] * 16
    q = [0] * 7
    assert m.check(scene, q) == (False, 0)

    far = [(-20000, -20000, -20000, 50)] * 5
    scene.obstacles = list(far)
    for lanes in (1, 2, 4):
        scene.lanes = lanes
        assert m.check(scene, q) == (False, 16 * 5)

    # Sphere 9 is on link 4 at x = 5120, hit by obstacle 3.
    scene.obstacles = far[:3] + [(5120, 0, 300, 250)] + far[3:]
    for lanes in (1, 2, 4):
        scene.lanes = lanes
        first_pass = 8 // lanes
        expected = lanes * 6 * first_pass + lanes * 4
        assert m.check(scene, q) == (True, expected), lanes

    # Touching spheres do not hit.
    scene.lanes = LANES
    scene.obstacles = [(1024, 0, 300, 200)]
    assert m.check(scene, q) == (False, 16)
    scene.obstacles = [(1024, 0, 299, 200)]
    assert m.check(scene, q) == (True, LANES)


def test_validate_limits_first():
    scene = blocked_scene()
    scene.lower[3] = 0x1000
    scene.upper[3] = 0x2000
    assert m.validate(scene, [0x0800, 0, 0, 0x2001, 0, 0, 0]) == (False, 0)
    assert m.validate(scene, [0x0800, 0, 0, 0x2000, 0, 0, 0]) == (True, 16)
    assert m.validate(scene, [0x4000, 0, 0, 0x1000, 0, 0, 0]) == (False, LANES)

    # A range across the wrap point.
    scene.lower[3] = 0xF000
    scene.upper[3] = 0x1000
    assert m.in_limits(scene, [0, 0, 0, 0xFFFF, 0, 0, 0])
    assert not m.in_limits(scene, [0, 0, 0, 0x8000, 0, 0, 0])


# STEP AND SEARCH

def test_step_flags():
    scene = m.Scene()
    scene.step_size = 0x100
    q, zero, reaches = m.step(scene, [0] * 7, [0x80, 0, 0, 0, 0, 0, 0xFF80])
    assert q == [0x80, 0, 0, 0, 0, 0, 0xFF80] and not zero and reaches
    q, zero, reaches = m.step(scene, [0] * 7, [0x300] + [0] * 6)
    assert q == [0x100] + [0] * 6 and not zero and not reaches
    assert m.step(scene, [5] * 7, [5] * 7) == ([5] * 7, True, True)

    # Default limits start at 0x8000, so 0x7000 to 0x9000 goes the long way round.
    q, _, _ = m.step(scene, [0x7000] * 7, [0x9000] * 7)
    assert q == [0x6F00] * 7

    # One unit past the step either way is clamped.
    q, zero, reaches = m.step(scene, [0x1000] * 7, [0x0EFF] + [0x1101] + [0x1000] * 5)
    assert q == [0x0F00, 0x1100] + [0x1000] * 5 and not zero and not reaches

    scene.step_size = 0
    assert m.step(scene, [0] * 7, [1] + [0] * 6) == ([0] * 7, True, False)


def test_bucket_and_neighbours():
    assert m.bucket_of([0xFFFF, 0xFFFF, 0xFFFF, 0, 0, 0, 0]) == 255
    assert m.bucket_of([0x2000, 0x4000, 0x4000, 0, 0, 0, 0]) == (1 << 5) | (2 << 2) | 1
    assert m.neighbours(0) == [7 << 5, 1 << 5, 7 << 2, 1 << 2, 3, 1]
    for b in range(256):
        around = m.neighbours(b)
        assert len(set(around)) == 6 and b not in around
        assert all(b in m.neighbours(n) for n in around)


def test_dist2():
    assert m.dist2([0] * 7, [0] * 7) == 0
    assert m.dist2([0xFFFF] + [0] * 6, [1] + [0] * 6) == 4
    assert m.dist2([0x8000] * 7, [0] * 7) == 7 * 32768 * 32768


def test_bucket_replacement():
    tree = m._Tree([0] * 7)
    tree.hash_insert(0)
    for index in range(1, 9):
        tree.add([index] + [0] * 6, 0)
    assert tree.slots[0] == [6, 7, 8, 3, 4, 5]
    assert tree.count[0] == 6 and tree.pointer[0] == 3
    assert tree.nearest([9] + [0] * 6) == 8
    # Node 0 has left its bucket, so it is no longer found.
    assert tree.nearest([0] * 7) == 3


# QUERIES

def test_free_path():
    scene = straight_arm()
    scene.sphere = [(0, 0, 0, 100)] * 16
    rng = random.Random(7)
    for seed in (1, 2, 0):
        scene.seed = seed
        start = [rng.randrange(65536) for _ in range(7)]
        goal = [rng.randrange(65536) for _ in range(7)]
        result = m.run_query(scene, start, goal)
        check_path(scene, result, start, goal)
        assert result.pairs == 0
        assert result.iterations >= 1
        assert result.nodes_start + result.nodes_goal >= result.path_length


def test_path_around_obstacle():
    # The cut of joint 0 is inside the obstacle, so the way round through 180 degrees is open.
    scene = blocked_scene()
    scene.lower[0] = 0x4000
    scene.upper[0] = 0x3FFF
    start = [0x0800] + [0] * 6
    goal = [0x7800] + [0] * 6
    result = m.run_query(scene, start, goal)
    configs = check_path(scene, result, start, goal)
    assert any(c[0] == 0x8000 for c in configs) or any(
        c[0] < 0x8000 < d[0] or d[0] < 0x8000 < c[0] for c, d in zip(configs, configs[1:]))
    assert not any(0x3000 <= c[0] <= 0x5000 for c in configs)


def test_invalid_endpoint():
    scene = blocked_scene()
    trace = []
    result = m.run_query(scene, [0x0800] + [0] * 6, [0x4000] + [0] * 6, trace)
    assert result.outcome == m.OUTCOME_INVALID
    assert result.path == [] and result.path_length == 0 and result.iterations == 0
    assert result.pairs == 16 + LANES
    assert [t[0] for t in trace] == ["validate", "validate", "outcome"]

    trace = []
    result = m.run_query(scene, [0x4000] + [0] * 6, [0x0800] + [0] * 6, trace)
    assert result.outcome == m.OUTCOME_INVALID and result.pairs == LANES
    assert [t[0] for t in trace] == ["validate", "outcome"]

    scene.lower[0] = 0
    scene.upper[0] = 0x7FFF
    result = m.run_query(scene, [0x9000] + [0] * 6, [0x0800] + [0] * 6)
    assert result.outcome == m.OUTCOME_INVALID and result.pairs == 0


def test_tree_full():
    scene = straight_arm()
    scene.step_size = 1
    result = m.run_query(scene, [0] * 7, [0x4000] * 7)
    assert result.outcome == m.OUTCOME_TREE_FULL
    assert m.MAX_NODES in (result.nodes_start, result.nodes_goal)

    scene = blocked_scene()
    scene.lower[0] = 0
    scene.upper[0] = 0x7FFF
    scene.iter_limit = 0
    result = m.run_query(scene, [0x0800] + [0] * 6, [0x7800] + [0] * 6)
    assert result.outcome == m.OUTCOME_TREE_FULL
    assert max(result.nodes_start, result.nodes_goal) == m.MAX_NODES
    assert result.iterations < 65536


def test_iter_limit():
    scene = blocked_scene()
    scene.lower[0] = 0
    scene.upper[0] = 0x7FFF
    scene.iter_limit = 10
    result = m.run_query(scene, [0x0800] + [0] * 6, [0x7800] + [0] * 6)
    assert result.outcome == m.OUTCOME_ITER_LIMIT
    assert result.iterations == 10 and result.path == []

    scene = m.Scene()
    scene.step_size = 0
    scene.iter_limit = 3
    result = m.run_query(scene, [0] * 7, [0x100] * 7)
    assert result.outcome == m.OUTCOME_ITER_LIMIT
    assert (result.iterations, result.nodes_start, result.nodes_goal) == (3, 1, 1)

    scene.iter_limit = 0
    result = m.run_query(scene, [0] * 7, [0x100] * 7)
    assert result.outcome == m.OUTCOME_ITER_LIMIT and result.iterations == 65536


def test_goal_bias_and_trace():
    scene = blocked_scene()
    scene.lower[0] = 0
    scene.upper[0] = 0x7FFF
    scene.goal_bias = 2
    scene.iter_limit = 40
    start = [0x0800] + [0] * 6
    goal = [0x7800] + [0] * 6
    trace = []
    result = m.run_query(scene, start, goal, trace)
    samples = [t for t in trace if t[0] == "sample"]
    assert len(samples) == result.iterations == 40

    # Every second sample of each tree is the other root, and the rest take two draws each.
    counts = [0, 0]
    roots = [tuple(start), tuple(goal)]
    state = 1
    for _, tree, cfg in samples:
        counts[tree] += 1
        if counts[tree] % 2 == 0:
            assert cfg == roots[1 - tree]
        else:
            first = m.xorshift64(state)
            state = m.xorshift64(first)
            assert m.cfg_to_int(cfg) == first | (state & 0xFFFFFFFFFFFF) << 64

    inserts = [t for t in trace if t[0] == "insert"]
    assert sum(1 for t in inserts if t[1] == m.TREE_START) == result.nodes_start
    assert sum(1 for t in inserts if t[1] == m.TREE_GOAL) == result.nodes_goal
    assert all(t[3] < t[2] or t[2] == 0 for t in inserts)
    assert trace[-1] == ("outcome", result.outcome)
    if result.outcome == m.OUTCOME_PATH:
        assert sum(1 for t in trace if t[0] == "join") == 1


def test_pairs_accumulate():
    scene = blocked_scene()
    scene.obstacles = [(0, 2048, 0, 600), (-20000, 0, 0, 10)]
    trace = []
    result = m.run_query(scene, [0x0800] + [0] * 6, [0x7800] + [0] * 6, trace)
    assert result.pairs == sum(t[3] for t in trace if t[0] == "validate")
    assert result.pairs > 0


def replay_nearest(configs, buckets, key):
    def cell(cfg):
        return (cfg[0] >> 13, cfg[1] >> 13, cfg[2] >> 14)

    a0, a1, a2 = cell(key)
    candidates = buckets.get((a0, a1, a2), [])
    if not candidates:
        around = [((a0 + 7) % 8, a1, a2), ((a0 + 1) % 8, a1, a2), (a0, (a1 + 7) % 8, a2),
                  (a0, (a1 + 1) % 8, a2), (a0, a1, (a2 + 3) % 4), (a0, a1, (a2 + 1) % 4)]
        candidates = [index for c in around for index in buckets.get(c, [])]
    if not candidates:
        candidates = range(len(configs))

    def distance(index):
        return sum(((k - n + 32768) % 65536 - 32768) ** 2 for k, n in zip(key, configs[index]))

    return min(candidates, key=lambda index: (distance(index), index))


def test_trace_replay():
    scene = blocked_scene()
    scene.lower[0] = 0x4000
    scene.upper[0] = 0x3FFF
    scene.step_size = 0x0C00
    scene.goal_bias = 5
    scene.obstacles.append((-1500, -1500, 0, 400))
    for seed in (1, 9):
        scene.seed = seed
        trace = []
        result = m.run_query(scene, [0x0800] + [0] * 6, [0x7800] + [0] * 6, trace)
        configs = [[], []]
        buckets = [{}, {}]
        key = None
        stepped = None
        nearest_checked = 0
        for entry in trace:
            kind = entry[0]
            if kind == "validate" and not configs[0]:
                configs[0].append(entry[1])
            elif kind == "validate" and len(configs[1]) == 0 and len(configs[0]) == 1 and key is None:
                configs[1].append(entry[1])
            elif kind == "sample":
                key = entry[2]
            elif kind == "step":
                stepped = entry[1]
            elif kind == "insert":
                _, tree, index, parent = entry
                if index:
                    assert parent < index == len(configs[tree])
                    configs[tree].append(stepped)
                    key = stepped
                root = configs[tree][index]
                cell = (root[0] >> 13, root[1] >> 13, root[2] >> 14)
                # A full bucket holds the six newest indices.
                buckets[tree][cell] = (buckets[tree].get(cell, []) + [index])[-6:]
            elif kind == "nearest":
                _, tree, index = entry
                assert index == replay_nearest(configs[tree], buckets[tree], key)
                nearest_checked += 1
        assert len(configs[0]) == result.nodes_start and len(configs[1]) == result.nodes_goal
        assert nearest_checked > 50

        # A failed validation ends the iteration, so no connect follows it.
        failed = [i for i, t in enumerate(trace) if t[0] == "validate" and not t[2]]
        assert failed
        assert all(trace[i + 1][0] in ("iteration", "outcome") for i in failed)


# ENCODINGS

def test_encodings():
    scene = m.Scene()
    writes = m.register_writes(scene)
    addresses = [address for address, _ in writes]
    assert addresses == sorted(addresses) and len(addresses) == 58
    values = dict(writes)
    assert values[0x018] == 0x0400 and values[0x020] == 0x0400
    assert values[0x024] == 1 and values[0x028] == 0
    assert values[0x100] == 0x7FFF8000 and values[0x204] == 0x00004000

    scene.seed = 0x123456789ABCDEF0
    scene.joint_sin[2] = -16384
    values = dict(m.register_writes(scene))
    assert values[0x024] == 0x9ABCDEF0 and values[0x028] == 0x12345678
    assert values[0x214] == 0xC0004000

    assert m.obstacle_beat((-1, 2, -3, 4)) == 0x0004FFFD0002FFFF
    start = [1, 2, 3, 4, 5, 6, 0xFFFF]
    beat_start, beat_goal = m.task_beats(start, [0] * 7)
    assert beat_start == m.cfg_to_int(start) and beat_start >> 96 == 0xFFFF
    assert beat_goal == 1 << 112
    assert m.int_to_cfg(m.cfg_to_int(start)) == start


# RUNNER

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL", name, type(error).__name__, error)
        else:
            print("pass", name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
