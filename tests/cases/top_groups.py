#!/usr/bin/env python3
"""Writes tests/cases/top_groups.txt, tables that give every slice the same queue and prune situations."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, Tables, edge_word, rule_word
from acl_gen import Case, key_of, shared_load
from acl_model import GROUPS, expect

# stop: a fast path and a long node at level M below one level-2 fork
STOP_LEVELS = (4, 5, 6, 7)
# long nodes of misses, shared by the stop and stale structures of a level
LONG_WORDS = 20
# ring: a five-edge fork above level L whose first child holds the reader
RING_LEVELS = (3, 4)
RING_CHILDREN = 5
RING_LONG = 0x1234
# stale: a three-edge fork above level S whose first child outlives the others
STALE_LEVELS = (3, 4, 5, 6, 7)
MISS_WORD = 0x7777
# leaf: four-edge forks at level 7 whose later children wait at the leaf; in
# the first child 2 decides from the ring, in the second child 1 from the head
LEAF_LONG = 0x4321
LEAF_PRIORITIES = ((230, 231, 233, 232), (220, 223, 221, 222))

# Order of the words in the level-1 node. A key reads one word a cycle, so a
# later word starts its structure later, and the structures whose paths go
# stale soonest come first.
SEARCH_ORDER = (("stop", 4), ("ring", 3), ("ring", 4), ("stop", 5), ("stop", 6), ("stop", 7))

# chunk 1 of each structure's keys
STOP_BRANCH = 0xB000
RING_BRANCH = 0xC000
STALE_BRANCH = 0xD000
LEAF_BRANCH = 0xE000
QUEUE_BRANCH = 0xA000
NO_BRANCH = 0x0000
QUEUE_PRIORITY = 500


def stop_priority(level):
    # even, so that a bound read one too high no longer stops the long node
    return 1000 - 20 * level


def ring_priority(level, child):
    return 700 - 50 * (level - 3) - 8 * child


def stale_priority(level, child):
    return 400 - 20 * (level - 3) - 4 * child


def search_bound(kind, level):
    return 3000 - SEARCH_ORDER.index((kind, level))


def ring_chunk(child):
    return 0x5C00 | child


def search_root(group):
    """Chunk 0 of keys that take root word 0 of slice group only."""
    return 0x5000 | group << 8


def stale_root(group):
    """Chunk 0 of keys that take root word 1 of slice group only."""
    return 0x6000 | group << 8


def queue_root(group):
    """Chunk 0 of keys that take root words 2 and 3 of slice group only."""
    return 0x7000 | group << 8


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


def miss_node(tables, level, words, bound):
    addr = tables.allocate(level, words)
    for index in range(words):
        tables.put(level, addr + index, edge_word(MISS_WORD, 0xFFFF, 0, 0, bound))
    return (addr, words)


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    tables = Tables()
    tables.allocate(0, 4, at=0)
    search_words = []
    stale_words = []

    # The fast path hits stop_priority at about slice edge 19. The long node
    # below the second edge has that bound on every word, so its visit must
    # stop on the first word read after the broadcast, well before its reader
    # goes stale at b - 3(9 - M) + 1.
    misses = {}
    for level in STOP_LEVELS:
        top = stop_priority(level)
        fast = rule_path(tables, 3, top, 0x0D00 | level)
        slow = misses[level] = miss_node(tables, level, LONG_WORDS, top)
        if level > 3:
            slow = chain(tables, 3, level - 1, slow, 2 * top)
        fork = tables.allocate(2, 2)
        tables.put(2, fork, edge_word(0, 0, fast[0], fast[1] - 1, top))
        tables.put(2, fork + 1, edge_word(0, 0, slow[0], slow[1] - 1, top))
        search_words.append(edge_word(STOP_BRANCH | level, 0xFFFF, fork, 1, search_bound("stop", level)))

    # Child 0 reads five words at level L, child 1 waits in the head register
    # and children 2 to 4 in the ring. The last two fork edges only match a
    # long key, so a long key queues three ring entries and a short key one.
    for level in RING_LEVELS:
        children = []
        for child in range(RING_CHILDREN):
            priority = ring_priority(level, child)
            below = rule_path(tables, level + 1, priority, 0x0E00 | level << 4 | child)
            words = 5 if child == 0 else 1
            addr = tables.allocate(level, words)
            tables.put(level, addr, edge_word(ring_chunk(child), 0xFFFF, below[0], below[1] - 1, priority))
            for index in range(1, words):
                tables.put(level, addr + index, edge_word(MISS_WORD, 0xFFFF, 0, 0, priority - index))
            children.append((addr, words))
        fork = tables.allocate(level - 1, RING_CHILDREN)
        for child, node in enumerate(children):
            mask = 0xFFFF if child >= 3 else 0
            tables.put(level - 1, fork + child, edge_word(RING_LONG, mask, node[0], node[1] - 1,
                                                          ring_priority(level, child)))
        node = (fork, RING_CHILDREN)
        if level > 3:
            node = chain(tables, 2, level - 2, node, ring_priority(level, 0))
        search_words.append(edge_word(RING_BRANCH | level, 0xFFFF, node[0], node[1] - 1,
                                      search_bound("ring", level)))

    # Child 0 reads the misses of a long node at level S, while children 1 and
    # 2 wait in the head register and the ring until they go stale there.
    for level in STALE_LEVELS:
        if level not in misses:
            misses[level] = miss_node(tables, level, LONG_WORDS, stale_priority(level, 0))
        children = [misses[level]]
        for child in (1, 2):
            priority = stale_priority(level, child)
            below = rule_path(tables, level + 1, priority, 0x0F00 | level << 4 | child)
            addr = tables.allocate(level, 1)
            tables.put(level, addr, edge_word(0, 0, below[0], below[1] - 1, priority))
            children.append((addr, 1))
        fork = tables.allocate(level - 1, len(children))
        for child, node in enumerate(children):
            tables.put(level - 1, fork + child, edge_word(0, 0, node[0], node[1] - 1, stale_priority(level, child)))
        node = (fork, len(children))
        if level > 3:
            node = chain(tables, 2, level - 2, node, stale_priority(level, 0))
        stale_words.append(edge_word(STALE_BRANCH | level, 0xFFFF, node[0], node[1] - 1, 1000 + level))

    # Child 0 holds the leaf reader for two words, so child 1 waits in the head
    # register and children 2 and 3 in the ring. The last edge only matches a
    # long key, so a long key queues two ring entries and a short key one.
    for order, priorities in enumerate(LEAF_PRIORITIES):
        top = max(priorities)
        children = []
        for child, priority in enumerate(priorities):
            words = 2 if child == 0 else 1
            rule = tables.allocate(8, words)
            for index in range(words):
                tables.put(8, rule + index, rule_word(priority - index, 0x0C00 | order << 4 | child))
            children.append((rule, words))
        fork = tables.allocate(7, len(children))
        for child, node in enumerate(children):
            mask = 0xFFFF if child == 3 else 0
            tables.put(7, fork + child, edge_word(LEAF_LONG, mask, node[0], node[1] - 1, top))
        node = chain(tables, 2, 6, (fork, len(children)), top)
        stale_words.append(edge_word(LEAF_BRANCH | order, 0xFFFF, node[0], node[1] - 1, 900 - order))

    nodes = []
    for words in (search_words, stale_words):
        words.sort(key=lambda word: -(word >> 48 & 0xFFF))
        addr = tables.allocate(1, len(words))
        for offset, word in enumerate(words):
            tables.put(1, addr + offset, word)
        nodes.append((addr, len(words)))

    # A queue key takes root words 2 and 3, so its two level-1 paths are pushed
    # on consecutive edges. Behind a key that reads the level-1 node of root
    # word 1, the second path waits in the level-1 ring, and only it finds a rule.
    below = rule_path(tables, 2, QUEUE_PRIORITY, 0x0A00)
    found = tables.allocate(1, 1)
    tables.put(1, found, edge_word(QUEUE_BRANCH, 0xFFFF, below[0], below[1] - 1, QUEUE_PRIORITY))
    missed = miss_node(tables, 1, 1, QUEUE_PRIORITY)
    nodes += [missed, (found, 1)]
    tables.root_count = 4

    # root words are each slice's own, so a key's chunk 0 names the slice that searches it
    slices = []
    for group in range(GROUPS):
        own = tables.copy()
        own.put(0, 0, edge_word(search_root(group), 0xFF00, nodes[0][0], nodes[0][1] - 1, 4095))
        own.put(0, 1, edge_word(stale_root(group), 0xFF00, nodes[1][0], nodes[1][1] - 1, 4094))
        own.put(0, 2, edge_word(queue_root(group), 0xFF00, nodes[2][0], nodes[2][1] - 1, 4093))
        own.put(0, 3, edge_word(queue_root(group), 0xFF00, nodes[3][0], nodes[3][1] - 1, 4092))
        slices.append(own)
    shared_load(case, slices)

    def free_chunk():
        value = rng.getrandbits(16)
        while value in (MISS_WORD, RING_LONG, LEAF_LONG) or value & 0xFFF8 == 0x5C00:
            value = rng.getrandbits(16)
        return value

    def key_for(root, *chunks):
        chunks = [root | rng.getrandbits(8)] + list(chunks)
        chunks += [free_chunk() for _ in range(LEVELS - len(chunks))]
        return key_of(chunks)

    # set 0: stop keys (index = level position, then slice)
    for level in STOP_LEVELS:
        for group in range(GROUPS):
            key = key_for(search_root(group), STOP_BRANCH | level)
            case.key(0, key, [expect(slices, key, strict=True)])

    # set 1: ring keys (index = level position, kind, then slice); kinds are
    # long keys of child 2, 3 and 4 and a short key of child 2
    for level in RING_LEVELS:
        for kind in range(4):
            for group in range(GROUPS):
                child = 2 + kind if kind < 3 else 2
                fork_chunk = RING_LONG if kind < 3 else free_chunk()
                middle = [free_chunk() for _ in range(level - 3)]
                key = key_for(search_root(group), RING_BRANCH | level, *middle, fork_chunk, ring_chunk(child))
                case.key(1, key, [expect(slices, key, strict=True)])

    # set 2: stale keys (index = level position, then slice); set 3: keys that
    # miss in the level-1 node of root word 1 (index = slice)
    for level in STALE_LEVELS:
        for group in range(GROUPS):
            key = key_for(stale_root(group), STALE_BRANCH | level)
            case.key(2, key, [expect(slices, key)])
    for group in range(GROUPS):
        key = key_for(stale_root(group), NO_BRANCH)
        case.key(3, key, [expect(slices, key, strict=True)])

    # set 5: queue keys (index = slice)
    for group in range(GROUPS):
        key = key_for(queue_root(group), QUEUE_BRANCH)
        case.key(5, key, [expect(slices, key, strict=True)])

    # set 4: leaf keys (index = fork, kind, then slice), long and then short
    for order in range(len(LEAF_PRIORITIES)):
        for chunk7 in (LEAF_LONG, None):
            for group in range(GROUPS):
                middle = [free_chunk() for _ in range(5)]
                key = key_for(stale_root(group), LEAF_BRANCH | order, *middle, chunk7 if chunk7 else free_chunk())
                case.key(4, key, [expect(slices, key, strict=True)])
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/top_groups.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
