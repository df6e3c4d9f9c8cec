#!/usr/bin/env python3
import argparse
import os
import random
import sys

JOINTS = 7
SPHERES = 16
MAC_LANES = 4
ONE = 16384

R_BASE = 21
P_BASE = 30
BUFFER_BASE = 33

ADD, FIRST, LOAD = 0, 1, 2
KIND_NAMES = ("add", "first", "load")

COS, SIN, NEG_SIN, LINK_D, LINK_A, TWIST_COS, TWIST_SIN, NEG_TWIST_SIN = range(8)
COEFF_NAMES = ("c", "s", "ns", "d", "a", "ca", "sa", "nsa")
AXIS_NAMES = ("ox", "oy", "oz")

# Issue of a last term to the first issue that can read its result: operand
# read in issue+1, two multiply stages, accumulate, write-back in issue+5, and
# the register file bypasses a write to a read in the same cycle.
LATENCY = 4

# Steps from a pass's last write to the next pass's first write when the
# collision unit takes a pass in the cycle after it sees pass_ready: the writes
# land at issue+5, pass_ready rises at +6, pass_taken at +7, and the barrier
# step is fetched at +8 and issued at +9. Buffer writes are held back this far
# so that other work fills the gap instead of a stall.
TAKE_GAP = 9

STEP_BITS = 8
LANE_BITS = 24
WORD_BITS = MAC_LANES * LANE_BITS + 3


def sphere_link(k):
    return k // 2 if k < 12 else 6


def joint_coeff(joint, kind):
    return joint << 3 | kind


def sphere_coeff(sphere, axis):
    return 64 | sphere << 2 | axis


def coeff_joint(coeff):
    # Joint whose CORDIC result the coefficient needs, or -1.
    if coeff < 64 and coeff & 7 in (COS, SIN, NEG_SIN):
        return coeff >> 3
    return -1


def coeff_name(coeff):
    if coeff & 64:
        return "%s%d" % (AXIS_NAMES[coeff & 3], (coeff >> 2) & 15)
    return "%s%d" % (COEFF_NAMES[coeff & 7], coeff >> 3)


# DATAFLOW

class Group:
    def __init__(self, gid, entry, ops, label, pass_index):
        self.gid = gid
        self.entry = entry
        self.ops = ops                  # (kind, producer group or None for 1.0, coefficient)
        self.label = label
        self.pass_index = pass_index
        self.previous = None            # group that wrote the entry's previous version
        self.readers = []               # (group, op index) reading this result
        self.bundle = None


def build_groups(lanes):
    groups = []
    state = {}
    for r in range(3):
        for c in range(3):
            state[R_BASE + 3 * r + c] = ONE if r == c else 0
        state[P_BASE + r] = 0

    def accumulate(entry, terms, label, load=None, pass_index=None):
        ops = []
        if load is not None and load != 0:
            assert isinstance(load, Group)
            ops.append((LOAD, load, 0))
        for operand, coeff in terms:
            if operand == 0:
                continue
            assert operand == ONE or isinstance(operand, Group)
            kind = ADD if ops else FIRST
            ops.append((kind, operand if isinstance(operand, Group) else None, coeff))
        if not ops:
            return 0
        group = Group(len(groups), entry, ops, label, pass_index)
        # Buffer entries are ordered by the pass barrier instead
        old = state.get(entry)
        if isinstance(old, Group):
            group.previous = old
        groups.append(group)
        return group

    # Joint frames in the order and with the operands of the formulas, so that
    # products of the identity start fold to constants or drop out exactly.
    spheres_of_link = [[k for k in range(SPHERES) if sphere_link(k) == i] for i in range(JOINTS)]
    for i in range(JOINTS):
        for r in range(3):
            r0 = state[R_BASE + 3 * r]
            r1 = state[R_BASE + 3 * r + 1]
            r2 = state[R_BASE + 3 * r + 2]
            p = state[P_BASE + r]

            n0 = accumulate(R_BASE + 3 * r, [(r0, joint_coeff(i, COS)), (r1, joint_coeff(i, SIN))],
                            "j%d R%d0" % (i, r))
            n1 = accumulate(R_BASE + 3 * r + 1, [(r0, joint_coeff(i, NEG_SIN)), (r1, joint_coeff(i, COS))],
                            "j%d R%d1'" % (i, r))
            state[R_BASE + 3 * r] = n0
            state[R_BASE + 3 * r + 1] = n1

            pn = accumulate(P_BASE + r, [(r2, joint_coeff(i, LINK_D)), (n0, joint_coeff(i, LINK_A))],
                            "j%d p%d" % (i, r), load=p)
            state[P_BASE + r] = pn

            m1 = accumulate(R_BASE + 3 * r + 1, [(n1, joint_coeff(i, TWIST_COS)), (r2, joint_coeff(i, TWIST_SIN))],
                            "j%d R%d1" % (i, r))
            m2 = accumulate(R_BASE + 3 * r + 2, [(n1, joint_coeff(i, NEG_TWIST_SIN)), (r2, joint_coeff(i, TWIST_COS))],
                            "j%d R%d2" % (i, r))
            state[R_BASE + 3 * r + 1] = m1
            state[R_BASE + 3 * r + 2] = m2

        for k in spheres_of_link[i]:
            lane = k % lanes
            for r in range(3):
                terms = [(state[R_BASE + 3 * r + c], sphere_coeff(k, c)) for c in range(3)]
                centre = accumulate(BUFFER_BASE + 3 * lane + r, terms, "s%d c%d" % (k, r),
                                    load=state[P_BASE + r], pass_index=k // lanes)
                assert isinstance(centre, Group)

    for group in groups:
        for index, (_, producer, _) in enumerate(group.ops):
            if producer is not None:
                producer.readers.append((group, index))
    return groups


def war_groups(group):
    # Groups that must read the entry's previous version before this group writes it.
    if group.previous is None:
        return set()
    return {reader for reader, _ in group.previous.readers if reader is not group}


def make_bundles(groups):
    # Groups that each read what the other overwrites start together.
    for group in groups:
        group.bundle = [group]
    for group in groups:
        for other in war_groups(group):
            if group in war_groups(other) and other not in group.bundle:
                merged = group.bundle + [g for g in other.bundle if g not in group.bundle]
                for member in merged:
                    member.bundle = merged


def heights(groups):
    height = {}
    for group in reversed(groups):
        below = 0
        for reader, index in group.readers:
            below = max(below, LATENCY + height[reader] - index)
        height[group] = len(group.ops) + below
    return height


def first_pass(groups):
    # Earliest pass that a group's result feeds.
    earliest = {}
    for group in reversed(groups):
        value = group.pass_index if group.pass_index is not None else 99
        for reader, _ in group.readers:
            value = min(value, earliest[reader])
        earliest[group] = value
    return earliest


# SCHEDULING

class Schedule:
    def __init__(self, lanes, steps, issue, marker, barrier):
        self.lanes = lanes
        self.steps = steps            # per step, per lane: (group, op index) or None
        self.issue = issue            # (group, op index) -> step
        self.marker = marker          # pass -> step of its last buffer write
        self.barrier = barrier        # pass -> step of its first buffer write

    def length(self):
        return len(self.steps)


def list_schedule(groups, lanes, key, take_gap):
    passes = SPHERES // lanes
    pass_groups = {q: [g for g in groups if g.pass_index == q] for q in range(passes)}
    issue = {}
    done = {}
    started = set()
    active = [None] * MAC_LANES
    steps = []
    marker = {}
    barrier = {}
    waiting = sorted({tuple(g.bundle) for g in groups}, key=lambda b: min(key[g] for g in b))
    waiting = [list(b) for b in waiting]

    def operand_ready(group, index, t):
        _, producer, coeff = group.ops[index]
        if producer is not None and (producer not in done or done[producer] + LATENCY > t):
            return False
        return t >= coeff_joint(coeff)

    def pass_open(group, t):
        q = group.pass_index
        if q is None or q == 0:
            return True
        if q - 1 not in marker:
            return False
        return t >= marker[q - 1] + take_gap

    def last_ready(group, t, port_used):
        if port_used[lane_port(group)]:
            return False
        for reader, index in group.previous.readers if group.previous else ():
            if reader is not group and (reader, index) not in issue:
                return False
        if group.previous is not None and group.previous not in done:
            return False
        return pass_open(group, t)

    lane_of = {}

    def lane_port(group):
        return lane_of[group] // 2

    def can_start(bundle, t):
        for group in bundle:
            for index, (_, producer, coeff) in enumerate(group.ops):
                if producer is not None:
                    if producer not in done or done[producer] + LATENCY > t + index:
                        return False
                if t + index < coeff_joint(coeff):
                    return False
            for reader in war_groups(group):
                if reader not in started and reader not in bundle:
                    return False
            q = group.pass_index
            if q is not None and q > 0:
                if any(g not in done for g in pass_groups[q - 1]):
                    return False
                if t + len(group.ops) - 1 < marker[q - 1] + take_gap:
                    return False
        return True

    t = 0
    while waiting or any(active):
        if t > 4000:
            raise RuntimeError("schedule does not converge for %d lanes" % lanes)
        row = [None] * MAC_LANES
        port_used = [False, False]
        progress = True
        while progress:
            progress = False

            # Continue running groups
            for lane in range(MAC_LANES):
                if row[lane] is not None or active[lane] is None:
                    continue
                group, index = active[lane]
                if not operand_ready(group, index, t):
                    continue
                last = index == len(group.ops) - 1
                if last and not last_ready(group, t, port_used):
                    continue
                row[lane] = (group, index)
                issue[(group, index)] = t
                progress = True
                if last:
                    port_used[lane_port(group)] = True
                    done[group] = t
                    active[lane] = None
                    q = group.pass_index
                    if q is not None:
                        barrier.setdefault(q, t)
                        if all(g in done for g in pass_groups[q]):
                            marker[q] = t
                else:
                    active[lane] = (group, index + 1)

            # Start new bundles on free lanes
            free = [lane for lane in range(MAC_LANES) if active[lane] is None and row[lane] is None]
            for bundle in list(waiting):
                if len(bundle) > len(free):
                    continue
                if not can_start(bundle, t):
                    continue
                chosen = []
                for group in sorted(bundle, key=lambda g: len(g.ops)):
                    taken_ports = [lane // 2 for lane in chosen]
                    options = [lane for lane in free if lane not in chosen]
                    options.sort(key=lambda lane: (lane // 2 in taken_ports, lane))
                    lane = options[0]
                    chosen.append(lane)
                    lane_of[group] = lane
                    active[lane] = (group, 0)
                    started.add(group)
                free = [lane for lane in free if lane not in chosen]
                waiting.remove(bundle)
                progress = True
        steps.append(row)
        t += 1

    while steps and not any(steps[-1]):
        steps.pop()
    return Schedule(lanes, steps, issue, marker, barrier)


def build_schedule(lanes, take_gap=TAKE_GAP, tries=300, seed=1):
    # List scheduling under randomly weighted priorities: pass urgency against
    # height, with jitter. The best by (pass 0 complete, length) is kept.
    groups = build_groups(lanes)
    make_bundles(groups)
    height = heights(groups)
    earliest = first_pass(groups)
    rng = random.Random(seed)
    best = None
    for attempt in range(tries):
        urgency = rng.choice((0, 5, 10, 20, 40, 80, 1000))
        spread = rng.choice((0, 2, 4, 8, 16))
        key = {}
        for group in groups:
            key[group] = (urgency * min(earliest[group], SPHERES) - height[group] - spread * rng.random(), group.gid)
        schedule = list_schedule(groups, lanes, key, take_gap)
        score = (schedule.marker[0], schedule.length())
        if best is None or score < best[0]:
            best = (score, schedule)
    best[1].groups = groups
    return best[1]


# CHECKS

def check_hazards(schedule):
    # Static rules that keep the schedule correct when issue is delayed at any step.
    errors = []
    issue = schedule.issue
    groups = schedule.groups
    lane_ops = {}
    for step, row in enumerate(schedule.steps):
        writers = [[], []]
        for lane, slot in enumerate(row):
            if slot is None:
                continue
            group, index = slot
            lane_ops.setdefault(lane, []).append((step, group, index))
            if index == len(group.ops) - 1:
                writers[lane // 2].append(group)
        for port in range(2):
            if len(writers[port]) > 1:
                errors.append("step %d: write port %d used twice" % (step, port))
    for group in groups:
        last = issue[(group, len(group.ops) - 1)]
        for index, (_, producer, coeff) in enumerate(group.ops):
            step = issue[(group, index)]
            if producer is not None:
                produced = issue[(producer, len(producer.ops) - 1)]
                if step < produced + LATENCY:
                    errors.append("%s term %d reads %s too early" % (group.label, index, producer.label))
            if step < coeff_joint(coeff):
                errors.append("%s term %d uses joint %d before its CORDIC result" % (group.label, index, coeff_joint(coeff)))
        if group.previous is not None:
            for reader, index in group.previous.readers:
                if issue[(reader, index)] > last:
                    errors.append("%s overwrites %s before %s reads it" % (group.label, group.previous.label, reader.label))
            if issue[(group.previous, len(group.previous.ops) - 1)] >= last:
                errors.append("%s writes before %s" % (group.label, group.previous.label))
    for lane, ops in lane_ops.items():
        for (s0, g0, i0), (s1, g1, i1) in zip(ops, ops[1:]):
            if g0 is g1:
                if i1 != i0 + 1:
                    errors.append("lane %d: terms of %s out of order" % (lane, g0.label))
            elif i0 != len(g0.ops) - 1 or i1 != 0:
                errors.append("lane %d: %s and %s interleaved" % (lane, g0.label, g1.label))
    passes = SPHERES // schedule.lanes
    for q in range(1, passes):
        if schedule.barrier[q] <= schedule.marker[q - 1]:
            errors.append("pass %d written before pass %d is complete" % (q, q - 1))
    return errors


def simulate(schedule, scene, q, model, rng, stall_rate=0.0, take_delay=(0, 0)):
    # Cycle model of the fetch loop, MAC lanes, register file and a collision
    # unit, from the first fetch. Returns the centres read at every pass.
    lanes = schedule.lanes
    passes = SPHERES // lanes
    coeff_value = {}
    for j in range(JOINTS):
        c, s = model.cordic(q[j])
        sa = model.wrap16(scene.joint_sin[j])
        values = (c, s, model.sat16(-s), model.wrap16(scene.joint_d[j]), model.wrap16(scene.joint_a[j]),
                  model.wrap16(scene.joint_cos[j]), sa, model.sat16(-sa))
        for kind in range(8):
            coeff_value[joint_coeff(j, kind)] = values[kind]
    for k in range(SPHERES):
        for axis in range(3):
            coeff_value[sphere_coeff(k, axis)] = model.wrap16(scene.sphere[k][axis])

    regs = [rng.randrange(-32768, 32768) for _ in range(48)]
    acc = [0] * MAC_LANES
    writes = {}
    reads = {}
    step = 0
    pending = False
    released = False
    ready_at = None
    taken_at = None
    taken = 0
    results = []
    marker_steps = {schedule.marker[p]: p for p in range(passes)}
    barrier_steps = set(schedule.barrier[p] for p in range(1, passes))
    cycle = 0
    while taken < passes:
        if cycle > 20000:
            raise RuntimeError("simulation hangs")

        # Writes landing this cycle, then the reads of this cycle
        ports = [0, 0]
        for lane, entry, value in writes.pop(cycle, []):
            ports[lane // 2] += 1
            if ports[lane // 2] > 1:
                raise RuntimeError("write port %d used twice in cycle %d" % (lane // 2, cycle))
            if entry >= BUFFER_BASE and ready_at is not None and cycle >= ready_at:
                raise RuntimeError("buffer entry %d written while pass is presented" % entry)
            regs[entry] = value
        for lane, group, index in reads.pop(cycle, []):
            kind, producer, coeff = group.ops[index]
            operand = ONE if producer is None else regs[producer.entry]
            factor = ONE if kind == LOAD else coeff_value[coeff]
            product = model.mulr(operand, factor)
            acc[lane] = product if kind != ADD else model.sat16(acc[lane] + product)
            if index == len(group.ops) - 1:
                writes.setdefault(cycle + 4, []).append((lane, group.entry, acc[lane]))

        # Collision unit
        if ready_at is not None and taken_at is None and cycle >= ready_at:
            taken_at = ready_at + rng.randint(*take_delay)
        if taken_at is not None and cycle == taken_at:
            results.append([tuple(regs[BUFFER_BASE + 3 * l + r] for r in range(3)) for l in range(lanes)])
            taken += 1
            released = True
            ready_at = None
            taken_at = None

        # Fetch and issue, which sees pass_taken a cycle late
        if step < len(schedule.steps):
            stall = (step in barrier_steps and pending) or rng.random() < stall_rate
            if not stall:
                for lane, slot in enumerate(schedule.steps[step]):
                    if slot is not None:
                        reads.setdefault(cycle + 2, []).append((lane, slot[0], slot[1]))
                if step in marker_steps:
                    pending = True
                    ready_at = cycle + 7
                step += 1
        if released:
            pending = False
            released = False
        cycle += 1
    return results


def verify(schedule, model, cases, seed):
    rng = random.Random(seed)
    lanes = schedule.lanes
    failures = 0
    for case in range(cases):
        scene = model.Scene()
        scene.lanes = lanes
        scene.joint_a = [rng.randrange(-32768, 32768) for _ in range(JOINTS)]
        scene.joint_d = [rng.randrange(-32768, 32768) for _ in range(JOINTS)]
        scene.joint_cos = [rng.randrange(-32768, 32768) for _ in range(JOINTS)]
        scene.joint_sin = [rng.randrange(-32768, 32768) for _ in range(JOINTS)]
        if case % 2:
            scene.joint_a = [rng.randrange(-1600, 1600) for _ in range(JOINTS)]
            scene.joint_d = [rng.randrange(-1600, 1600) for _ in range(JOINTS)]
            scene.joint_cos = [0] * JOINTS
            scene.joint_sin = [rng.choice((16384, -16384)) for _ in range(JOINTS)]
        scene.sphere = [(rng.randrange(-2000, 2000), rng.randrange(-2000, 2000),
                         rng.randrange(-2000, 2000), 0) for _ in range(SPHERES)]
        q = [rng.randrange(65536) for _ in range(JOINTS)]
        expected = model.sphere_centres(scene, q)
        stall_rate = (0.0, 0.05, 0.3)[case % 3]
        results = simulate(schedule, scene, q, model, rng, stall_rate, (0, 70))
        for p, centres in enumerate(results):
            for l, centre in enumerate(centres):
                if centre != expected[lanes * p + l]:
                    failures += 1
    return failures


# OUTPUT

def encode(schedule):
    # Lane field from bit 0: valid, kind (2), 1.0 operand, read address (6),
    # coefficient select (7), last, write address (6). Then barrier, marker and
    # last step above the four lanes.
    assert schedule.length() < 1 << STEP_BITS
    words = []
    passes = SPHERES // schedule.lanes
    marker_steps = {schedule.marker[p] for p in range(passes)}
    barrier_steps = {schedule.barrier[p] for p in range(1, passes)}
    for step, row in enumerate(schedule.steps):
        word = 0
        for lane, slot in enumerate(row):
            if slot is None:
                continue
            group, index = slot
            kind, producer, coeff = group.ops[index]
            last = index == len(group.ops) - 1
            field = 1
            field |= kind << 1
            field |= (producer is None) << 3
            field |= (producer.entry if producer is not None else 0) << 4
            field |= (0 if kind == LOAD else coeff) << 10
            field |= last << 17
            field |= (group.entry if last else 0) << 18
            word |= field << (LANE_BITS * lane)
        word |= (step in barrier_steps) << (MAC_LANES * LANE_BITS)
        word |= (step in marker_steps) << (MAC_LANES * LANE_BITS + 1)
        word |= (step == len(schedule.steps) - 1) << (MAC_LANES * LANE_BITS + 2)
        words.append(word)
    return words


def listing(schedule):
    lines = []
    passes = SPHERES // schedule.lanes
    for step, row in enumerate(schedule.steps):
        cells = []
        for slot in row:
            if slot is None:
                cells.append("-")
                continue
            group, index = slot
            kind, producer, coeff = group.ops[index]
            operand = "1.0" if producer is None else "e%d" % producer.entry
            text = "%s %s" % (KIND_NAMES[kind], operand)
            if kind != LOAD:
                text += "*" + coeff_name(coeff)
            if index == len(group.ops) - 1:
                text += " >e%d" % group.entry
            cells.append(text)
        flags = []
        for p in range(passes):
            if p and schedule.barrier[p] == step:
                flags.append("barrier %d" % p)
            if schedule.marker[p] == step:
                flags.append("pass %d" % p)
        lines.append("%3d  %-22s %-22s %-22s %-22s %s" % tuple([step] + cells + [" ".join(flags)]))
    return "\n".join(lines)


def verilog(schedules):
    width = WORD_BITS
    digits = (width + 3) // 4
    out = []
    out.append("// Kinematics schedule ROM, generated by scripts/gen_fk_schedule.py from the joint and sphere formulas.")
    out.append("module rrt_fk_schedule #(parameter LANES = 2) (")
    out.append("    input  wire [%d:0]  step," % (STEP_BITS - 1))
    out.append("    output wire [%d:0]  lane_op,    // MAC lane l at [%dl+%d:%dl]" % (MAC_LANES * LANE_BITS - 1, LANE_BITS, LANE_BITS - 1, LANE_BITS))
    out.append("    output wire        barrier,")
    out.append("    output wire        marker,")
    out.append("    output wire        last_step")
    out.append(");")
    out.append("")
    out.append("reg [%d:0] word;" % (width - 1))
    out.append("")
    out.append("assign lane_op = word[%d:0];" % (MAC_LANES * LANE_BITS - 1))
    out.append("assign barrier = word[%d];" % (MAC_LANES * LANE_BITS))
    out.append("assign marker = word[%d];" % (MAC_LANES * LANE_BITS + 1))
    out.append("assign last_step = word[%d];" % (MAC_LANES * LANE_BITS + 2))
    out.append("")
    out.append("generate")
    for n, lanes in enumerate(sorted(schedules)):
        schedule = schedules[lanes]
        if n == 0:
            out.append("    if (LANES == %d) begin : g_lanes%d" % (lanes, lanes))
        elif n == len(schedules) - 1:
            out.append("    else begin : g_lanes%d" % lanes)
        else:
            out.append("    else if (LANES == %d) begin : g_lanes%d" % (lanes, lanes))
        out.append("        // %d steps, pass 0 complete at step %d" % (schedule.length(), schedule.marker[0]))
        out.append("        always @(*) begin")
        out.append("            case (step)")
        for step, word in enumerate(encode(schedule)):
            out.append("            %d'd%d: word = %d'h%0*x;" % (STEP_BITS, step, width, digits, word))
        out.append("            default: word = %d'h0;" % width)
        out.append("            endcase")
        out.append("        end")
        out.append("    end")
    out.append("endgenerate")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def load_model(path):
    sys.path.insert(0, path)
    import rrt_model
    return rrt_model


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Generate the kinematics schedule ROM.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2, 4], choices=[1, 2, 4],
                        help="collision lane counts to schedule")
    parser.add_argument("--output", default=os.path.join(root, "rtl", "rrt_fk_schedule.v"))
    parser.add_argument("--listing", metavar="DIR", help="write a readable listing per lane count")
    parser.add_argument("--take-gap", type=int, default=TAKE_GAP)
    parser.add_argument("--verify", type=int, default=24, metavar="CASES",
                        help="random cases to run through the cycle model (0 to skip)")
    parser.add_argument("--model", default=os.path.join(root, "model"))
    args = parser.parse_args()

    schedules = {}
    failed = False
    for lanes in args.lanes:
        schedule = build_schedule(lanes, args.take_gap)
        schedules[lanes] = schedule
        errors = check_hazards(schedule)
        for error in errors:
            print("lanes %d: %s" % (lanes, error), file=sys.stderr)
        failed |= bool(errors)
        passes = SPHERES // lanes
        ops = sum(1 for row in schedule.steps for slot in row if slot)
        span = max([schedule.marker[p] - schedule.barrier[p] for p in range(1, passes)] + [0])
        print("lanes %d: %d steps, %d operations, pass 0 at step %d, last pass at step %d, "
              "longest barrier to pass %d steps"
              % (lanes, schedule.length(), ops, schedule.marker[0], schedule.marker[passes - 1], span))
        if args.verify:
            model = load_model(args.model)
            failures = verify(schedule, model, args.verify, seed=lanes)
            print("lanes %d: cycle model, %d cases, %d mismatches" % (lanes, args.verify, failures))
            failed |= failures > 0
        if args.listing:
            os.makedirs(args.listing, exist_ok=True)
            with open(os.path.join(args.listing, "schedule_lanes%d.txt" % lanes), "w") as handle:
                handle.write(listing(schedule) + "\n")
    if failed:
        return 1
    if sorted(schedules) != [1, 2, 4]:
        print("not writing %s: all three lane counts are needed" % args.output)
        return 0
    with open(args.output, "w") as handle:
        handle.write(verilog(schedules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
