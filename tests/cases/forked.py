#!/usr/bin/env python3
"""Writes tests/cases/forked.txt and prune.txt, the slice tables whose bank reads the pin monitor counts."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, Tables, edge_word, rule_word
from acl_gen import Case, key_of
from acl_model import expect, walk

FIRST = 0xF000
SECOND = 0x5000
BACKGROUND_ROOT = 0x0B00
FORK_ROOT = 0x0F00
FORK_CHUNK = 0xABCD
HIGH = 3000
LOW = 2000
FILLERS = 3


def chain(tables, first, child, bound):
    """Single don't-care edges from level first to level 7, ending in child."""
    for level in range(LEVELS - 1, first - 1, -1):
        addr = tables.allocate(level, 1)
        tables.put(level, addr, edge_word(0, 0, child[0], child[1] - 1, bound))
        child = (addr, 1)
    return child


def rule_list(tables, priority, action):
    addr = tables.allocate(8, 1)
    tables.put(8, addr, rule_word(priority, action))
    return addr, 1


def fork(tables, level, fillers, action):
    """A node at level where two edges match the fork chunk, with fillers between them.

    The first edge leads to a rule of priority HIGH, the last to one of LOW.
    """
    high = rule_list(tables, HIGH, action)
    low = rule_list(tables, LOW, action + 1)
    if level < LEVELS - 1:
        high = chain(tables, level + 1, high, HIGH)
        low = chain(tables, level + 1, low, LOW)
    node = tables.allocate(level, fillers + 2)
    tables.put(level, node, edge_word(FORK_CHUNK & 0xFF00, 0xFF00, high[0], high[1] - 1, HIGH))
    for index in range(fillers):
        tables.put(level, node + 1 + index, edge_word(0x1200 + index, 0xFFFF, 0, 0, HIGH - 1 - index))
    tables.put(level, node + 1 + fillers, edge_word(FORK_CHUNK & 0x00FF, 0x00FF, low[0], low[1] - 1, LOW))
    return node, fillers + 2


def background(tables):
    """Two-edge nodes under the background root edge, both edges into the same child."""
    short = rule_list(tables, 2900, 0x0B01)
    long = tables.allocate(8, 2)
    tables.put(8, long, rule_word(2800, 0x0B02))
    tables.put(8, long + 1, rule_word(2700, 0x0B03))
    node = tables.allocate(7, 2)
    tables.put(7, node, edge_word(FIRST + 7, 0xFFFF, short[0], 0, 2900))
    tables.put(7, node + 1, edge_word(SECOND + 7, 0xFFFF, long, 1, 2800))
    for level in range(LEVELS - 2, 0, -1):
        addr = tables.allocate(level, 2)
        tables.put(level, addr, edge_word(FIRST + level, 0xFFFF, node, 1, 2900))
        tables.put(level, addr + 1, edge_word(SECOND + level, 0xFFFF, node, 1, 2900))
        node = addr
    return node, 2


def case_forked(args, rng, case):
    """A forked key among background keys, each within two edges a level."""
    tables = Tables()
    tables.allocate(0, 2, at=0)
    node = background(tables)
    tables.put(0, 1, edge_word(BACKGROUND_ROOT, 0xFF00, node[0], node[1] - 1, 2900))
    node = fork(tables, 1, 0, 0x0F00)
    tables.put(0, 0, edge_word(FORK_ROOT, 0xFF00, node[0], node[1] - 1, HIGH))
    tables.root_count = 2
    case.load(0, tables)

    # set 0: background keys; set 1: forked keys
    for _ in range(args.keys):
        choices = [rng.choice((FIRST, SECOND)) + level for level in range(1, LEVELS)]
        key = key_of([BACKGROUND_ROOT | rng.getrandbits(8)] + choices)
        assert walk(tables, key).within_limit()
        case.key(0, key, [expect([tables], key)])
    for _ in range(4):
        key = key_of([FORK_ROOT | rng.getrandbits(8), FORK_CHUNK] + [rng.getrandbits(16) for _ in range(6)])
        assert walk(tables, key).within_limit()
        case.key(1, key, [expect([tables], key)])


def case_prune(args, rng, case):
    """Forks at levels 6 and 7 with 0 to FILLERS words between the two matching edges.

    Version v points the single root edge at variant v, which the key of set 0,
    index v, follows. Every edge above the fork carries the bound HIGH, so the
    key's hit at HIGH leaves no path that can still win.
    """
    tables = Tables()
    variants = [(level, fillers) for level in (7, 6) for fillers in range(FILLERS + 1)]
    tables.allocate(0, 1, at=0)
    roots = []
    for index, (level, fillers) in enumerate(variants):
        node = fork(tables, level, fillers, 0x0C00 + 2 * index)
        node = chain_to(tables, level, node)
        roots.append(edge_word(0, 0, node[0], node[1] - 1, HIGH))
    tables.put(0, 0, roots[0])
    tables.root_count = 1
    case.load(0, tables)
    versions = []
    for index, word in enumerate(roots):
        version = tables.copy()
        version.put(0, 0, word)
        versions.append(version)
        case.updates.append((index, 0, 0, 0, word))
    case.versions = len(versions)
    for index, (level, fillers) in enumerate(variants):
        chunks = [rng.getrandbits(16) for _ in range(LEVELS)]
        chunks[level] = FORK_CHUNK
        key = key_of(chunks)
        case.key(0, key, [expect([version], key, strict=True) for version in versions])
    case.notes.append("set 0: fork level and filler words by key: "
                      + ", ".join(f"{level}/{fillers}" for level, fillers in variants))


def chain_to(tables, level, node):
    """Single don't-care edges from level 1 down to the node at level."""
    for upper in range(level - 1, 0, -1):
        addr = tables.allocate(upper, 1)
        tables.put(upper, addr, edge_word(0, 0, node[0], node[1] - 1, HIGH))
        node = (addr, 1)
    return node


CASES = {"forked": case_forked, "prune": case_prune}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keys", type=int, default=64)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/forked.py " + " ".join(sys.argv[1:])
    rng = random.Random(args.seed)
    case = Case(args.command)
    CASES[args.case](args, rng, case)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
