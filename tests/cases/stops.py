#!/usr/bin/env python3
"""Writes tests/cases/stops.txt, rule_stops.txt and top_stops.txt, visits that stop before their node's last word."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, REG_BANK, RULE_BANK, Tables, edge_word, rule_word
from acl_gen import ALL, Case, key_of, shared_load
from acl_model import GROUPS, MAY_TIMEOUT, MUST_TIMEOUT, _visit, expect, walk

# slice chain: one exact edge a level into one rule
BEST = 100
ACTION = 0x0C64
CHILD = 40
STOP_WORDS = (3, 4, 16)
CONTROL_WORDS = 2
STOP_KINDS = ("invalid", "bound 0")

# rule lists of one pattern, in falling priority
RULE_LISTS = (3, 4, 8)
RULE_STEP = 10

# top: family of keys that every group sees
FAMILY = (0x5A00, 0xFF00)
OTHER_ROOT = (0xAC10, 0xFFF0)
TRIPLE_GROUP = 2
TRIPLE = (900, 890, 880)
STOP_GROUP = 5
STOP_LEVEL = 4
STOP_PRIORITY = 910
# each group's one hit: level, high byte of the key's chunk there, priority. The
# hit of group 6 ties with that of the stop group, which wins as the lower group.
TIE_GROUP = 6
PICKS = {0: (1, 0x11, 950), 3: (7, 0x77, 960), 4: (2, 0x22, 920), TIE_GROUP: (STOP_LEVEL, 0x44, STOP_PRIORITY)}
# root edge of the stop group, which only the keys of set 1 take
STOP_ROOT = (0x5A80, 0xFF80)
TOP_KEYS = 32
# Every top edge carries this bound, the highest priority of the family, so
# that the groups' don't-care edges are one word and are written to all
# slices at once. A loose bound costs no read here, because each chain is
# the group's only path and its best stays 0 until the rule.
TOP_BOUND = 960


def chain(chunks):
    """The key's own edge at every level and its rule, with ROOT_COUNT 1."""
    tables = Tables()
    tables.put(0, 0, edge_word(chunks[0], 0xFFFF, CHILD, 0, BEST))
    for level in range(1, LEVELS):
        tables.put(level, CHILD, edge_word(chunks[level], 0xFFFF, CHILD, 0, BEST))
    tables.put(RULE_BANK, CHILD, rule_word(BEST, ACTION))
    tables.root_count = 1
    return tables


def lengthen(tables, level, words, stop):
    """Declares the node of a level words long; stop is its second word, the rest are zero."""
    first = 0 if level == 0 else CHILD
    if level == 0:
        tables.root_count = words
    else:
        parent = 0 if level == 1 else CHILD
        edge = tables.word(level - 1, parent)
        tables.put(level - 1, parent, edge & ~(0xFF << 40) | (words - 1) << 40)
    tables.put(level, first + 1, stop)
    for offset in range(2, words):
        tables.put(level, first + offset, 0)


def stop_word(tables, level, kind):
    """The node's first word made invalid, or a valid word of bound (priority) 0."""
    first = tables.word(level, 0 if level == 0 else CHILD)
    if kind == "invalid":
        return first & ~(1 << (28 if level == RULE_BANK else 60))
    if level == RULE_BANK:
        return rule_word(0, ACTION ^ 0xFFFF)
    return edge_word(first & 0xFFFF, 0xFFFF, CHILD, 0, 0)


def within_two(tables, key):
    """Words read at each level as the visits stop, where walk() counts on as if no other path raised the best."""
    reads = [0] * (LEVELS + 1)
    _visit(tables, key, 0, 0, tables.root_count, (0, 0), reads)
    return max(reads) <= 2


def add_versions(case, versions, key):
    """Version 0 is loaded; every later one writes what changed since the one before."""
    case.load(0, versions[0])
    for number in range(1, len(versions)):
        before, after = versions[number - 1], versions[number]
        for bank in range(LEVELS + 1):
            for addr, word in sorted(after.banks[bank].items()):
                if before.banks[bank].get(addr) != word:
                    case.updates.append((number, 0, bank, addr, word))
        if before.root_count != after.root_count:
            case.updates.append((number, 0, REG_BANK, 0, after.root_count))
    case.versions = len(versions)
    codes = []
    for tables in versions:
        assert within_two(tables, key)
        code = expect([tables], key, strict=True)
        assert not code & (MAY_TIMEOUT | MUST_TIMEOUT)
        codes.append(code)
    case.key(0, key, codes)
    return codes


def case_stops(args, rng, case):
    """Case 1: the root of three words stops at its unused word 1, then the same stop at every level."""
    chunks = [rng.getrandbits(16) for _ in range(LEVELS)]
    key = key_of(chunks)
    first = chain(chunks)
    lengthen(first, 0, 3, 0)
    versions = [first]
    names = ["root of 3, zero word"]
    for level in range(LEVELS + 1):
        for words in STOP_WORDS:
            for kind in STOP_KINDS:
                tables = chain(chunks)
                lengthen(tables, level, words, stop_word(tables, level, kind))
                versions.append(tables)
                names.append(f"level {level}, {words} words, {kind}")
    for level in (0, RULE_BANK):
        tables = chain(chunks)
        lengthen(tables, level, CONTROL_WORDS, stop_word(tables, level, "invalid"))
        versions.append(tables)
        names.append(f"level {level}, {CONTROL_WORDS} words, invalid")
    codes = add_versions(case, versions, key)
    assert codes == [1 << 28 | BEST << 16 | ACTION] * len(versions)
    case.notes.append("level 8 is the rule list")
    case.notes.extend(f"version {number}: {name}" for number, name in enumerate(names))


def case_rule_stops(args, rng, case):
    """Case 2: ROOT_COUNT 1 and a rule list of one pattern that stops at its second rule."""
    chunks = [rng.getrandbits(16) for _ in range(LEVELS)]
    key = key_of(chunks)
    versions = []
    for count in RULE_LISTS:
        tables = chain(chunks)
        lengthen(tables, RULE_BANK, count, 0)
        for index in range(count):
            tables.put(RULE_BANK, CHILD + index, rule_word(BEST - RULE_STEP * index, ACTION + index))
        versions.append(tables)
    codes = add_versions(case, versions, key)
    assert codes == [1 << 28 | BEST << 16 | ACTION] * len(versions)
    case.notes.extend(f"version {number}: {count} rules" for number, count in enumerate(RULE_LISTS))


def family_chain(rules, pick=None):
    """The family's root edge and one edge a level down to a rule list, all at address 0."""
    tables = Tables()
    tables.put(0, 0, edge_word(FAMILY[0], FAMILY[1], 0, 0, TOP_BOUND))
    for level in range(1, LEVELS):
        value, mask = (0, 0)
        if pick is not None and pick[0] == level:
            value, mask = pick[1] << 8, 0xFF00
        count = len(rules) - 1 if level == LEVELS - 1 else 0
        tables.put(level, 0, edge_word(value, mask, 0, count, TOP_BOUND))
    for index, (priority, action) in enumerate(rules):
        tables.put(RULE_BANK, index, rule_word(priority, action))
    tables.root_count = 1
    return tables


def stop_group():
    """The family chain with a level-4 node of three words whose word 1 is invalid, behind its own root edge."""
    _, high, _ = PICKS[TIE_GROUP]
    tables = family_chain([(STOP_PRIORITY, STOP_GROUP << 12 | STOP_PRIORITY)], (STOP_LEVEL, high))
    tables.put(0, 0, edge_word(STOP_ROOT[0], STOP_ROOT[1], 0, 0, TOP_BOUND))
    tables.put(STOP_LEVEL - 1, 0, edge_word(0, 0, 0, 2, TOP_BOUND))
    picked = tables.word(STOP_LEVEL, 0)
    tables.put(STOP_LEVEL, 1, picked & ~(1 << 60))
    tables.put(STOP_LEVEL, 2, 0)
    return tables


def triple_group():
    """Three rules of one pattern, reached by the root's word 1 after a word that no key takes."""
    tables = family_chain([(priority, TRIPLE_GROUP << 12 | priority) for priority in TRIPLE])
    tables.put(0, 1, tables.word(0, 0))
    tables.put(0, 0, edge_word(OTHER_ROOT[0], OTHER_ROOT[1], 0, 0, TOP_BOUND))
    tables.root_count = 2
    return tables


def case_top_stops(args, rng, case):
    """Group 2 holds three rules of one pattern, group 5 a level-4 node that stops at word 1."""
    slices = [Tables() for _ in range(GROUPS)]
    for group, (level, high, priority) in PICKS.items():
        slices[group] = family_chain([(priority, group << 12 | priority)], (level, high))
    slices[TRIPLE_GROUP] = triple_group()
    slices[STOP_GROUP] = stop_group()
    shared_load(case, slices, root=False)
    case.loads.append((ALL, REG_BANK, 0, 1))
    for group, tables in enumerate(slices):
        if tables.root_count != 1:
            case.loads.append((group, REG_BANK, 0, tables.root_count))

    # Each key takes each pick's high byte or another at random. Only the
    # keys of set 1 pass the root of the stop group.
    picked = [high for _, high, _ in PICKS.values()]
    for key_set in range(2):
        for index in range(TOP_KEYS):
            chunks = [FAMILY[0] | key_set << 7 | rng.getrandbits(7)] + [rng.getrandbits(16) for _ in range(LEVELS - 1)]
            for position, (level, high, _) in enumerate(PICKS.values()):
                if (index >> position) & 1:
                    chunks[level] = high << 8 | rng.getrandbits(8)
                else:
                    while chunks[level] >> 8 in picked:
                        chunks[level] = rng.getrandbits(16)
            key = key_of(chunks)
            assert all(within_two(tables, key) for tables in slices)
            assert walk(slices[TRIPLE_GROUP], key).result.priority == TRIPLE[0]
            assert (walk(slices[STOP_GROUP], key).reads[STOP_LEVEL] == 2) == (key_set == 1)
            code = expect(slices, key, strict=True)
            assert code >> 28 == 1
            case.key(key_set, key, [code])
    case.notes.append(f"every key reads two of the three rules {TRIPLE} of group {TRIPLE_GROUP}; the keys of set 1"
                      f" also stop at word 1 of the level-{STOP_LEVEL} node of group {STOP_GROUP}")


CASES = {"stops": case_stops, "rule_stops": case_rule_stops, "top_stops": case_top_stops}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 tests/cases/stops.py " + " ".join(sys.argv[1:])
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
