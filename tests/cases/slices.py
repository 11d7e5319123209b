#!/usr/bin/env python3
"""Writes tests/cases/slices.txt, the top bench's tables that let one slice decide a key, from the model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, REG_BANK, Rule, Tables, compile_subtree, edge_word, rule_word
from acl_gen import Case, key_of, pattern, shared_load
from acl_model import GROUPS, expect
from queues import KEY_CHUNKS, chain, fan_rules, loosen

# sizes of the structures below the level-1 node, which every slice shares
RACE_LOW = 1100
RACE_HIGH = 1101
RACE_WORDS = 12
SHORT_WORDS = 8
DELAY_WORDS = 12
STALL_WORDS = 4
STALL_LEVELS = (4, 6, 7)
STALL_TOP = 900
DEEP_LEVELS = (3, 4, 5, 6, 7)
DEEP_WORDS = 16
FAN_LEVELS = (5, 6, 7)
STALE_WORDS = 12
RING_TOPS = {6: 1700, 7: 1500}
RING_CHILDREN = 5
RING_LONG = 0x1234
QUEUE_TOPS = (2000, 1990, 1980, 1970, 1960)
QUEUE_PICK = 0x0A0A
QUEUE_WORDS = 5
WIDE_ROOT_COUNT = 4
# chunk 1 of the keys of each structure
BRANCHES = {"race_a": 0xCC00, "race_b": 0xCC00, "fan": 0xFA00, "short": 0xD500, "stall": 0x5700,
            "deep": 0xDE00, "ring6": 0x5906, "ring7": 0x5907, "stale": 0x5200}


def slice_root(group):
    """Chunk 0 of a key that only slice group follows."""
    return 0x5000 | group << 8


def queue_root(group):
    """Chunk 0 of a key that takes root word 1 of slice group in version 2."""
    return 0x6000 | group << 8


def queue_chunk(child):
    return 0x5C00 | child


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    case.versions = 2
    tables = Tables()
    tables.allocate(0, 2, at=0)
    level1 = []

    # fan: forks at levels 5 to 7 below a chain
    rules = fan_rules(rng, args.rules, FAN_LEVELS, 200, 700)
    node = compile_subtree(tables, 2, rules)
    loosen(tables, rng, 0.5)
    level1.append(edge_word(BRANCHES["fan"], 0xFFFF, node[0], node[1] - 1, 3950))

    # race: A hits RACE_LOW at once, B reaches RACE_HIGH after a level-2 node
    # whose edge the key picks, so B passes each level at a chosen edge
    rule_value, rule_mask = pattern([(0, 0)] * LEVELS)
    low = compile_subtree(tables, 2, [Rule(rule_value, rule_mask, RACE_LOW, 0x0A11)])
    level1.append(edge_word(BRANCHES["race_a"], 0xFFFF, low[0], low[1] - 1, 4000))
    high = compile_subtree(tables, 3, [Rule(rule_value, rule_mask, RACE_HIGH, 0x0B22)])
    delay = tables.allocate(2, RACE_WORDS)
    for index in range(RACE_WORDS):
        tables.put(2, delay + index, edge_word(0x2200 + index, 0xFFFF, high[0], high[1] - 1, RACE_HIGH))
    level1.append(edge_word(BRANCHES["race_b"], 0xFFFF, delay, RACE_WORDS - 1, 3990))

    # short: a level-5 node whose edge the key picks, then one level-6 node of misses
    dead = tables.allocate(7, 1)
    tables.put(7, dead, edge_word(0xFFFF, 0xFFFF, 0, 0, 1))
    short = tables.allocate(6, SHORT_WORDS)
    for index in range(SHORT_WORDS):
        tables.put(6, short + index, edge_word(0x6600 + index, 0xFFFF, dead, 0, 100 - index))
    delay = tables.allocate(5, DELAY_WORDS)
    for index in range(DELAY_WORDS):
        tables.put(5, delay + index, edge_word(0x5500 + index, 0xFFFF, short, SHORT_WORDS - 1, 100))
    node = chain(tables, 2, 4, (delay, DELAY_WORDS), 100)
    level1.append(edge_word(BRANCHES["short"], 0xFFFF, node[0], node[1] - 1, 3900))

    # stall: nodes of four edges at levels 4, 6 and 7, one picked by the key at each
    rule_list = tables.allocate(8, STALL_WORDS)
    last = tables.allocate(7, STALL_WORDS)
    for index in range(STALL_WORDS):
        tables.put(8, rule_list + index, rule_word(STALL_TOP - index, 0x5700 | index))
        tables.put(7, last + index, edge_word(0x7700 + index, 0xFFFF, rule_list + index, 0, STALL_TOP - index))
    node = (last, STALL_WORDS)
    for level in (6, 4):
        addr = tables.allocate(level, STALL_WORDS)
        for index in range(STALL_WORDS):
            tables.put(level, addr + index, edge_word(0x4000 + 0x100 * level + index, 0xFFFF,
                                                      node[0], node[1] - 1, STALL_TOP))
        node = chain(tables, level - 1, level - 1, (addr, STALL_WORDS), STALL_TOP) if level == 6 else (addr, STALL_WORDS)
    node = chain(tables, 2, 3, node, STALL_TOP)
    level1.append(edge_word(BRANCHES["stall"], 0xFFFF, node[0], node[1] - 1, 3500))

    # deep: a level-2 node that picks a level, then equal words of misses there
    picks = tables.allocate(2, len(DEEP_LEVELS))
    for position, level in enumerate(DEEP_LEVELS):
        addr = tables.allocate(level, DEEP_WORDS)
        for index in range(DEEP_WORDS):
            tables.put(level, addr + index, edge_word(0x6666, 0xFFFF, 0, 0, 3400))
        node = (addr, DEEP_WORDS)
        if level > 3:
            node = chain(tables, 3, level - 1, node, 3400)
        tables.put(2, picks + position, edge_word(0xDE00 | level, 0xFFFF, node[0], node[1] - 1, 3400))
    level1.append(edge_word(BRANCHES["deep"], 0xFFFF, picks, len(DEEP_LEVELS) - 1, 3400))

    # stale: one level-2 node of equal misses, whose reader goes stale in mid-visit
    node = tables.allocate(2, STALE_WORDS)
    for index in range(STALE_WORDS):
        tables.put(2, node + index, edge_word(0x6666, 0xFFFF, 0, 0, 100))
    level1.append(edge_word(BRANCHES["stale"], 0xFFFF, node, STALE_WORDS - 1, 100))

    # ring: a node of five edges just above level L, whose first child holds
    # the level-L reader for five words while the others queue; the last two
    # edges only match a long key, so a long key queues three children and a
    # short key one
    for level, top in RING_TOPS.items():
        bounds = [top] + [top - 40 - 10 * position for position in range(1, RING_CHILDREN)]
        children = []
        for position, bound in enumerate(bounds):
            rule = tables.allocate(8, 1)
            tables.put(8, rule, rule_word(bound, 0x0900 | level << 4 | position))
            node = chain(tables, level + 1, 7, (rule, 1), bound) if level < 7 else (rule, 1)
            words = 5 if position == 0 else 1
            addr = tables.allocate(level, words)
            tables.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, bound))
            for index in range(1, words):
                tables.put(level, addr + index, edge_word(0x7777, 0xFFFF, 0, 0, bound - index))
            children.append((addr, words))
        fork = tables.allocate(level - 1, RING_CHILDREN)
        for position, (bound, child) in enumerate(zip(bounds, children)):
            mask = 0xFFFF if position >= 3 else 0
            tables.put(level - 1, fork + position, edge_word(RING_LONG, mask, child[0], child[1] - 1, bound))
        node = chain(tables, 2, level - 2, (fork, RING_CHILDREN), top)
        level1.append(edge_word(BRANCHES["ring%d" % level], 0xFFFF, node[0], node[1] - 1, top))

    level1.sort(key=lambda word: -(word >> 48 & 0xFFF))
    addr = tables.allocate(1, len(level1))
    for offset, word in enumerate(level1):
        tables.put(1, addr + offset, word)
    tables.put(0, 1, edge_word(0, 0, 0, 0, 0, valid=0))
    tables.root_count = 1

    # the root edge is each slice's own, so a key's chunk 0 names the slice that searches it
    slices = []
    for group in range(GROUPS):
        own = tables.copy()
        own.put(0, 0, edge_word(slice_root(group), 0xFF00, addr, len(level1) - 1, 4095))
        slices.append(own)
    shared_load(case, slices)

    # version 1: ROOT_COUNT 256, so every root visit stops at the invalid word 1
    case.updates.append((1, 8, REG_BANK, 0, 256))
    wide = [own.copy() for own in slices]
    for own in wide:
        own.root_count = 256
    # Version 2: root words 1 to 3 and ROOT_COUNT 4, so keys two edges apart
    # back up the root queue. Root word 1 leads through a level-1 edge that
    # only QUEUE_PICK matches to a level-4 fork of five children. Child 0 holds
    # the level-5 reader for five words while the others queue, and the key's
    # level-5 chunk picks the one child whose rule it matches.
    extra = Tables()
    extra.next_free = list(tables.next_free)
    children = []
    for position, top in enumerate(QUEUE_TOPS):
        rule = extra.allocate(8, 1)
        extra.put(8, rule, rule_word(top, 0x0C00 | position))
        node = chain(extra, 6, 7, (rule, 1), top)
        words = QUEUE_WORDS if position == 0 else 1
        addr = extra.allocate(5, words)
        extra.put(5, addr, edge_word(queue_chunk(position), 0xFFFF, node[0], node[1] - 1, top))
        for index in range(1, words):
            extra.put(5, addr + index, edge_word(0x7777, 0xFFFF, 0, 0, top - index))
        children.append((addr, words))
    fork = extra.allocate(4, len(QUEUE_TOPS))
    for position, (top, child) in enumerate(zip(QUEUE_TOPS, children)):
        extra.put(4, fork + position, edge_word(0, 0, child[0], child[1] - 1, top))
    node = chain(extra, 2, 3, (fork, len(QUEUE_TOPS)), QUEUE_TOPS[0])
    pick = extra.allocate(1, 1)
    extra.put(1, pick, edge_word(QUEUE_PICK, 0xFFFF, node[0], node[1] - 1, QUEUE_TOPS[0]))
    for bank, addr, word in extra.writes():
        case.updates.append((2, 8, bank, addr, word))
    filler = [edge_word(0xFFFF, 0xFFFF, 0, 0, 2), edge_word(0xFFFF, 0xFFFF, 0, 0, 1)]
    for addr, word in zip((2, 3), filler):
        case.updates.append((2, 8, 0, addr, word))
    queued = []
    for group, own in enumerate(slices):
        own = own.copy()
        for bank, addr, word in extra.writes():
            own.put(bank, addr, word)
        root = edge_word(queue_root(group), 0xFF00, pick, 0, QUEUE_TOPS[0])
        case.updates.append((2, group, 0, 1, root))
        own.put(0, 1, root)
        for addr, word in zip((2, 3), filler):
            own.put(0, addr, word)
        own.root_count = WIDE_ROOT_COUNT
        queued.append(own)
    case.updates.append((2, 8, REG_BANK, 0, WIDE_ROOT_COUNT))
    case.versions = 3
    versions = [slices, wide, queued]

    def codes(key, strict=False):
        return [expect(version, key, strict) for version in versions]

    def key_for(group, chunk1, *rest):
        chunks = [slice_root(group) | rng.getrandbits(8), chunk1] + list(rest)
        chunks += [rng.getrandbits(16) for _ in range(LEVELS - len(chunks))]
        return key_of(chunks)

    # set 0: race keys; set 1: short keys; set 2: stall keys with random picks;
    # set 3: deep keys; set 4: fan keys; set 5: ring keys, long then short;
    # set 6: stale keys (index = slice, then pick)
    for pick in range(RACE_WORDS):
        for group in range(GROUPS):
            key = key_for(group, BRANCHES["race_a"], 0x2200 + pick)
            case.key(0, key, codes(key, strict=True))
    for pick in range(DELAY_WORDS):
        for group in range(GROUPS):
            key = key_for(group, BRANCHES["short"], rng.getrandbits(16), rng.getrandbits(16),
                          rng.getrandbits(16), 0x5500 + pick, 0)
            case.key(1, key, codes(key, strict=True))
    for number in range(args.stall_keys):
        group = number % GROUPS
        picks4, picks6, picks7 = (rng.randrange(STALL_WORDS) for _ in range(3))
        key = key_for(group, BRANCHES["stall"], rng.getrandbits(16), rng.getrandbits(16), 0x4400 + picks4,
                      rng.getrandbits(16), 0x4600 + picks6, 0x7700 + picks7)
        case.key(2, key, codes(key))
    # set 7: stall keys that match the last edge at level 4, 6 or 7 and the first elsewhere
    for level in STALL_LEVELS:
        for group in range(GROUPS):
            last = {4: 0, 6: 0, 7: 0}
            last[level] = STALL_WORDS - 1
            key = key_for(group, BRANCHES["stall"], rng.getrandbits(16), rng.getrandbits(16), 0x4400 + last[4],
                          rng.getrandbits(16), 0x4600 + last[6], 0x7700 + last[7])
            case.key(7, key, codes(key, strict=True))
    for level in DEEP_LEVELS:
        for group in range(GROUPS):
            key = key_for(group, BRANCHES["deep"], 0xDE00 | level)
            case.key(3, key, codes(key))
    for number in range(args.fan_keys):
        group = number % GROUPS
        key = key_for(group, BRANCHES["fan"], *[rng.getrandbits(16) for _ in range(3)],
                      *[rng.choice(KEY_CHUNKS) for _ in range(3)])
        case.key(4, key, codes(key))
    for level in RING_TOPS:
        for chunk in (RING_LONG, 0x7000):
            for group in range(GROUPS):
                rest = [rng.getrandbits(16) for _ in range(level - 3)] + [chunk]
                key = key_for(group, BRANCHES["ring%d" % level], *rest)
                case.key(5, key, codes(key, strict=True))
    for number in range(32):
        key = key_for(number % GROUPS, BRANCHES["stale"])
        case.key(6, key, codes(key))

    # set 8: queue keys (index = child, then slice); set 9: keys that only
    # read the root and level-1 words of version 2 (index = slice)
    def queue_key(group, chunk1, chunk5):
        chunks = [queue_root(group) | rng.getrandbits(8), chunk1, *[rng.getrandbits(16) for _ in range(3)],
                  chunk5, rng.getrandbits(16), rng.getrandbits(16)]
        return key_of(chunks)

    for position in range(len(QUEUE_TOPS)):
        for group in range(GROUPS):
            key = queue_key(group, QUEUE_PICK, queue_chunk(position))
            case.key(8, key, codes(key, strict=True))
    for group in range(GROUPS):
        key = queue_key(group, QUEUE_PICK ^ 0x0100, rng.getrandbits(16))
        case.key(9, key, codes(key, strict=True))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rules", type=int, default=24)
    parser.add_argument("--stall-keys", type=int, default=96)
    parser.add_argument("--fan-keys", type=int, default=128)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/slices.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
