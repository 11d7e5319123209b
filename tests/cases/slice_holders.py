#!/usr/bin/env python3
"""Writes tests/cases/slice_holders.txt, the slice tables for paths held in one stage, from the model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, Tables, edge_word, rule_word
from acl_gen import Case, key_of
from acl_model import expect

# an edge value that no key of this file holds in any chunk
NO_MATCH = 0x0000
FILLER_CHUNK = 0xF111
POWERS = [1 << bit for bit in range(12)]
STALE_TOP = 3000
LATE_LEVELS = (5, 6, 7, 8)
LATE_HIGH = 2500
LATE_FILLER = 2400
LATE_LOW = 2300
STOP_LEVELS = (4, 5, 6, 7)
STOP_FIRST = 3000
STOP_SECOND = 2900
STOP_WORDS = 8
STOP_LOW = 2000
INVALID_TOP = 1500
LOOSE_TOP = 2700
LOOSE_FILLER = 2650
LOOSE_SECOND = 2600
LOOSE_RULE = 2450
FAN_CHUNK = 0xF222
SINGLE_CHUNK = 0xF333
FAN_TOP = 1200
SINGLE_TOP = 1100
ORDER_LEVEL = 4
ORDER_PATHS = 6
FULL_LEVEL = 2
FULL_PATHS = 7
ROOT_WORDS = 2


def node(tables, level, child, bound, words):
    """A node whose last word is a don't-care edge to child; the words before it match no key."""
    addr = tables.allocate(level, words)
    for index in range(words - 1):
        tables.put(level, addr + index, edge_word(NO_MATCH, 0xFFFF, child[0], child[1] - 1, bound))
    tables.put(level, addr + words - 1, edge_word(0, 0, child[0], child[1] - 1, bound))
    return addr, words


def rules(tables, priorities, action):
    addr = tables.allocate(8, len(priorities))
    for index, priority in enumerate(priorities):
        tables.put(8, addr + index, rule_word(priority, action + index))
    return addr, len(priorities)


def chain(tables, first, child, bound, words):
    """Nodes from level 7 up to level first, ending in child."""
    for level in range(LEVELS - 1, first - 1, -1):
        child = node(tables, level, child, bound, words)
    return child


def root_words(child, bound):
    """Root words 0 and 1 of a version: an edge that matches no key, then the way in."""
    return [edge_word(NO_MATCH, 0xFFFF, child[0], child[1] - 1, bound),
            edge_word(0, 0, child[0], child[1] - 1, bound)]


def late_fork(tables, level):
    """A fork above level whose first child hits at LATE_HIGH.

    Its second child, for keys with FILLER_CHUNK at the fork, leads nowhere, and
    its third leads to LATE_LOW, which the hit of the first child prunes.
    """
    high = rules(tables, [LATE_HIGH], 0x0A00 | level << 4)
    low = rules(tables, [LATE_LOW], 0x0A01 | level << 4)
    if level < LEVELS:
        high = chain(tables, level, high, LATE_HIGH, 1)
        low = chain(tables, level, low, LATE_LOW, 1)
        dead = tables.allocate(level, 1)
        tables.put(level, dead, edge_word(NO_MATCH, 0xFFFF, high[0], high[1] - 1, LATE_FILLER))
        filler = (dead, 1)
    else:
        filler = rules(tables, [LATE_FILLER], 0x0A02 | level << 4)
    fork = tables.allocate(level - 1, 3)
    tables.put(level - 1, fork, edge_word(0, 0, high[0], high[1] - 1, LATE_HIGH))
    tables.put(level - 1, fork + 1, edge_word(FILLER_CHUNK, 0xFFFF, filler[0], filler[1] - 1, LATE_FILLER))
    tables.put(level - 1, fork + 2, edge_word(0, 0, low[0], low[1] - 1, LATE_LOW))
    return chain_above(tables, level - 1, (fork, 3))


def late_stop(tables, level):
    """A fork above level whose first child hits at LATE_HIGH below a bound of STOP_FIRST.

    The second child's node at level starts with an edge that matches no key,
    bound STOP_SECOND, and goes on with STOP_WORDS edges below STOP_LOW, so
    once the hit is known its visit stops at its second word.
    """
    def below(priority, action):
        return chain(tables, level + 1, rules(tables, [priority], action), priority, 1)

    first = tables.allocate(level, 2)
    aside = below(STOP_FIRST, 0x0B00 | level << 4)
    high = below(LATE_HIGH, 0x0B01 | level << 4)
    tables.put(level, first, edge_word(NO_MATCH, 0xFFFF, aside[0], 0, STOP_FIRST))
    tables.put(level, first + 1, edge_word(0, 0, high[0], 0, LATE_HIGH))
    second = tables.allocate(level, STOP_WORDS + 1)
    aside = below(STOP_SECOND, 0x0B02 | level << 4)
    tables.put(level, second, edge_word(NO_MATCH, 0xFFFF, aside[0], 0, STOP_SECOND))
    for index in range(STOP_WORDS):
        low = below(STOP_LOW - index, 0x0B08 | level << 4 | index)
        tables.put(level, second + 1 + index, edge_word(0, 0, low[0], 0, STOP_LOW - index))
    fork = tables.allocate(level - 1, 2)
    tables.put(level - 1, fork, edge_word(0, 0, first, 1, STOP_FIRST))
    tables.put(level - 1, fork + 1, edge_word(0, 0, second, STOP_WORDS, STOP_SECOND))
    return chain_above(tables, level - 1, (fork, 2), STOP_FIRST)


def invalid_first(tables, level):
    """A node at level whose first word is invalid, so no key gets past it, though its second word matches all."""
    beyond = rules(tables, [INVALID_TOP], 0x0C00 | level << 4)
    if level < LEVELS:
        beyond = chain(tables, level + 1, beyond, INVALID_TOP, 1)
    addr = tables.allocate(level, 2)
    if level < LEVELS:
        tables.put(level, addr, edge_word(0, 0, beyond[0], 0, INVALID_TOP, valid=0))
        tables.put(level, addr + 1, edge_word(0, 0, beyond[0], 0, INVALID_TOP))
    else:
        tables.put(level, addr, rule_word(INVALID_TOP, 0x0C80, valid=0))
        tables.put(level, addr + 1, rule_word(INVALID_TOP - 1, 0x0C81))
    return chain_above(tables, level, (addr, 2), INVALID_TOP)


def loose_leaf(tables):
    """A fork above level 7 whose first child hits at LATE_HIGH.

    The third child reaches the leaf behind the second, with a bound above
    LATE_HIGH over a rule between LATE_HIGH - 64 and LATE_HIGH. A bound above
    every rule beneath keeps the search exact, because the visit rule only
    needs it not below them.
    """
    def words(level, entries):
        addr = tables.allocate(level, len(entries))
        for index, (value, mask, child, bound) in enumerate(entries):
            tables.put(level, addr + index, edge_word(value, mask, child[0], child[1] - 1, bound))
        return addr, len(entries)

    def rule(priority, action):
        return rules(tables, [priority], action)

    first = words(7, [(NO_MATCH, 0xFFFF, rule(LOOSE_TOP, 0x0D00), LOOSE_TOP),
                      (0, 0, rule(LATE_HIGH, 0x0D01), LATE_HIGH)])
    filler = words(7, [(NO_MATCH, 0xFFFF, rule(LOOSE_FILLER - index, 0x0D10 | index), LOOSE_FILLER - index)
                       for index in range(3)] + [(0, 0, rule(LATE_FILLER, 0x0D13), LOOSE_FILLER - 10)])
    second = words(7, [(0, 0, rule(LOOSE_RULE, 0x0D20), LOOSE_SECOND)])
    fork = words(6, [(0, 0, first, LOOSE_TOP), (0, 0, filler, LOOSE_FILLER), (0, 0, second, LOOSE_SECOND)])
    return chain_above(tables, 6, fork, LOOSE_TOP)


def chain_above(tables, level, child, bound=LATE_HIGH):
    for upper in range(level - 1, 0, -1):
        child = node(tables, upper, child, bound, 1)
    return child


def fan(tables, level, count, top, action):
    """A node at level of count don't-care edges, each into a node of one edge that matches no key."""
    addr = tables.allocate(level, count)
    for index in range(count):
        priority = top - index
        beneath = rules(tables, [priority], action | index)
        if level + 2 < LEVELS:
            beneath = chain(tables, level + 2, beneath, priority, 1)
        dead = tables.allocate(level + 1, 1)
        tables.put(level + 1, dead, edge_word(NO_MATCH, 0xFFFF, beneath[0], beneath[1] - 1, priority))
        tables.put(level, addr + index, edge_word(0, 0, dead, 0, priority))
    return chain_above(tables, level, (addr, count), top)


def fan_roots(tables, level, count):
    """Root words that send the fan key to count paths below level and the single key to one."""
    many = fan(tables, level, count, FAN_TOP, 0x0E00 | level << 4)
    one = fan(tables, level, 1, SINGLE_TOP, 0x0E80 | level << 4)
    return [edge_word(FAN_CHUNK, 0xFFFF, many[0], many[1] - 1, FAN_TOP),
            edge_word(SINGLE_CHUNK, 0xFFFF, one[0], one[1] - 1, SINGLE_TOP)]


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    tables = Tables()
    tables.allocate(0, ROOT_WORDS, at=0)
    roots = []

    # versions 0 to 11: one-word nodes down to one rule, every bound a power of two
    for priority in POWERS:
        child = chain(tables, 1, rules(tables, [priority], 0x0100 | POWERS.index(priority)), priority, 1)
        roots.append(root_words(child, priority))

    # version 12: two-word nodes, the key matching the second word
    child = chain(tables, 1, rules(tables, [STALE_TOP, STALE_TOP - 10], 0x0200), STALE_TOP, 2)
    roots.append(root_words(child, STALE_TOP))

    # versions 13 to 16: late forks above levels 5 to 8
    for level in LATE_LEVELS:
        roots.append(root_words(late_fork(tables, level), LATE_HIGH))

    # versions 17 to 20: forks above levels 4 to 7 whose second child stops early
    for level in STOP_LEVELS:
        roots.append(root_words(late_stop(tables, level), STOP_FIRST))

    # versions 21 to 28: an invalid first word at levels 1 to 8
    for level in range(1, LEVELS + 1):
        roots.append(root_words(invalid_first(tables, level), INVALID_TOP))

    # version 29: the loose leaf fork
    roots.append(root_words(loose_leaf(tables), LOOSE_TOP))

    # version 30: six paths of the fan key below level 4; 31: seven below level 2
    roots.append(fan_roots(tables, ORDER_LEVEL, ORDER_PATHS))
    roots.append(fan_roots(tables, FULL_LEVEL, FULL_PATHS))

    for addr, word in enumerate(roots[0]):
        tables.put(0, addr, word)
    tables.root_count = ROOT_WORDS
    case.load(0, tables)
    versions = []
    for index, words in enumerate(roots):
        version = tables.copy()
        for addr, word in enumerate(words):
            version.put(0, addr, word)
            case.updates.append((index, 0, 0, addr, word))
        versions.append([version])
    case.versions = len(versions)

    def any_chunk():
        value = rng.getrandbits(16)
        while value in (NO_MATCH, FILLER_CHUNK):
            value = rng.getrandbits(16)
        return value

    # set 0: the key of versions 0 to 12 and 21 to 29
    key = key_of([any_chunk() for _ in range(LEVELS)])
    case.key(0, key, [expect(version, key, strict=True) for version in versions])

    # set 1: late-fork keys, two for each level, the first with the filler
    for level in LATE_LEVELS:
        for filler in (True, False):
            chunks = [any_chunk() for _ in range(LEVELS)]
            if filler:
                chunks[level - 1] = FILLER_CHUNK
            key = key_of(chunks)
            case.key(1, key, [expect(version, key, strict=True) for version in versions])

    # set 2: keys of the stopping forks
    for level in STOP_LEVELS:
        key = key_of([any_chunk() for _ in range(LEVELS)])
        case.key(2, key, [expect(version, key, strict=True) for version in versions])
    # set 3: the fan key and the single key of versions 30 and 31
    for first in (FAN_CHUNK, SINGLE_CHUNK):
        key = key_of([first] + [any_chunk() for _ in range(LEVELS - 1)])
        case.key(3, key, [expect(version, key, strict=True) for version in versions])
    case.notes.append("versions 0 to 11: bound 2^v; 12: two-word nodes; 13 to 16: late forks above levels 5 to 8")
    case.notes.append("versions 17 to 20: stopping forks above levels 4 to 7; 21 to 28: an invalid first word "
                      "at levels 1 to 8; 29: the loose leaf fork")
    case.notes.append("versions 30 and 31: fans of six paths below level 4 and of seven below level 2")
    case.notes.append("set 1: late-fork keys by level, with and without the filler child; "
                      "set 3: the fan key, then the single key")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/slice_holders.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
