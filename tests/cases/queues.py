#!/usr/bin/env python3
"""Writes tests/cases/queues.txt, the slice bench's tables for queued paths, from the model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, REG_BANK, Rule, Tables, compile_subtree, decode_rule, edge_word, rule_word
from acl_gen import Case, key_of, pattern
from acl_model import expect

FAN_ROOT = (0xF000, 0xF000)
SHORT_ROOT = (0x0D00, 0xFF00)
LOW_ROOT = (0xE000, 0xF000)
SHORT_WORDS = 8
DELAY_WORDS = 14
RING_LEVELS = (2, 3, 4, 5, 6, 7)
RING_CHILDREN = 5
RING_WORDS = 5

# chunk choices of the fan levels; X and Y share the prefix, Z does not
FAN_CHUNKS = [(0xA5A5, 0xFFFF), (0xA0F0, 0xFFFF), (0xA000, 0xF000), (0x0000, 0x0000), (0x5A5A, 0xFFFF)]
KEY_CHUNKS = [0xA5A5, 0xA0F0, 0xA777, 0x5A5A]


def fan_rules(rng, count, levels, low, high):
    """Rules that differ only in the chunks of the given levels, so keys fork there."""
    rules = []
    priorities = rng.sample(range(low, high), count)
    for priority in priorities:
        chunks = [FAN_ROOT] + [(0, 0)] * (LEVELS - 1)
        for level in levels:
            chunks[level] = rng.choice(FAN_CHUNKS)
        value, mask = pattern(chunks)
        rules.append(Rule(value, mask, priority, rng.getrandbits(16)))
    # a few patterns held twice, so some rule lists have two words
    for rule in rng.sample(rules, count // 4):
        priority = rule.priority - 1 - rng.randrange(40)
        if priority > 0 and priority not in {other.priority for other in rules}:
            rules.append(Rule(rule.value, rule.mask, priority, rng.getrandbits(16)))
    return rules


def loosen(tables, rng, share):
    """Lower some rule words below their edge's bound, keeping each list in falling order."""
    used = {decode_rule(word)["priority"] for word in tables.banks[8].values()}
    for addr in sorted(tables.banks[8]):
        if rng.random() >= share:
            continue
        rule = decode_rule(tables.banks[8][addr])
        below = tables.banks[8].get(addr + 1)
        floor = decode_rule(below)["priority"] if below is not None else 0
        choices = [value for value in range(max(floor + 1, rule["priority"] - 70), rule["priority"])
                   if value not in used]
        if choices:
            value = rng.choice(choices)
            used.add(value)
            tables.put(8, addr, rule_word(value, rule["action"]))


def ring_root(level):
    return 0x8000 | level << 8


def ring_chunk(child):
    return 0x5C00 | child


def ring_top(level):
    return 3800 - 100 * level


def chain(tables, first, last, node, bound):
    """Single don't-care edges from level first to level last, ending in node."""
    for level in range(last, first - 1, -1):
        addr = tables.allocate(level, 1)
        tables.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, bound))
        node = (addr, 1)
    return node


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    tables = Tables()
    tables.allocate(0, 3, at=0)

    # fan: a chain to level 4, then forks at levels 5 to 7
    rules = fan_rules(rng, args.rules, (5, 6, 7), args.low, args.high)
    node = compile_subtree(tables, 1, rules)
    loosen(tables, rng, args.loose)
    fan_bound = max(rule.priority for rule in rules)
    tables.put(0, 0, edge_word(FAN_ROOT[0], FAN_ROOT[1], node[0], node[1] - 1, fan_bound))

    # short: a level-5 node whose edge the key picks, so the path reaches one
    # level-6 node of misses at a chosen age
    dead = tables.allocate(7, 1)
    tables.put(7, dead, edge_word(0xFFFF, 0xFFFF, 0, 0, 1))
    short = tables.allocate(6, SHORT_WORDS)
    for index in range(SHORT_WORDS):
        tables.put(6, short + index, edge_word(0x6600 + index, 0xFFFF, dead, 0, 100 - index))
    delay = tables.allocate(5, DELAY_WORDS)
    for index in range(DELAY_WORDS):
        tables.put(5, delay + index, edge_word(0x5500 + index, 0xFFFF, short, SHORT_WORDS - 1, 100))
    node = chain(tables, 1, 4, (delay, DELAY_WORDS), 100)
    tables.put(0, 1, edge_word(SHORT_ROOT[0], SHORT_ROOT[1], node[0], node[1] - 1, 100))

    # low: the only rules of priority 1 and 2
    low = []
    for priority, second in ((2, 0x2222), (1, 0x1111)):
        value, mask = pattern([LOW_ROOT, (second, 0xFFFF)] + [(0, 0)] * 6)
        low.append(Rule(value, mask, priority, 0x0E00 | priority))
    node = compile_subtree(tables, 1, low)
    tables.put(0, 2, edge_word(LOW_ROOT[0], LOW_ROOT[1], node[0], node[1] - 1, 2))
    tables.root_count = 3
    case.load(0, tables)

    # Version 1: below a root edge of its own for each level L, a fork at
    # level L-1 of five children. Child 0 holds the level-L reader for five
    # words while the others queue in the ring, and the key's level-L chunk
    # picks the one child whose rule it matches. The old root words follow.
    ring = tables.copy()
    roots = []
    for level in RING_LEVELS:
        top = ring_top(level)
        children = []
        for position in range(RING_CHILDREN):
            bound = top - 10 * position
            rule = ring.allocate(8, 1)
            ring.put(8, rule, rule_word(bound, 0x0C00 | level << 4 | position))
            node = chain(ring, level + 1, 7, (rule, 1), bound) if level < 7 else (rule, 1)
            words = RING_WORDS if position == 0 else 1
            addr = ring.allocate(level, words)
            ring.put(level, addr, edge_word(ring_chunk(position), 0xFFFF, node[0], node[1] - 1, bound))
            for index in range(1, words):
                ring.put(level, addr + index, edge_word(0x7777, 0xFFFF, 0, 0, bound - index))
            children.append((addr, words, bound))
        fork = ring.allocate(level - 1, RING_CHILDREN)
        for position, (addr, words, bound) in enumerate(children):
            ring.put(level - 1, fork + position, edge_word(0, 0, addr, words - 1, bound))
        node = (fork, RING_CHILDREN)
        if level > 2:
            node = chain(ring, 1, level - 2, node, top)
        roots.append(edge_word(ring_root(level), 0xFF00, node[0], node[1] - 1, top))
    roots += [tables.word(0, addr) for addr in range(tables.root_count)]
    for addr, word in enumerate(roots):
        ring.put(0, addr, word)
    ring.root_count = len(roots)
    for bank, addr, word in ring.writes():
        if tables.banks[bank].get(addr) != word:
            case.updates.append((1, 0, bank, addr, word))
    case.updates.append((1, 0, REG_BANK, 0, ring.root_count))
    case.versions = 2
    versions = [[tables], [ring]]

    # set 0: fan keys; set 1: short-visit keys; set 2: low keys
    for _ in range(args.keys):
        chunks = [0xF000 | rng.getrandbits(12)] + [rng.getrandbits(16) for _ in range(4)]
        chunks += [rng.choice(KEY_CHUNKS) for _ in range(3)]
        key = key_of(chunks)
        case.key(0, key, [expect(version, key) for version in versions])
    for index in range(DELAY_WORDS):
        key = key_of([0x0D00 | rng.getrandbits(8)] + [rng.getrandbits(16) for _ in range(4)]
                     + [0x5500 + index, 0, rng.getrandbits(16)])
        case.key(1, key, [expect(version, key, strict=True) for version in versions])
    for index in range(16):
        second = (0x2222, 0x1111, 0x3333)[index % 3]
        key = key_of([0xE000 | rng.getrandbits(12), second] + [rng.getrandbits(16) for _ in range(6)])
        case.key(2, key, [expect(version, key) for version in versions])

    # set 3: ring keys (index = level, then child 2 to 4, then eight keys)
    for level in RING_LEVELS:
        for position in range(2, RING_CHILDREN):
            for _ in range(8):
                chunks = [ring_root(level) | rng.getrandbits(8)] + [rng.getrandbits(16) for _ in range(7)]
                chunks[level] = ring_chunk(position)
                key = key_of(chunks)
                case.key(3, key, [expect(version, key, strict=True) for version in versions])
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keys", type=int, default=200)
    parser.add_argument("--rules", type=int, default=24)
    parser.add_argument("--low", type=int, default=200)
    parser.add_argument("--high", type=int, default=700)
    parser.add_argument("--loose", type=float, default=0.5)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/queues.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
