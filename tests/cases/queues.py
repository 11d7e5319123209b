#!/usr/bin/env python3
"""Writes tests/cases/queues.txt, the slice bench's tables for queued paths, from the model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, Rule, Tables, compile_subtree, decode_rule, edge_word, rule_word
from acl_gen import Case, key_of, pattern
from acl_model import expect

FAN_ROOT = (0xF000, 0xF000)
SHORT_ROOT = (0x0D00, 0xFF00)
LOW_ROOT = (0xE000, 0xF000)
SHORT_WORDS = 8
DELAY_WORDS = 14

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

    # set 0: fan keys; set 1: short-visit keys; set 2: low keys
    for _ in range(args.keys):
        chunks = [0xF000 | rng.getrandbits(12)] + [rng.getrandbits(16) for _ in range(4)]
        chunks += [rng.choice(KEY_CHUNKS) for _ in range(3)]
        key = key_of(chunks)
        case.key(0, key, [expect([tables], key)])
    for index in range(DELAY_WORDS):
        key = key_of([0x0D00 | rng.getrandbits(8)] + [rng.getrandbits(16) for _ in range(4)]
                     + [0x5500 + index, 0, rng.getrandbits(16)])
        case.key(1, key, [expect([tables], key, strict=True)])
    for index in range(16):
        second = (0x2222, 0x1111, 0x3333)[index % 3]
        key = key_of([0xE000 | rng.getrandbits(12), second] + [rng.getrandbits(16) for _ in range(6)])
        case.key(2, key, [expect([tables], key)])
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
