#!/usr/bin/env python3
"""Writes tests/cases/top_lost.txt, tables whose keys lose their level-7 path to a full queue."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, REG_BANK, Tables, edge_word, rule_word
from acl_gen import Case, key_of
from acl_model import GROUPS, MUST_TIMEOUT, Result, expect

MISS_WORD = 0x7777
GROUP = 2

# Key A forks at level 6 into eight paths to one level-7 node of misses. The
# first path holds the reader until its stale edge, and the other seven fill
# the head register and the six ring entries. Each key B follows A and pushes
# its one level-7 path into the full queue.
FAN_CHILDREN = 8
FAN_LONG = 20
FAN_BOUND = 2600
B_RULE = 2300
A_CHUNK = 0xA700
B_CHUNK = 0xB700
ROOT_CHUNK = 0x9200


def chain(tables, first, last, addr, node, bound):
    """Single don't-care edges at one address from level first to level last, ending in node.

    Equal words in a row need no new staging writes, which keeps the load short.
    """
    for level in range(last, first - 1, -1):
        tables.allocate(level, 1, at=addr)
        tables.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, bound))
        node = (addr, 1)
    return node


def build(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    tables = Tables()
    rule = tables.allocate(8, 1)
    tables.put(8, rule, rule_word(B_RULE, 0x0E01))

    # fan of key A; the misses never match, so their child can be any rule
    long_node = tables.allocate(7, FAN_LONG)
    for index in range(FAN_LONG):
        tables.put(7, long_node + index, edge_word(MISS_WORD, 0xFFFF, rule, 0, FAN_BOUND))
    fan = tables.allocate(6, FAN_CHILDREN, at=0)
    for index in range(FAN_CHILDREN):
        tables.put(6, fan + index, edge_word(0, 0, long_node, FAN_LONG - 1, FAN_BOUND))
    spread = chain(tables, 2, 5, 0, (fan, FAN_CHILDREN), FAN_BOUND)

    # single path of key B
    single = chain(tables, 7, 7, tables.next_free[7], (rule, 1), B_RULE)
    single = chain(tables, 2, 6, tables.next_free[6], single, B_RULE)

    first = tables.allocate(1, 2, at=0)
    tables.put(1, first, edge_word(A_CHUNK, 0xFF00, spread[0], spread[1] - 1, FAN_BOUND))
    tables.put(1, first + 1, edge_word(B_CHUNK, 0xFF00, single[0], single[1] - 1, B_RULE))
    tables.allocate(0, 1, at=0)
    tables.put(0, 0, edge_word(ROOT_CHUNK, 0xFF00, first, 1, 4095))
    tables.root_count = 1

    # the other slices keep ROOT_COUNT 0, so every key misses there
    slices = [Tables() for _ in range(GROUPS)]
    slices[GROUP] = tables
    case.load(GROUP, tables)
    case.loads.sort(key=lambda load: (load[1] == REG_BANK, load[3] >> 32, load[3], load[1], load[2]))

    def key_for(chunk):
        chunks = [ROOT_CHUNK | rng.getrandbits(8), chunk | rng.getrandbits(8)]
        while len(chunks) < LEVELS:
            value = rng.getrandbits(16)
            if value != MISS_WORD:
                chunks.append(value)
        return key_of(chunks)

    # set 0: key A, set 1: key B
    for key_set, chunk in enumerate((A_CHUNK, B_CHUNK)):
        key = key_for(chunk)
        case.key(key_set, key, [expect(slices, key, strict=True)])
    assert [codes for _, _, codes in case.keys] == [[MUST_TIMEOUT], [Result(1, B_RULE, 0x0E01).code()]]

    case.notes.append(f"set 0: key A, set 1: key B, both of slice {GROUP}")
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/top_lost.py " + " ".join(sys.argv[1:])
    case = build(args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
