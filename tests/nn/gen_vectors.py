#!/usr/bin/env python3

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import rrt_model as model  # noqa: E402

OP_CLEAR = 1
OP_NODE = 2
OP_HASH = 3
OP_SEARCH = 4
OP_ABORT = 5
OP_END = 15

MODE_OWN = 0
MODE_NEIGHBOUR = 1
MODE_SCAN = 2
MODE_NAMES = ('own', 'neighbour', 'scan')

KEY_BASES = (0, 14)
MAX_COMMANDS = 1 << 16


# TREE AND HASH, AS THE SEQUENCER WRITES THEM

class Tree:
    def __init__(self, hash_image):
        self.configs = []
        self.occupied = [False] * 256
        self.count = [0] * 256
        self.pointer = [0] * 256
        self.hash_image = hash_image

    def add(self, cfg):
        index = len(self.configs)
        self.configs.append(tuple(cfg))
        b = model.bucket_of(cfg)
        word = self.hash_image[b]
        if not self.occupied[b]:
            # The other slots keep whatever an earlier tree left in the word.
            word = set_slot(word, 0, index)
            self.count[b] = 1
            self.pointer[b] = 0
            self.occupied[b] = True
        elif self.count[b] < 6:
            word = set_slot(word, self.count[b], index)
            self.count[b] += 1
        else:
            word = set_slot(word, self.pointer[b], index)
            self.pointer[b] = (self.pointer[b] + 1) % 6
        word &= ~(0x3F << 54)
        word |= self.count[b] << 54 | self.pointer[b] << 57
        self.hash_image[b] = word
        return index, b, word

    def bucket_indices(self, b):
        word = self.hash_image[b]
        return [(word >> (9 * s)) & 0x1FF for s in range(self.count[b])]

    def candidates(self, key):
        b = model.bucket_of(key)
        if self.occupied[b]:
            return MODE_OWN, self.bucket_indices(b)
        found = []
        for n in model.neighbours(b):
            if self.occupied[n]:
                found.extend(self.bucket_indices(n))
        if found:
            return MODE_NEIGHBOUR, found
        return MODE_SCAN, list(range(len(self.configs)))

    def nearest(self, key):
        mode, cands = self.candidates(key)
        scored = sorted((model.dist2(key, self.configs[i]), i) for i in cands)
        tie = len(scored) > 1 and scored[1][0] == scored[0][0] and scored[1][1] != scored[0][1]
        return mode, scored[0][1], scored[0][0], tie


def set_slot(word, slot, index):
    word &= ~(0x1FF << (9 * slot))
    return word | index << (9 * slot)


# CONFIGURATIONS

def random_cfg(rng):
    return [rng.randrange(65536) for _ in range(7)]


def walk(rng, cfg, step):
    return [(q + rng.randint(-step, step)) & 0xFFFF for q in cfg]


def in_bucket(rng, b, near=None, spread=0x400):
    """A key in bucket b, its last four joints near `near` when given."""
    a0, a1, a2 = b >> 5, (b >> 2) & 7, b & 3
    key = [a0 << 13 | rng.randrange(1 << 13),
           a1 << 13 | rng.randrange(1 << 13),
           a2 << 14 | rng.randrange(1 << 14)]
    for j in range(3, 7):
        if near is None:
            key.append(rng.randrange(65536))
        else:
            key.append((near[j] + rng.randint(-spread, spread)) & 0xFFFF)
    return key


def keep_bucket(key, b):
    """Force the bucket bits of key to bucket b."""
    key = list(key)
    key[0] = (b >> 5) << 13 | key[0] & 0x1FFF
    key[1] = ((b >> 2) & 7) << 13 | key[1] & 0x1FFF
    key[2] = (b & 3) << 14 | key[2] & 0x3FFF
    return key


def wraps(b, n):
    """True when neighbour n of bucket b lies across the edge of the grid."""
    return (abs((b >> 5) - (n >> 5)) == 7 or abs(((b >> 2) & 7) - ((n >> 2) & 7)) == 7
            or abs((b & 3) - (n & 3)) == 3)


# COMMAND RECORDS

def record(op, index=0, payload=0):
    return '%048x' % (op << 188 | index << 128 | payload)


def search_record(key, key_base, node_count, expected, distance, mode):
    payload = model.cfg_to_int(key) | key_base << 112 | node_count << 118
    return record(OP_SEARCH, distance << 12 | mode << 9 | expected, payload)


# SEARCH CHOICE

def pick_key(rng, tree, mode):
    occupied = [b for b in range(256) if tree.occupied[b]]
    if mode == MODE_OWN:
        b = rng.choice(occupied)
        members = tree.bucket_indices(b)
        style = rng.random()
        if style < 0.3:
            return in_bucket(rng, b)
        node = tree.configs[rng.choice(members)]
        if style < 0.4:
            return list(node)
        return keep_bucket(walk(rng, node, rng.choice((0x40, 0x400, 0x1000))), b)

    neighbour_only = []
    empty = []
    for b in range(256):
        if tree.occupied[b]:
            continue
        if any(tree.occupied[n] for n in model.neighbours(b)):
            neighbour_only.append(b)
        else:
            empty.append(b)

    if mode == MODE_NEIGHBOUR:
        if not neighbour_only:
            return None
        across = [b for b in neighbour_only if any(tree.occupied[n] and wraps(b, n) for n in model.neighbours(b))]
        if across and rng.random() < 0.4:
            b = rng.choice(across)
        else:
            b = rng.choice(neighbour_only)
        near = [n for n in model.neighbours(b) if tree.occupied[n]]
        node = tree.configs[rng.choice(tree.bucket_indices(rng.choice(near)))]
        if rng.random() < 0.3:
            return in_bucket(rng, b)
        return in_bucket(rng, b, near=node, spread=rng.choice((0x40, 0x800)))

    if not empty:
        return None
    b = rng.choice(empty)
    if rng.random() < 0.5 or not tree.configs:
        return in_bucket(rng, b)
    node = tree.configs[rng.randrange(len(tree.configs))]
    if rng.random() < 0.2:
        # Half a turn from a node in every joint, the largest distance there is.
        far = [q ^ 0x8000 for q in node]
        if not tree.occupied[model.bucket_of(far)]:
            return far
    return in_bucket(rng, b, near=node, spread=0x100)


# TREE SCENARIOS

def tree_plan(rng, count):
    """Final node counts and growth styles of the trees."""
    sizes = [1, 2, 3, 4, 5, 8, 13, 32, 33, 64, 127, 200, 255, 256, 257, 301, 400, 511, 512, 512, 512]
    while len(sizes) < count:
        sizes.append(rng.choice((rng.randint(1, 64), rng.randint(64, 512), 512)))
    plans = []
    for size in sizes[:count]:
        style = rng.choice(('walk', 'walk', 'walk', 'spread', 'dense'))
        plans.append((size, style))
    rng.shuffle(plans)
    return plans


def grow_step(rng, tree, style):
    n = len(tree.configs)
    if n == 0:
        return random_cfg(rng)
    roll = rng.random()
    if roll < 0.04:
        return list(tree.configs[-1])
    if roll < 0.07:
        return list(tree.configs[rng.randrange(n)])
    if style == 'dense':
        return walk(rng, tree.configs[rng.randrange(n)], 0x100)
    if style == 'spread':
        if roll < 0.2:
            return random_cfg(rng)
        return walk(rng, tree.configs[rng.randrange(n)], 0x2000)
    if roll < 0.1:
        return random_cfg(rng)
    parent = rng.randrange(max(0, n - 24), n) if rng.random() < 0.6 else rng.randrange(n)
    return walk(rng, tree.configs[parent], 0x800)


def snapshots(rng, size):
    if size <= 16:
        return set(range(1, size + 1))
    points = {1, 2, 3, size}
    points.update(rng.randint(1, size) for _ in range(8))
    return points


def main():
    parser = argparse.ArgumentParser(description='Write the command stream of the rrt_nn testbench.')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--trees', type=int, default=36)
    parser.add_argument('--per-snapshot', type=int, default=9)
    parser.add_argument('--aborts', type=int, default=12)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    stats = {m: 0 for m in range(3)}
    ties = 0
    sizes = set()
    checked = 0

    # junk from earlier queries in every macro word
    hash_image = [rng.getrandbits(64) for _ in range(256)]
    for b in range(256):
        lines.append(record(OP_HASH, b, hash_image[b]))
    for index in range(512):
        lines.append(record(OP_NODE, index, rng.getrandbits(128)))
    lines.append(record(OP_CLEAR))

    plans = tree_plan(rng, args.trees)
    abort_at = set(rng.sample(range(len(plans)), min(args.aborts, len(plans))))

    for number, (size, style) in enumerate(plans):
        tree = Tree(hash_image)
        reference = None
        points = snapshots(rng, size)
        lines.append(record(OP_CLEAR))
        while len(tree.configs) < size:
            cfg = grow_step(rng, tree, style)
            index, b, word = tree.add(cfg)
            if index == 0 and hasattr(model, '_Tree'):
                reference = model._Tree(cfg)
                reference.hash_insert(0)
            elif reference is not None:
                reference.add(cfg, 0)
            junk = rng.getrandbits(7) << 121
            lines.append(record(OP_NODE, index, junk | rng.randrange(index + 1) << 112 | model.cfg_to_int(cfg)))
            lines.append(record(OP_HASH, b, word))

            n = len(tree.configs)
            if n not in points:
                continue
            sizes.add(n)
            for turn in range(args.per_snapshot):
                key = pick_key(rng, tree, turn % 3)
                if key is None:
                    key = pick_key(rng, tree, MODE_OWN)
                mode, expected, distance, tie = tree.nearest(key)
                if reference is not None:
                    assert reference.nearest(key) == expected, 'generator and model disagree'
                    checked += 1
                stats[mode] += 1
                ties += tie
                lines.append(search_record(key, rng.choice(KEY_BASES), n, expected, distance, mode))
            if number in abort_at and n == size:
                # a search cut short by a reset after this many cycles
                delay = rng.randint(0, 24)
                payload = model.cfg_to_int(random_cfg(rng)) | rng.choice(KEY_BASES) << 112 | n << 118
                lines.append(record(OP_ABORT, delay, payload))

    # Every wrapped difference in every joint, from 512 fixed nodes and one key per search,
    # in a tree with no bucket occupied so that each search is a scan.
    multipliers = (1, 3, 5, 7, 0x1235, 0x8001, 0xFFFF)
    tree = Tree(hash_image)
    tree.configs = [tuple(-index * m & 0xFFFF for m in multipliers) for index in range(512)]
    lines.append(record(OP_CLEAR))
    for index, cfg in enumerate(tree.configs):
        lines.append(record(OP_NODE, index, model.cfg_to_int(cfg)))
    for sweep in range(128):
        key = [sweep * 512 * m & 0xFFFF for m in multipliers]
        mode, expected, distance, tie = tree.nearest(key)
        stats[mode] += 1
        lines.append(search_record(key, rng.choice(KEY_BASES), 512, expected, distance, mode))

    lines.append(record(OP_END))
    commands = len(lines)
    assert commands < MAX_COMMANDS, 'command stream too long for the testbench'

    # A last END at the top address fills the image, so $readmemh does not warn of a short file.
    lines.append('@%x' % (MAX_COMMANDS - 1))
    lines.append(record(OP_END))
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    total = sum(stats.values())
    print('vectors: %d commands, %d searches (%s), %d with a tie at the minimum'
          % (commands, total, ', '.join('%s %d' % (MODE_NAMES[m], stats[m]) for m in range(3)), ties))
    print('node counts searched: %d distinct, from %d to %d; %d results checked against the model'
          % (len(sizes), min(sizes), max(sizes), checked))


if __name__ == '__main__':
    main()
