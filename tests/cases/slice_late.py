#!/usr/bin/env python3
"""Writes tests/cases/slice_late.txt, the slice tables for paths that meet their key's hit or collect late."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import Tables, edge_word
from acl_gen import Case, key_of
from acl_model import expect
from slice_holders import NO_MATCH, chain, rules

CHUNK_A = 0xA11A
CHUNK_B = 0xB22B
CHUNK_LATE = 0xC33C
CHUNK_OTHER = 0xD44D
RING_HIT = 2500
RING_LOW = 1000
RING_SECOND = 2000
LATE_FIRST = 1500
LATE_SECOND = 1400


def words(tables, level, entries):
    addr = tables.allocate(level, len(entries))
    for index, (value, mask, child, bound) in enumerate(entries):
        tables.put(level, addr + index, edge_word(value, mask, child[0], child[1] - 1, bound))
    return addr, len(entries)


def ring_roots(tables):
    """Key A forks at level 2 into its hit, a one-word node Z and a two-word node X at level 3.

    Z and X have bound RING_LOW, below 2048, so a bound read with bit 11 set
    would beat the hit. Key B walks one-word nodes to a node of three words
    at level 3, of which only the last matches.
    """
    hit = chain(tables, 3, rules(tables, [RING_HIT], 0x0F00), RING_HIT, 1)
    low = chain(tables, 4, rules(tables, [RING_LOW], 0x0F01), RING_LOW, 1)
    single = words(tables, 3, [(NO_MATCH, 0xFFFF, low, RING_LOW)])
    double = words(tables, 3, [(NO_MATCH, 0xFFFF, low, RING_LOW)] * 2)
    fork = words(tables, 2, [(0, 0, hit, RING_HIT), (0, 0, single, RING_LOW), (0, 0, double, RING_LOW)])
    first = words(tables, 1, [(0, 0, fork, RING_HIT)])

    beneath = chain(tables, 4, rules(tables, [RING_SECOND], 0x0F02), RING_SECOND, 1)
    three = words(tables, 3, [(NO_MATCH, 0xFFFF, beneath, RING_SECOND)] * 2 + [(0, 0, beneath, RING_SECOND)])
    upper = words(tables, 2, [(0, 0, three, RING_SECOND)])
    second = words(tables, 1, [(0, 0, upper, RING_SECOND)])
    return [edge_word(CHUNK_A, 0xFFFF, first[0], first[1] - 1, RING_HIT),
            edge_word(CHUNK_B, 0xFFFF, second[0], second[1] - 1, RING_SECOND)]


def late_roots(tables):
    """Two paths of one key behind every stale limit of a low budget, one edge apart from level 1 down."""
    first = chain(tables, 1, rules(tables, [LATE_FIRST], 0x0F10), LATE_FIRST, 1)
    second = chain(tables, 1, rules(tables, [LATE_SECOND], 0x0F11), LATE_SECOND, 1)
    return [edge_word(NO_MATCH, 0xFFFF, first[0], first[1] - 1, LATE_FIRST),
            edge_word(CHUNK_LATE, 0xFFFF, first[0], first[1] - 1, LATE_FIRST),
            edge_word(CHUNK_LATE, 0xFFFF, second[0], second[1] - 1, LATE_SECOND)]


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    tables = Tables()
    tables.allocate(0, 3, at=0)
    roots = [ring_roots(tables), late_roots(tables)]

    for addr, word in enumerate(roots[0]):
        tables.put(0, addr, word)
    tables.put(0, 2, roots[1][2])
    tables.root_count = len(roots[0])
    case.load(0, tables)
    versions = []
    for index, words_of_root in enumerate(roots):
        version = tables.copy()
        for addr, word in enumerate(words_of_root):
            version.put(0, addr, word)
            case.updates.append((index, 0, 0, addr, word))
        version.root_count = len(words_of_root)
        case.updates.append((index, 0, 15, 0, version.root_count))
        versions.append([version])
    case.versions = len(versions)

    def key_with(first):
        chunks = [first]
        while len(chunks) < 8:
            value = rng.getrandbits(16)
            if value != NO_MATCH:
                chunks.append(value)
        return key_of(chunks)

    # set 0: keys A and B of version 0; set 1: the late key and a key that misses at the root
    for key_set, first in ((0, CHUNK_A), (0, CHUNK_B), (1, CHUNK_LATE), (1, CHUNK_OTHER)):
        key = key_with(first)
        case.key(key_set, key, [expect(version, key, strict=True) for version in versions])
    case.notes.append("version 0: key A forks above level 3, key B reads three words there; "
                      "version 1: two late paths of one key")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/slice_late.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
