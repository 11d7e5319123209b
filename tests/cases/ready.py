#!/usr/bin/env python3
"""Writes tests/cases/ready.txt, the keys and tables that time searches without contention."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, Tables, edge_word, rule_word
from acl_gen import ALL, Case, key_of
from acl_model import GROUPS, expect, walk

FIRST = 0xF000
SECOND = 0x5000
MISS = 0x0000
ONE_RULE = 2900
TWO_RULES = (2800, 2700)


def tables_of():
    """Two-edge nodes at every level, both edges into the same child.

    A key picks the first or the second edge at each level by its chunk, so the
    second edge at every level and the two-word rule list are the slowest
    search that keeps to two edges a level.
    """
    tables = Tables()
    short = tables.allocate(8, 1)
    tables.put(8, short, rule_word(ONE_RULE, 0x0A01))
    long = tables.allocate(8, 2)
    tables.put(8, long, rule_word(TWO_RULES[0], 0x0A02))
    tables.put(8, long + 1, rule_word(TWO_RULES[1], 0x0A03))

    node = tables.allocate(7, 2)
    tables.put(7, node, edge_word(FIRST + 7, 0xFFFF, short, 0, ONE_RULE))
    tables.put(7, node + 1, edge_word(SECOND + 7, 0xFFFF, long, 1, TWO_RULES[0]))
    for level in range(LEVELS - 2, -1, -1):
        addr = tables.allocate(level, 2, at=0 if level == 0 else None)
        tables.put(level, addr, edge_word(FIRST + level, 0xFFFF, node, 1, ONE_RULE))
        tables.put(level, addr + 1, edge_word(SECOND + level, 0xFFFF, node, 1, ONE_RULE))
        node = addr
    tables.root_count = 2
    return tables


def chunks_of(choices, rng):
    """Key chunks for a string of F (first edge), S (second edge) and M (miss) per level."""
    chunks = []
    for level, choice in enumerate(choices):
        base = {"F": FIRST, "S": SECOND, "M": MISS}[choice]
        chunks.append(base + level if choice != "M" else rng.getrandbits(12))
    return chunks


KEYS = ["SSSSSSSS", "FFFFFFFF", "FFFFFFFS", "SSSSSSSF", "FSFSFSFS", "SFSFSFSF", "M", "SSSSM", "SSSSSSSM"]


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    tables = tables_of()
    case.load(ALL, tables)
    slices = [tables] * GROUPS
    for choices in KEYS:
        choices = choices.ljust(LEVELS, "F")
        key = key_of(chunks_of(choices, rng))
        assert walk(tables, key).within_limit()
        case.key(0, key, [expect(slices, key)])
    case.notes.append("set 0: " + ", ".join(choice.ljust(LEVELS, "F") for choice in KEYS))
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/ready.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
