#!/usr/bin/env python3
"""Writes tests/cases/slice_lost.txt, the slice tables for a path lost on a full level-6 queue."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, Tables, edge_word
from acl_gen import Case, key_of
from acl_model import MAY_TIMEOUT, MISS, MUST_TIMEOUT, Result, expect
from slice_holders import NO_MATCH, chain, rules

CHUNK_HOLD = 0x4D4D
CHUNK_LOST = 0x5E5E
CHUNK_MISS = 0x6F6F
HOLD_TOP = 2800
HOLD_LONG = 40
HOLD_PATHS = 8
LOST_TOP = 3000
LOST_MISSES = 4
LOST_MISS_BOUND = 2000


def words(tables, level, entries):
    addr = tables.allocate(level, len(entries))
    for index, (value, mask, child, bound) in enumerate(entries):
        tables.put(level, addr + index, edge_word(value, mask, child[0], child[1] - 1, bound))
    return addr, len(entries)


def hold_way(tables, dead):
    """Key H forks at level 5 into a level-6 visit of HOLD_LONG misses and seven one-word misses.

    The seven wait in the level-6 head register and ring while the long visit
    holds the bank, so the queue stays full from the fork's last push until
    H's stale edge.
    """
    long_node = words(tables, 6, [(NO_MATCH, 0xFFFF, dead, HOLD_TOP)] * HOLD_LONG)
    children = [long_node] + [words(tables, 6, [(NO_MATCH, 0xFFFF, dead, HOLD_TOP)])
                              for _ in range(HOLD_PATHS - 1)]
    fork = words(tables, 5, [(0, 0, child, HOLD_TOP - index) for index, child in enumerate(children)])
    for level in range(4, 0, -1):
        fork = words(tables, level, [(0, 0, fork, HOLD_TOP)])
    return fork


def lost_way(tables):
    """Key A reads a level-5 node behind H's fork, whose first edge leads to A's only rule.

    Its push meets the full level-6 queue and is lost. The misses after it
    are evaluated while the queue is still full, so the stage sees a push
    request in those cycles.
    """
    found = chain(tables, 6, rules(tables, [LOST_TOP], 0x0E00), LOST_TOP, 1)
    fork = words(tables, 5, [(0, 0, found, LOST_TOP)] + [(NO_MATCH, 0xFFFF, found, LOST_MISS_BOUND)] * LOST_MISSES)
    for level in range(4, 0, -1):
        fork = words(tables, level, [(0, 0, fork, LOST_TOP)])
    return fork


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    tables = Tables()
    tables.allocate(0, 2, at=0)
    dead = words(tables, 7, [(NO_MATCH, 0xFFFF, rules(tables, [1], 0x0E0F), 1)])
    lost = lost_way(tables)
    hold = hold_way(tables, dead)
    tables.put(0, 0, edge_word(CHUNK_LOST, 0xFFFF, lost[0], lost[1] - 1, LOST_TOP))
    tables.put(0, 1, edge_word(CHUNK_HOLD, 0xFFFF, hold[0], hold[1] - 1, HOLD_TOP))
    tables.root_count = 2
    case.load(0, tables)

    def key_with(first):
        chunks = [first]
        while len(chunks) < LEVELS:
            value = rng.getrandbits(16)
            if value != NO_MATCH:
                chunks.append(value)
        return key_of(chunks)

    # set 0: keys H and A; set 1: keys that miss at the root
    hold_key = key_with(CHUNK_HOLD)
    case.key(0, hold_key, [expect([tables], hold_key)])
    assert case.keys[-1][2] == [MUST_TIMEOUT]
    lost_key = key_with(CHUNK_LOST)
    case.key(0, lost_key, [expect([tables], lost_key)])
    assert case.keys[-1][2] == [Result(1, LOST_TOP, 0x0E00).code() | MAY_TIMEOUT]
    for _ in range(4):
        key = key_with(CHUNK_MISS)
        case.key(1, key, [expect([tables], key, strict=True)])
        assert case.keys[-1][2] == [MISS.code()]
    case.notes.append("set 0: key H, which holds level 6, and key A, whose best is under its lost path; "
                      "set 1: keys that miss at the root")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/slice_lost.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
