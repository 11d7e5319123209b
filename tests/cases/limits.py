#!/usr/bin/env python3
"""Writes tests/cases/limits.txt, tables whose keys sit one cycle from a stale edge, a full queue, a stall or a collect."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, Tables, edge_word, rule_word
from acl_gen import Case, key_of, shared_load
from acl_model import GROUPS, MISS, MUST_TIMEOUT, Result, expect

MISS_WORD = 0x7777

# leaf: a level-7 node of misses and then the edges A and B. A leads to a
# three-rule list whose first rule wins, B to one rule below it. The late key
# takes the second word of the level-1 node, so its paths run one cycle
# behind the early key's. With 15 misses the late key's B path is selected at
# the leaf's stale edge and the early key's one edge before it.
LEAF_MISSES = 15
LEAF_RULES = (3000, 2999, 2998)
LEAF_OTHER = 2990
EARLY_CHUNK = 0xEA41
LATE_CHUNK = 0x1A7E

# fan: key A forks into ten level-4 paths, the first of which reads a node of
# 40 misses, so the head register and the six ring entries fill up. Key B
# follows two edges later and pushes its one level-4 path into the full queue.
FAN_CHILDREN = 10
FAN_LONG = 40
FAN_BOUND = 2500
FAN_RULE = 2400
FAN_OTHER = 2200
A_CHUNK = 0xFA00
B_CHUNK = 0xFB00

# stall: the key's last edge of an eight-word level-3 node decides
STALL_MISSES = 7
STALL_PRIORITY = 2000
STALL_CHUNK = 0x3333

# ring: a level-5 fork of three. The first child reads 40 misses at level 6,
# the second waits in the head register and the third in the level-6 ring.
RING_LONG = 40
RING_PRIORITIES = (1800, 1700, 1600)

# root words of each slice, in this order
ROOT_BRANCHES = (0x5000, 0x6000, 0x7000, 0x8000)
LEAF_ROOT, FAN_ROOT, STALL_ROOT, RING_ROOT = range(4)
NO_ROOT = 0x1000


def root_chunk(kind, group):
    return ROOT_BRANCHES[kind] | group << 8


def chain(tables, first, last, node, bound):
    """Single don't-care edges from level first to level last, ending in node."""
    for level in range(last, first - 1, -1):
        addr = tables.allocate(level, 1)
        tables.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, bound))
        node = (addr, 1)
    return node


def rule_path(tables, level, priority, action):
    """A rule and the don't-care chain from level down to it."""
    rule = tables.allocate(8, 1)
    tables.put(8, rule, rule_word(priority, action))
    if level == LEVELS:
        return (rule, 1)
    return chain(tables, level, LEVELS - 1, (rule, 1), priority)


def misses(tables, level, words, bound, after=()):
    """A node of words that match no key, then the given edges."""
    addr = tables.allocate(level, words + len(after))
    for index in range(words):
        tables.put(level, addr + index, edge_word(MISS_WORD, 0xFFFF, 0, 0, bound))
    for index, word in enumerate(after):
        tables.put(level, addr + words + index, word)
    return (addr, words + len(after))


def fork(tables, level, children, bounds, value=0, mask=0):
    addr = tables.allocate(level, len(children))
    for index, (node, bound) in enumerate(zip(children, bounds)):
        tables.put(level, addr + index, edge_word(value, mask, node[0], node[1] - 1, bound))
    return (addr, len(children))


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    tables = Tables()
    tables.allocate(0, len(ROOT_BRANCHES), at=0)
    roots = []

    # leaf
    rules = tables.allocate(8, len(LEAF_RULES))
    for index, priority in enumerate(LEAF_RULES):
        tables.put(8, rules + index, rule_word(priority, 0x0A00 | index))
    other = rule_path(tables, LEVELS, LEAF_OTHER, 0x0A0F)
    top = LEAF_RULES[0]
    edges = [edge_word(0, 0, rules, len(LEAF_RULES) - 1, top), edge_word(0, 0, other[0], other[1] - 1, LEAF_OTHER)]
    node = chain(tables, 2, 6, misses(tables, 7, LEAF_MISSES, top, edges), top)
    first = tables.allocate(1, 2)
    tables.put(1, first, edge_word(EARLY_CHUNK, 0xFFFF, node[0], node[1] - 1, top))
    tables.put(1, first + 1, edge_word(LATE_CHUNK, 0xFFFF, node[0], node[1] - 1, top))
    roots.append(((first, 2), top))

    # fan
    below = rule_path(tables, 5, FAN_RULE, 0x0B00)
    children = [misses(tables, 4, FAN_LONG, FAN_BOUND)]
    for _ in range(1, FAN_CHILDREN):
        children.append(fork(tables, 4, [below], [FAN_RULE]))
    spread = fork(tables, 3, children, [FAN_BOUND - index for index in range(FAN_CHILDREN)])
    spread = chain(tables, 2, 2, spread, FAN_BOUND)
    single = rule_path(tables, 2, FAN_OTHER, 0x0B0F)
    first = tables.allocate(1, 2)
    tables.put(1, first, edge_word(A_CHUNK, 0xFF00, spread[0], spread[1] - 1, FAN_BOUND))
    tables.put(1, first + 1, edge_word(B_CHUNK, 0xFF00, single[0], single[1] - 1, FAN_OTHER))
    roots.append(((first, 2), FAN_BOUND))

    # stall
    found = rule_path(tables, 4, STALL_PRIORITY, 0x0C00)
    decide = edge_word(STALL_CHUNK, 0xFFFF, found[0], found[1] - 1, STALL_PRIORITY)
    node = chain(tables, 1, 2, misses(tables, 3, STALL_MISSES, STALL_PRIORITY, [decide]), STALL_PRIORITY)
    roots.append((node, STALL_PRIORITY))

    # ring
    children = [misses(tables, 6, RING_LONG, RING_PRIORITIES[0])]
    for index in (1, 2):
        children.append(rule_path(tables, 6, RING_PRIORITIES[index], 0x0D00 | index))
    node = chain(tables, 1, 4, fork(tables, 5, children, RING_PRIORITIES), RING_PRIORITIES[0])
    roots.append((node, RING_PRIORITIES[0]))

    tables.root_count = len(ROOT_BRANCHES)
    slices = []
    for group in range(GROUPS):
        own = tables.copy()
        for kind, (node, bound) in enumerate(roots):
            own.put(0, kind, edge_word(root_chunk(kind, group), 0xFF00, node[0], node[1] - 1, 4095 - kind))
        slices.append(own)
    shared_load(case, slices)

    def free_chunk():
        value = rng.getrandbits(16)
        while value in (MISS_WORD, STALL_CHUNK):
            value = rng.getrandbits(16)
        return value

    def key_for(kind, group, *chunks):
        chunks = [root_chunk(kind, group) | rng.getrandbits(8)] + list(chunks)
        chunks += [free_chunk() for _ in range(LEVELS - len(chunks))]
        return key_of(chunks)

    def hit(priority):
        return Result(1, priority, 0).code() & ~0xFFFF

    # sets 0 and 1: early and late leaf keys (index = slice)
    for key_set, chunk in enumerate((EARLY_CHUNK, LATE_CHUNK)):
        for group in range(GROUPS):
            key = key_for(LEAF_ROOT, group, chunk)
            case.key(key_set, key, [expect(slices, key, strict=True)])
            assert case.keys[-1][2][0] & ~0xFFFF == hit(LEAF_RULES[0])

    # sets 2 and 3: fan keys A, which must time out, and B (index = slice)
    for key_set, chunk in ((2, A_CHUNK), (3, B_CHUNK)):
        for group in range(GROUPS):
            key = key_for(FAN_ROOT, group, chunk | rng.getrandbits(8))
            case.key(key_set, key, [expect(slices, key, strict=True)])
    assert [code for _, _, [code] in case.keys[-16:-8]] == [MUST_TIMEOUT] * GROUPS
    assert all(code & ~0xFFFF == hit(FAN_OTHER) for _, _, [code] in case.keys[-8:])

    # set 4: stall keys (index = slice)
    for group in range(GROUPS):
        key = key_for(STALL_ROOT, group, free_chunk(), free_chunk(), STALL_CHUNK)
        case.key(4, key, [expect(slices, key, strict=True)])
        assert case.keys[-1][2][0] & ~0xFFFF == hit(STALL_PRIORITY)

    # set 5: ring keys, which must time out (index = slice); set 6: keys that
    # miss at the root of every slice
    for group in range(GROUPS):
        key = key_for(RING_ROOT, group)
        case.key(5, key, [expect(slices, key, strict=True)])
        assert case.keys[-1][2] == [MUST_TIMEOUT]
    for _ in range(4):
        key = key_of([NO_ROOT | rng.getrandbits(8)] + [free_chunk() for _ in range(LEVELS - 1)])
        case.key(6, key, [expect(slices, key, strict=True)])
        assert case.keys[-1][2] == [MISS.code()]

    case.notes.append("set 0: early leaf keys, set 1: late leaf keys, set 2: fan keys A, set 3: fan keys B,"
                      " set 4: stall keys, set 5: ring keys (index = slice); set 6: root misses")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/limits.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
