#!/usr/bin/env python3
"""Writes tests/cases/timeouts.txt: rules of action 0xFFFF, and keys that time out ahead of keys that must not."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, REG_BANK, Rule, compile_rules, edge_word, rule_word
from acl_gen import Case, key_of, pattern, shared_load
from acl_model import GROUPS, MISS, MUST_TIMEOUT, TIMEOUT, TIMEOUT_ACTION, Result, expect, merge

OWN_BRANCH = 0xA000
FULL_BRANCH = 0xF000
MISS_CHUNKS = (0x0000, 0x5555, 0xA0F0, 0xF00F)
OWN_PRIORITY = 1000
FULL_PRIORITY = 2000
MISS_KEYS = 4

# Version 1 raises ROOT_COUNT from 2 to 5 to reach three more root words,
# which every slice shares.
ROOT_WORDS = 2
MORE_ROOT_WORDS = 5
MISS_WORD = 0x7777

# retire: a chain of single edges into a level-7 node of misses
RETIRE_BRANCH = 0xB000
RETIRE_WORDS = 80
RETIRE_BOUND = 900

# stale: a level-1 fork of three children, where the first and the third
# read the same level-2 node of misses and the second leads to a rule
STALE_BRANCH = 0xC000
STALE_WORDS = 16
STALE_PRIORITIES = (300, 250, 240)
FOLLOW_BRANCH = 0xD000
FOLLOW_PRIORITY = 200


def rules_of(group):
    own = pattern([(OWN_BRANCH | group, 0xFFFF)] + [(0, 0)] * 7)
    full = pattern([(FULL_BRANCH | group, 0xFFFF)] + [(0, 0)] * 7)
    return [Rule(*own, OWN_PRIORITY + group, 0x0A00 | group),
            Rule(*full, FULL_PRIORITY + group, TIMEOUT_ACTION)]


def chain(tables, first, last, node, bound):
    """Single don't-care edges from level first to level last, ending in node."""
    for level in range(last, first - 1, -1):
        addr = tables.allocate(level, 1)
        tables.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, bound))
        node = (addr, 1)
    return node


def rule_path(tables, level, priority, action):
    rule = tables.allocate(8, 1)
    tables.put(8, rule, rule_word(priority, action))
    return chain(tables, level, LEVELS - 1, (rule, 1), priority)


def miss_node(tables, level, words, bound):
    addr = tables.allocate(level, words)
    for index in range(words):
        tables.put(level, addr + index, edge_word(MISS_WORD, 0xFFFF, 0, 0, bound))
    return (addr, words)


def add_searches(tables):
    """The retire, stale and follow structures, below root words 2 to 4."""
    retire = chain(tables, 1, 6, miss_node(tables, 7, RETIRE_WORDS, RETIRE_BOUND), RETIRE_BOUND)

    misses = miss_node(tables, 2, STALE_WORDS, STALE_PRIORITIES[0])
    found = rule_path(tables, 2, STALE_PRIORITIES[1], 0x0C01)
    fork = tables.allocate(1, 3)
    for child, node in enumerate((misses, found, misses)):
        tables.put(1, fork + child, edge_word(0, 0, node[0], node[1] - 1, STALE_PRIORITIES[child]))

    follow = rule_path(tables, 1, FOLLOW_PRIORITY, 0x0D00)
    words = [(RETIRE_BRANCH, retire, RETIRE_BOUND), (STALE_BRANCH, (fork, 3), STALE_PRIORITIES[0]),
             (FOLLOW_BRANCH, follow, FOLLOW_PRIORITY)]
    for offset, (branch, node, bound) in enumerate(words):
        tables.put(0, ROOT_WORDS + offset, edge_word(branch, 0xFF00, node[0], node[1] - 1, bound))


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    case.versions = 2
    slices = [compile_rules(rules_of(group)) for group in range(GROUPS)]
    assert all(tables.root_count == ROOT_WORDS for tables in slices)
    for tables in slices:
        add_searches(tables)
    shared_load(case, slices)
    case.updates.append((1, 8, REG_BANK, 0, MORE_ROOT_WORDS))
    raised = []
    for tables in slices:
        more = tables.copy()
        more.root_count = MORE_ROOT_WORDS
        raised.append(more)

    def codes(key, strict=True):
        return [expect(slices, key, strict), expect(raised, key, strict)]

    def free_key(first):
        return key_of([first] + [rng.getrandbits(16) for _ in range(7)])

    def other_chunk():
        value = rng.getrandbits(16)
        while value == MISS_WORD:
            value = rng.getrandbits(16)
        return value

    # set 0: a hit on the group's own rule; set 1: a hit on its rule of action 0xFFFF
    for group in range(GROUPS):
        key = free_key(OWN_BRANCH | group)
        case.key(0, key, codes(key))
        assert case.keys[-1][2] == [Result(1, OWN_PRIORITY + group, 0x0A00 | group).code()] * 2
    for group in range(GROUPS):
        key = free_key(FULL_BRANCH | group)
        case.key(1, key, codes(key))
        assert case.keys[-1][2] == [Result(1, FULL_PRIORITY + group, TIMEOUT_ACTION).code()] * 2

    # set 2: misses in every group
    for first in MISS_CHUNKS[:MISS_KEYS]:
        key = free_key(first)
        case.key(2, key, codes(key))
        assert case.keys[-1][2] == [MISS.code()] * 2

    # set 3: retire keys, which read every word of the level-7 node
    for _ in range(2):
        key = key_of([RETIRE_BRANCH | rng.getrandbits(8)] + [other_chunk() for _ in range(7)])
        case.key(3, key, codes(key, strict=False))
        assert case.keys[-1][2] == [MISS.code(), MUST_TIMEOUT]

    # set 4: stale keys, which take all three fork children; set 5: follow keys
    for _ in range(2):
        key = key_of([STALE_BRANCH | rng.getrandbits(8), rng.getrandbits(16), other_chunk()]
                     + [rng.getrandbits(16) for _ in range(5)])
        case.key(4, key, codes(key, strict=False))
        assert case.keys[-1][2][1] & ~(1 << 30) == Result(1, STALE_PRIORITIES[1], 0x0C01).code()
    for _ in range(2):
        key = free_key(FOLLOW_BRANCH | rng.getrandbits(8))
        case.key(5, key, codes(key))
        assert case.keys[-1][2] == [MISS.code(), Result(1, FOLLOW_PRIORITY, 0x0D00).code()]

    # a timeout in one group wins over a hit of action 0xFFFF in another
    full_hit = Result(1, FULL_PRIORITY, TIMEOUT_ACTION)
    assert merge([full_hit, TIMEOUT]) == TIMEOUT and TIMEOUT != full_hit

    case.notes.append("set 0: own rule of the group, set 1: its rule of action ffff (index = group); set 2: misses")
    case.notes.append("version 1: ROOT_COUNT 5; set 3: retire keys, set 4: stale keys, set 5: follow keys")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/timeouts.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
