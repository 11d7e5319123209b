#!/usr/bin/env python3
"""Writes tests/cases/snoops.txt, tables where a queued path's order, its snoop or a full queue decides a key."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, REG_BANK, Tables, edge_word
from acl_gen import Case, key_of, shared_load
from acl_model import GROUPS, expect
from top_groups import MISS_WORD, chain, miss_node, rule_path

# Each version points the root word of every slice at the level-1 node of
# one structure, so a key reads only the words of the structure under test.
ORDER, SNOOP, OVERFLOW, HEAD, RING = range(5)
VERSIONS = 5

# order: a fork above level L queues three ring entries of a long key, or
# one of a short key, behind a first child that holds the reader; the long
# key's last child decides, and a younger key of the slice queues a path
# to a long node of misses just behind it
ORDER_LEVELS = (5, 7)
ORDER_HOLD_WORDS = 7
ORDER_LONG_WORDS = 20
ORDER_LONG = 0x1234
ORDER_X = 0xA100
ORDER_Y = 0xA200

# snoop: a fast path hits while a long level-4 visit of the same key holds
# the reader, with one child in the head register and one in the ring
SNOOP_FAST = 0xB400
SNOOP_BRANCH = 0xB4AA
SNOOP_PRIORITY = 2000
SNOOP_LONG_WORDS = 16
SNOOP_LOWER = (1500, 1400)

# overflow: six level-4 children of an older key wait behind its long
# visit, one of them in the head register, and a younger key adds the
# seventh waiting path
OVERFLOW_A = 0xC100
OVERFLOW_B = 0xC200
OVERFLOW_GAP = 0x0C0C
OVERFLOW_LONG_WORDS = 20
OVERFLOW_CHILDREN = 6
OVERFLOW_PRIORITY = 1100

# head: a key's level-1 path waits in the head register behind the
# level-1 visit of the key before it
HEAD_HIGH = 0xD100
HEAD_LOW = 0xD200
HEAD_HIGH_PRIORITY = 2200
HEAD_LOW_PRIORITY = 300
HEAD_FILLERS = 4

# ring: ROOT_COUNT 3, so keys two edges apart back up the root queue
RING_FAST = 0xE100
RING_PRIORITY = 2500
RING_ROOT_COUNT = 3
RING_LATE_PRIORITY = 400


def slice_root(group):
    """Chunk 0 of keys that take root word 0 of slice group only."""
    return 0x5000 | group << 8


def late_root(group):
    """Chunk 0 of keys that take root word 1 of slice group only."""
    return 0x6000 | group << 8


def order_priority(level):
    return 800 - 50 * (level - 5)


def level1_node(tables, words):
    words = sorted(words, key=lambda word: -(word >> 48 & 0xFFF))
    addr = tables.allocate(1, len(words))
    for offset, word in enumerate(words):
        tables.put(1, addr + offset, word)
    return (addr, len(words))


def order_words(tables, level):
    """Level-1 words of the older and the younger key of the order structure."""
    top = order_priority(level)
    decide = rule_path(tables, level + 1, top, 0x0A00 | level)
    children = [miss_node(tables, level, ORDER_HOLD_WORDS, top + 30),
                miss_node(tables, level, 1, top + 20),
                miss_node(tables, level, 1, top + 10)]
    addr = tables.allocate(level, 1)
    tables.put(level, addr, edge_word(0, 0, decide[0], decide[1] - 1, top))
    children.append((addr, 1))
    fork = tables.allocate(level - 1, len(children))
    for child, node in enumerate(children):
        value, mask = (ORDER_LONG, 0xFFFF) if child == 3 else (0, 0)
        tables.put(level - 1, fork + child, edge_word(value, mask, node[0], node[1] - 1, top + 30 - 10 * child))
    older = chain(tables, 2, level - 2, (fork, len(children)), top + 30)

    long_node = miss_node(tables, level, ORDER_LONG_WORDS, top - 200)
    younger = chain(tables, 2, level - 1, long_node, top - 200)
    return [edge_word(ORDER_X | level, 0xFFFF, older[0], older[1] - 1, top + 30),
            edge_word(ORDER_Y | level, 0xFFFF, younger[0], younger[1] - 1, top - 200)]


def snoop_words(tables):
    fast = rule_path(tables, 2, SNOOP_PRIORITY, 0x0B00)
    children = [miss_node(tables, 4, SNOOP_LONG_WORDS, SNOOP_PRIORITY - 10)]
    for index, priority in enumerate(SNOOP_LOWER):
        below = rule_path(tables, 5, priority, 0x0B10 | index)
        addr = tables.allocate(4, 1)
        tables.put(4, addr, edge_word(0, 0, below[0], below[1] - 1, SNOOP_PRIORITY - 20 - 10 * index))
        children.append((addr, 1))
    fork = tables.allocate(3, len(children))
    for child, node in enumerate(children):
        tables.put(3, fork + child, edge_word(0, 0, node[0], node[1] - 1, SNOOP_PRIORITY - 10 - 10 * child))
    slow = chain(tables, 2, 2, (fork, len(children)), SNOOP_PRIORITY - 10)
    return [edge_word(SNOOP_FAST, 0xFF00, fast[0], fast[1] - 1, SNOOP_PRIORITY),
            edge_word(SNOOP_BRANCH, 0xFFFF, slow[0], slow[1] - 1, SNOOP_PRIORITY - 10)]


def overflow_words(tables):
    top = OVERFLOW_PRIORITY + 100
    long_node = miss_node(tables, 4, OVERFLOW_LONG_WORDS, top)
    children = [long_node, long_node]
    children += [miss_node(tables, 4, 1, top - 2 - child) for child in range(OVERFLOW_CHILDREN)]
    fork = tables.allocate(3, len(children))
    for child, node in enumerate(children):
        value, mask = (OVERFLOW_GAP, 0xFFFF) if child == 1 else (0, 0)
        tables.put(3, fork + child, edge_word(value, mask, node[0], node[1] - 1, top - child))
    older = chain(tables, 2, 2, (fork, len(children)), top)
    younger = rule_path(tables, 2, OVERFLOW_PRIORITY, 0x0C00)
    return [edge_word(OVERFLOW_A, 0xFFFF, older[0], older[1] - 1, top),
            edge_word(OVERFLOW_B, 0xFFFF, younger[0], younger[1] - 1, OVERFLOW_PRIORITY)]


def head_words(tables):
    high = rule_path(tables, 2, HEAD_HIGH_PRIORITY, 0x0D00)
    low = rule_path(tables, 2, HEAD_LOW_PRIORITY, 0x0D01)
    words = [edge_word(HEAD_HIGH, 0xFFFF, high[0], high[1] - 1, HEAD_HIGH_PRIORITY),
             edge_word(HEAD_LOW, 0xFFFF, low[0], low[1] - 1, HEAD_LOW_PRIORITY)]
    words += [edge_word(MISS_WORD, 0xFFFF, 0, 0, HEAD_LOW_PRIORITY - 1 - index) for index in range(HEAD_FILLERS)]
    return words


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    case.versions = VERSIONS
    tables = Tables()
    tables.allocate(0, RING_ROOT_COUNT, at=0)

    order = []
    for level in ORDER_LEVELS:
        order += order_words(tables, level)
    fast = rule_path(tables, 2, RING_PRIORITY, 0x0E00)
    nodes = [level1_node(tables, order), level1_node(tables, snoop_words(tables)),
             level1_node(tables, overflow_words(tables)), level1_node(tables, head_words(tables)),
             level1_node(tables, [edge_word(RING_FAST, 0xFFFF, fast[0], fast[1] - 1, RING_PRIORITY)])]

    # Root words 1 and 2 are only read in the ring version. Word 1 has a
    # bound below the fast path's priority, so a root visit that took that
    # hit as its best stops before it.
    late = rule_path(tables, 1, RING_LATE_PRIORITY, 0x0E01)
    tables.put(0, 2, edge_word(0xFFFF, 0xFFFF, 0, 0, 1))
    tables.root_count = 1

    versions = []
    for version in range(VERSIONS):
        slices = []
        for group in range(GROUPS):
            own = tables.copy()
            own.put(0, 0, edge_word(slice_root(group), 0xFF00, nodes[version][0], nodes[version][1] - 1, 4095))
            own.put(0, 1, edge_word(late_root(group), 0xFF00, late[0], late[1] - 1, RING_LATE_PRIORITY))
            if version == RING:
                own.root_count = RING_ROOT_COUNT
            slices.append(own)
        versions.append(slices)
    shared_load(case, versions[ORDER])
    for version in range(1, VERSIONS):
        for group in range(GROUPS):
            case.updates.append((version, group, 0, 0, versions[version][group].banks[0][0]))
    case.updates.append((RING, 8, REG_BANK, 0, RING_ROOT_COUNT))

    special = {MISS_WORD, ORDER_LONG, OVERFLOW_GAP}

    def free_chunk():
        value = rng.getrandbits(16)
        while value in special:
            value = rng.getrandbits(16)
        return value

    def key_for(root, *chunks):
        chunks = [root | rng.getrandbits(8)] + list(chunks)
        chunks += [free_chunk() for _ in range(LEVELS - len(chunks))]
        return key_of(chunks)

    def add(key_set, key, strict=True):
        case.key(key_set, key, [expect(slices, key, strict) for slices in versions])

    # set 0: order keys (index = level position, kind, then slice); kinds are
    # the long and the short older key and the younger key
    for level in ORDER_LEVELS:
        for group in range(GROUPS):
            middle = [free_chunk() for _ in range(level - 3)]
            add(0, key_for(slice_root(group), ORDER_X | level, *middle, ORDER_LONG))
        for group in range(GROUPS):
            add(0, key_for(slice_root(group), ORDER_X | level))
        for group in range(GROUPS):
            add(0, key_for(slice_root(group), ORDER_Y | level), strict=False)

    # set 1: snoop keys (index = slice)
    for group in range(GROUPS):
        add(1, key_for(slice_root(group), SNOOP_BRANCH))

    # set 2: older and younger overflow keys (index = kind, then slice)
    for group in range(GROUPS):
        add(2, key_for(slice_root(group), OVERFLOW_A), strict=False)
    for group in range(GROUPS):
        add(2, key_for(slice_root(group), OVERFLOW_B))

    # set 3: head keys (index = kind, then slice); kinds are the high hit,
    # the miss that holds the level-1 reader and the low hit that waits
    for branch in (HEAD_HIGH, 0x0000, HEAD_LOW):
        for group in range(GROUPS):
            add(3, key_for(slice_root(group), branch))

    # set 4: ring keys (index = kind, then slice); kinds are the fast hit and
    # the late key of each slice, and misses at the root (index 16 on)
    for group in range(GROUPS):
        add(4, key_for(slice_root(group), RING_FAST))
    for group in range(GROUPS):
        add(4, key_for(late_root(group)))
    for _ in range(8):
        add(4, key_for(0x7000))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/snoops.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
