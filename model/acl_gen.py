#!/usr/bin/env python3
"""Writes the testbench inputs in tests/cases/ from the compiler and the model."""

import argparse
import random
import sys

from acl_compile import (LEVELS, REG_BANK, Rule, Tables, chunk, compile_rules,
                         compile_subtree, decode_edge, edge_word, rule_word)
from acl_model import GROUPS, MAY_TIMEOUT, MUST_TIMEOUT, TopModel, expect, walk

ALL = 8
RULE_BANK_NUMBER = 8
TIMED_EDGES = 24
RACE_TOP = 4094
DEEP_LEVELS = (4, 6, 7)
TOP_TIMED_EDGES = 22
TOP_TIMED_KEYS = (12, 13, 14, 15)
ROOT_VALUES = (0x0A01, 0x0A02, 0x0A04, 0x0B07)
TIMED_TOP = 3500
SHIFT = [112 - 16 * level for level in range(LEVELS)]

# root prefixes shared by the groups, pairwise disjoint, so keys walk into several groups
ROOT_POOL = [(0x0A00, 0xFF00), (0xC0A8, 0xFFFF), (0xAC10, 0xFFF0), (0x6400, 0xFFC0),
             (0x8000, 0xF000), (0x2000, 0xE000)]


def pattern(chunks):
    """128-bit value and mask from eight (value, mask) chunks."""
    value = mask = 0
    for level, (chunk_value, chunk_mask) in enumerate(chunks):
        value |= (chunk_value & chunk_mask) << SHIFT[level]
        mask |= chunk_mask << SHIFT[level]
    return value, mask


def key_of(chunks):
    key = 0
    for level, chunk_value in enumerate(chunks):
        key |= (chunk_value & 0xFFFF) << SHIFT[level]
    return key


def prefix_mask(length):
    return (0xFFFF << (16 - length)) & 0xFFFF


class Case:
    def __init__(self, command):
        self.command = command
        self.loads = []
        self.updates = []
        self.versions = 1
        self.keys = []
        self.patterns = []
        self.notes = []

    def load(self, target, tables, root=True):
        for bank, addr, word in tables.writes():
            self.loads.append((target, bank, addr, word))
        if root:
            self.loads.append((target, REG_BANK, 0, tables.root_count))

    def key(self, key_set, key, codes):
        self.keys.append((key_set, key, codes))

    def write(self, out):
        out.write(f"# {self.command}\n")
        for note in self.notes:
            out.write(f"# {note}\n")
        out.write(f"V {self.versions}\n")
        for target, bank, addr, word in self.loads:
            out.write(f"L {target} {bank} {addr} {word:016x}\n")
        for version, target, bank, addr, word in self.updates:
            out.write(f"U {version} {target} {bank} {addr} {word:016x}\n")
        for offset, searched in self.patterns:
            out.write(f"P {offset} {int(searched)}\n")
        for key_set, key, codes in self.keys:
            out.write(f"K {key_set} {key:032x} " + " ".join(f"{code:08x}" for code in codes) + "\n")


def shared_load(case, slices, root=True):
    """Loads that write a word once to every slice (WTARGET bit 15) where most slices agree.

    A slice that never uses an address gets the shared word too, so the model's
    tables take it as well.
    """
    places = sorted({(bank, addr) for tables in slices for bank in range(LEVELS + 1)
                     for addr in tables.banks[bank]})
    common = []
    own = []
    for bank, addr in places:
        words = [tables.banks[bank].get(addr) for tables in slices]
        present = [word for word in words if word is not None]
        shared_word = max(sorted(set(present)), key=present.count)
        if present.count(shared_word) > 1:
            common.append((ALL, bank, addr, shared_word))
            for tables in slices:
                tables.banks[bank].setdefault(addr, shared_word)
            words = [None if word == shared_word else word for word in words]
        own.extend((group, bank, addr, word) for group, word in enumerate(words) if word is not None)

    # runs of equal high halves need one WDATA_HI write
    def order(load):
        target, bank, addr, word = load
        return (bank >= RULE_BANK_NUMBER, word >> 32, bank, addr, target)

    case.loads.extend(sorted(common, key=order) + sorted(own, key=order))
    if root:
        counts = {tables.root_count for tables in slices}
        if len(counts) == 1:
            case.loads.append((ALL, REG_BANK, 0, counts.pop()))
        else:
            for group, tables in enumerate(slices):
                case.loads.append((group, REG_BANK, 0, tables.root_count))


# narrow groups

def random_chunk(rng):
    kind = rng.random()
    if kind < 0.4:
        return rng.getrandbits(16), 0xFFFF
    if kind < 0.8:
        mask = prefix_mask(rng.randint(4, 15))
        return rng.getrandbits(16) & mask, mask
    return 0, 0


def disjoint_pair(rng):
    """Two chunk patterns that no key matches both of."""
    first = prefix_mask(rng.randint(2, 16))
    second = prefix_mask(rng.randint(2, 16))
    value = rng.getrandbits(16)
    pivot = 15 - rng.randrange(min(16 - (first ^ 0xFFFF).bit_length(),
                                   16 - (second ^ 0xFFFF).bit_length()))
    other = rng.getrandbits(16) & ~(1 << pivot) | (~value & (1 << pivot))
    return [(value & first, first), (other & second, second)]


def narrow_rules(rng, roots, branch, priorities):
    """Rules whose trie has one or two disjoint edges per node.

    A key then visits one node of at most two words at each level, which keeps every
    search within the two-edge limit.
    """
    rules = []

    def grow(level, chunks):
        if level == LEVELS:
            value, mask = pattern(chunks)
            rules.append(Rule(value, mask, priorities.pop(), rng.getrandbits(16)))
            return
        if rng.random() < branch:
            options = disjoint_pair(rng)
        else:
            options = [random_chunk(rng)]
        for option in options:
            grow(level + 1, chunks + [option])

    for root in roots:
        grow(1, [root])
    return rules


def narrow_group(rng, root_edges=2, branch=0.2, low=1, high=3999, size=(5, 9)):
    while True:
        priorities = rng.sample(range(low, high + 1), 64)
        roots = rng.sample(ROOT_POOL, root_edges)
        rules = narrow_rules(rng, roots, branch, priorities)
        if size[0] <= len(rules) <= size[1]:
            return rules


def shared_groups(rng, size=(8, 14), short_roots=(3,), high=250, own_misses=1):
    """Eight groups on one narrow trie, as (rules, slices).

    Every word is shared except the rule words that groups own and the root
    count, which is 1 in short_roots. Each rule is owned by one group, which
    holds it at a higher priority and so decides the keys that reach it; the
    owners go round the groups. Priorities are multiples of 16, and the shared
    rule word sits 15 below the bound, so each group's words stay unique and
    below their bounds.
    """
    rules = narrow_group(rng, size=size, low=10, high=high)
    rules = [Rule(rule.value, rule.mask, rule.priority * 16, rule.action) for rule in rules]
    tables = compile_rules(rules)
    addresses = sorted(tables.banks[8])
    for addr in addresses:
        word = tables.banks[8][addr]
        tables.put(8, addr, rule_word((word & 0xFFF) - 15, word >> 12 & 0xFFFF))
    owners = {}
    first = rng.randrange(GROUPS)
    for position, addr in enumerate(rng.sample(addresses, len(addresses))):
        owners[addr] = (first + position) % GROUPS
    slices = []
    for group in range(GROUPS):
        own = tables.copy()
        for addr in addresses:
            if owners[addr] == group:
                bound = (own.banks[8][addr] & 0xFFF) + 15
                own.put(8, addr, rule_word(bound - rng.randrange(8), rng.getrandbits(16)))
        for addr in rng.sample(addresses, own_misses):
            if owners[addr] != group:
                own.put(8, addr, rule_word(0, 0, valid=0))
        if group in short_roots:
            own.root_count = 1
        slices.append(own)
    return rules, slices


def keys_for(rng, groups, count, miss_share=0.25):
    keys = []
    for _ in range(count):
        rules = rng.choice([rules for rules in groups if rules])
        rule = rng.choice(rules)
        key = (rule.value & rule.mask) | (rng.getrandbits(128) & ~rule.mask)
        if rng.random() < miss_share:
            level = rng.randrange(LEVELS)
            key ^= 1 << (SHIFT[level] + rng.randrange(16))
        keys.append(key)
    return keys


def check_narrow(slices, keys):
    for key in keys:
        for tables in slices:
            found = walk(tables, key)
            if not found.within_limit():
                raise SystemExit(f"key {key:032x} reads {found.reads}")


def prepend_root(tables, word):
    """Put a new first root edge ahead of the compiled ones (bank 0 holds only the root)."""
    for addr in range(tables.root_count, 0, -1):
        tables.put(0, addr, tables.word(0, addr - 1))
    tables.put(0, 0, word)
    tables.root_count += 1
    tables.next_free[0] = tables.root_count


def wide_root(tables, values, top, action):
    """A root of len(values) exact edges; the first three lead to rules, the rest to a dead end."""
    dead_end = None
    for index, value in enumerate(values):
        bound = top - 10 * index
        if index < 3:
            rule_value, rule_mask = pattern([(value, 0xFFFF), (0x0100 << index, 0xFF00)] + [(0, 0)] * 6)
            child = compile_subtree(tables, 1, [Rule(rule_value, rule_mask, bound, action | index)])
        else:
            if dead_end is None:
                dead_end = (tables.allocate(1, 1), 1)
                tables.put(1, dead_end[0], edge_word(0xFFFF, 0xFFFF, 0, 0, 1))
            child = dead_end
        tables.put(0, index, edge_word(value, 0xFFFF, child[0], child[1] - 1, bound))
    tables.root_count = len(values)


# cases

def case_workload(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    rules, slices = shared_groups(rng, size=(10, 16))
    shared_load(case, slices)
    keys = keys_for(rng, [rules], args.keys)
    check_narrow(slices, keys)
    for key in keys:
        case.key(0, key, [expect(slices, key)])
    return case


FAMILIES = [(0, {0: 1500, 1: 1500}), (1, {1: 1510, 2: 1510}), (2, {2: 1520, 3: 1520}),
            (3, {3: 1530, 4: 1530}), (4, {4: 1540, 5: 1540}), (5, {5: 1550, 6: 1550}),
            (6, {6: 1560, 7: 1560}), (7, {0: 1570, 7: 1570}), (8, {1: 1580, 6: 1580}),
            (9, {2: 1590, 5: 1590, 7: 1590}), (10, {0: 1600, 7: 1601}),
            (11, {1: 1610, 6: 1615}), (12, {3: 1620})]
WIDE_TOP = 270


def tie_tables(group):
    """Tie families, the overflow node and the wide hit of the merge case.

    Every group lays out the same words, so only the rule words, the root count
    and one level-1 edge differ between groups.
    """
    tables = Tables()
    # overflow node and its child, at the top of banks 2 and 3
    overflow_addr, overflow_words = 216, 40
    leaf_addr = 253
    for index in range(overflow_words):
        mask = 0xFFFF - index
        tables.put(2, overflow_addr + index, edge_word(0x5A5A & mask, mask, leaf_addr, 2, 3990 - index))
    for index in range(3):
        tables.put(3, leaf_addr + index, edge_word(0x1111 * (index + 1), 0xFFFF, 0, 0, 3900 - index))

    # families: a chain of don't-care edges to one level-7 node, whose edge picks the family
    tables.allocate(0, 2, at=0)
    family_node = tables.allocate(7, len(FAMILIES))
    for offset, (family, members) in enumerate(FAMILIES):
        rule = tables.allocate(8, 1)
        if group in members:
            tables.put(8, rule, rule_word(members[group], 0x7000 | family << 4 | group))
        else:
            tables.put(8, rule, rule_word(0, 0, valid=0))
        bound = max(members.values())
        tables.put(7, family_node + offset, edge_word(family, 0xFFFF, rule, 0, bound))
    chain = (family_node, len(FAMILIES))
    top = max(max(members.values()) for family, members in FAMILIES)
    for level in range(6, 0, -1):
        addr = tables.allocate(level, 1)
        tables.put(level, addr, edge_word(0, 0, chain[0], chain[1] - 1, top))
        chain = (addr, 1)

    # wide hit, one rule per group below a shared chain
    wide_value, wide_mask = pattern([(0xE000, 0xFF00)] + [(0, 0)] * 6 + [(0, 0x8000)])
    wide_child = compile_subtree(tables, 2, [Rule(wide_value, wide_mask, WIDE_TOP, 0)])
    wide_rule = max(tables.banks[8])
    tables.put(8, wide_rule, rule_word(200 + 10 * group, 0xE000 | group))
    wide_node = tables.allocate(1, 2)
    tables.put(1, wide_node, edge_word(0xA000 | group << 4, 0xFFFF, overflow_addr,
                                       overflow_words - 1, 3990))
    tables.put(1, wide_node + 1, edge_word(0, 0, wide_child[0], wide_child[1] - 1, WIDE_TOP))
    assert tables.next_free[2] <= overflow_addr and tables.next_free[3] <= leaf_addr
    tables.put(0, 0, edge_word(0xE000, 0xFF00, wide_node, 1, 3990))
    tables.put(0, 1, edge_word(0x7E00, 0xFFFF, chain[0], 0, top))
    tables.root_count = 2
    return tables, [family for family, members in FAMILIES]


def case_merge(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    slices = []
    for group in range(GROUPS):
        tables, families = tie_tables(group)
        slices.append(tables)
    shared_load(case, slices)

    # spacing keys: wide hits, deep misses and root misses, all within the limit
    model = TopModel()
    offsets = [0, 1, 2, 4, 5, 6, 7, 10, 12, 13, 15, 16, 17, 18, 19, 20, 23, 25, 26, 27]
    for offset in offsets:
        case.patterns.append((offset, model.searched(offset)))
    for index in range(24):
        rest = [rng.getrandbits(16) for _ in range(6)]
        kind = index % 3
        if kind == 0:
            chunks = [0xE0F0 | index % 16, 0xB000 | rng.getrandbits(12)] + rest[:5] + [rest[5] & 0x7FFF]
        elif kind == 1:
            chunks = [0xE0F0 | index % 16, 0xB000 | rng.getrandbits(12)] + rest[:5] + [rest[5] | 0x8000]
        else:
            chunks = [0x1200 | index] + [rng.getrandbits(16)] + rest
        key = key_of(chunks)
        found = [walk(tables, key) for tables in slices]
        assert all(item.within_limit() for item in found)
        case.key(0, key, [expect(slices, key)])

    # priority ties, each key alone
    for family in families:
        key = key_of([0x7E00] + [rng.getrandbits(16) for _ in range(6)] + [family])
        case.key(1, key, [expect(slices, key, strict=True)])

    # one slice overflows while the others hit
    for group in range(GROUPS):
        key = key_of([0xE000 | rng.getrandbits(8), 0xA000 | group << 4, 0x5A5A, 0x0000,
                      rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16), 0x0001])
        code = expect(slices, key)
        assert code == MUST_TIMEOUT
        case.key(2, key, [code])
    return case


def case_trie(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    case.versions = 3
    rules, slices = shared_groups(rng, size=(5, 7), short_roots=(), high=180)

    # Every slice gets the same special nodes at the same addresses, and only
    # the roots of slices 1, 4 and 5 lead into them.
    # slice 1: exact root edges into the level-1 nodes of the shared trie
    below = [slices[1].word(0, index) & ~0xFFFFFFFF for index in (0, 0, 1, 1)]
    root_words = [word | edge_word(value, 0xFFFF, 0, 0, 0, valid=0) for word, value in zip(below, ROOT_VALUES)]

    # slice 4: a hit that prunes a queued path. Three paths (H, C, A) run one behind the
    # other to level 7, where C reads a few words and A waits behind it with a node of
    # 16 words; the hit of H must drop A before it is read in full, or the key times out.
    forks = []
    for tables in slices:
        chains = []
        for name, bound, words in (("h", 3000, 1), ("c", 2500, 4), ("a", 2000, 16)):
            if name == "h":
                rule_value, rule_mask = pattern([(0x0D00, 0xFF00), (0x0001, 0xFFFF)] + [(0, 0)] * 6)
                node = compile_subtree(tables, 2, [Rule(rule_value, rule_mask, bound, 0xD001)])
            else:
                leaf = tables.allocate(7, words)
                for index in range(words):
                    tables.put(7, leaf + index, edge_word(0x7700 + index, 0xFFFF, 0, 0, bound - 1 - index))
                node = (leaf, words)
                for level in range(6, 1, -1):
                    addr = tables.allocate(level, 1)
                    tables.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, bound))
                    node = (addr, 1)
            chains.append((node, bound))
        fork = tables.allocate(1, 3)
        for position, ((node, bound), mask) in enumerate(zip(chains, (0xFFFF, 0xFFF0, 0xFF00))):
            tables.put(1, fork + position, edge_word(0x0001 & mask, mask, node[0], node[1] - 1, bound))
        forks.append(edge_word(0x0D00, 0xFF00, fork, 2, 3000))

    # slice 5: visits of 16 and 24 words, the first 16 words shared by both
    visits = []
    for tables in slices:
        node = tables.allocate(2, 24)
        for index in range(24):
            tables.put(2, node + index, edge_word(0x4400 + index, 0xFFFF, 0, 0, 1899 - index))
        long_fork = tables.allocate(1, 2)
        tables.put(1, long_fork, edge_word(0x1600, 0xFFFF, node, 15, 1900))
        tables.put(1, long_fork + 1, edge_word(0x2400, 0xFFFF, node, 23, 1899))
        visits.append(edge_word(0x0F00, 0xFF00, long_fork, 1, 1900))

    # slice 1 ends its root with an invalid word, so a root count of 256 reads five words
    for index, word in enumerate(root_words + [edge_word(0, 0, 0, 0, 0, valid=0)]):
        slices[1].put(0, index, word)
    slices[1].root_count = 256
    for group, first in ((4, forks[4]), (5, visits[5])):
        second = slices[group].word(0, 0)
        slices[group].put(0, 0, first)
        slices[group].put(0, 1, second)
        slices[group].root_count = 2
    shared_load(case, slices)

    # version 1: the root of three edges; version 2: slice 1 empty for the traffic
    case.updates.append((1, 1, REG_BANK, 0, 3))
    case.updates.append((2, 1, REG_BANK, 0, 0))
    versions = []
    for count in (256, 3, 0):
        copy = [tables.copy() for tables in slices]
        copy[1].root_count = count
        versions.append(copy)

    def codes(key, strict=True):
        return [expect(version, key, strict) for version in versions]

    # set 0: root keys of slice 1, alone, each following a rule below its level-1 node
    for index, value in enumerate(ROOT_VALUES + (0x0A03, 0x0BFF)):
        below = decode_edge(slices[0].word(0, (0, 0, 1, 1, 0, 1)[index]))
        under = [rule for rule in rules
                 if (chunk(rule.value, 0), chunk(rule.mask, 0)) == (below["value"], below["mask"])]
        for rule in rng.sample(under, len(under)):
            key = (rule.value & rule.mask) | (rng.getrandbits(128) & ~rule.mask)
            key = key & ~(0xFFFF << 112) | value << 112
            if index >= len(ROOT_VALUES) or walk(slices[1], key).result.hit:
                break
        case.key(0, key, codes(key))

    # set 1: the fork of slice 4, alone
    key = key_of([0x0D00 | rng.getrandbits(8), 0x0001] + [rng.getrandbits(16) for _ in range(5)] + [0x0000])
    case.key(1, key, codes(key))

    # set 2: long visits of slice 5 (16 and 32 words)
    for chunk1 in (0x1600, 0x2400):
        key = key_of([0x0F00 | rng.getrandbits(8), chunk1, 0x0000] + [rng.getrandbits(16) for _ in range(5)])
        case.key(2, key, codes(key, strict=False))

    # set 3: traffic within the limit for version 2
    # (a key that strays into the fork of slice 4 reads three words there, so it is left out)
    traffic = [key for key in keys_for(rng, [rules], 112)
               if all(walk(tables, key).within_limit() for tables in versions[2])][:96]
    for key in traffic:
        case.key(3, key, codes(key, strict=False))
    return case


def relink_update(rng, tables, rules, group):
    """One visible update of a narrow group, as (words to write, tables after)."""
    after = tables.copy()
    kind = rng.choice(["action", "rule", "pattern"])
    rule_words = sorted(tables.banks[8])
    if kind == "action":
        addr = rng.choice(rule_words)
        word = tables.banks[8][addr] ^ (rng.getrandbits(16) << 12 | 1 << 12)
        after.put(8, addr, word)
        return [(8, addr, word)], after
    # a level-7 edge whose rule list moves or whose chunk changes
    addr = rng.choice(sorted(tables.banks[7]))
    old = tables.banks[7][addr]
    if kind == "rule":
        new_addr = after.allocate(8, 1)
        priority = (old >> 48) & 0xFFF
        word = rule_word(priority, rng.getrandbits(16))
        after.put(8, new_addr, word)
        edge = old & ~(0xFFFF << 32) | new_addr << 32
        after.put(7, addr, edge)
        return [(8, new_addr, word), (7, addr, edge)], after
    mask = (old >> 16) & 0xFFFF
    value = old & 0xFFFF
    if mask == 0:
        return relink_update(rng, tables, rules, group)
    bit = rng.choice([index for index in range(16) if mask >> index & 1])
    siblings = [word for other, word in tables.banks[7].items() if other != addr]
    edge = old ^ (1 << bit)
    for sibling in siblings:
        sibling_mask = (sibling >> 16) & 0xFFFF
        if ((sibling ^ edge) & 0xFFFF & sibling_mask & mask) == 0 and sibling_mask & mask:
            return relink_update(rng, tables, rules, group)
    after.put(7, addr, edge)
    return [(7, addr, edge)], after


def case_writes(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    rules, slices = shared_groups(rng, size=(5, 9))
    shared_load(case, slices)
    versions = [slices]
    order = [group for _ in range(2) for group in range(GROUPS)]
    # two of the steps write one rule word to every slice
    order.insert(5, ALL)
    order.insert(14, ALL)
    for step, group in enumerate(order, start=1):
        version = list(versions[-1])
        if group == ALL:
            addr = rng.choice([addr for addr, word in sorted(version[0].banks[8].items()) if word >> 28 & 1])
            word = version[0].banks[8][addr] ^ (rng.getrandbits(16) << 12 | 1 << 12)
            version = [tables.copy() for tables in version]
            for tables in version:
                tables.put(8, addr, word)
            case.updates.append((step, ALL, 8, addr, word))
        else:
            words, after = relink_update(rng, versions[-1][group], rules, group)
            for bank, addr, word in words:
                case.updates.append((step, group, bank, addr, word))
            version[group] = after
        versions.append(version)
    case.versions = len(versions)
    keys = keys_for(rng, [rules], 160, miss_share=0.1)
    for version in versions:
        check_narrow(version, keys)
    for key in keys:
        case.key(0, key, [expect(version, key) for version in versions])
    return case


def case_reset(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    case.versions = 2
    rules, slices = shared_groups(rng, size=(6, 9), short_roots=(), high=240, own_misses=0)

    # slice 6 gets a first root edge that flips between two chains (A and B)
    toggle = slices[6]
    words = {}
    for name, first, second, priority in (("a", 0x1111, 0xAAAA, 4000), ("b", 0x2222, 0xBBBB, 4001)):
        value, mask = pattern([(first, 0xFFFF), (second, 0xFFFF)] + [(0, 0)] * 6)
        node = compile_subtree(toggle, 1, [Rule(value, mask, priority, 0x600 | ord(name))])
        words[name] = edge_word(first, 0xFFFF, node[0], node[1] - 1, priority)
    toggle.put(0, 0, words["a"])
    shared_load(case, slices, root=False)
    case.loads.append((ALL, REG_BANK, 0, 2))
    case.updates.append((0, 6, 0, 0, words["a"]))
    case.updates.append((1, 6, 0, 0, words["b"]))
    version_b = [tables.copy() for tables in slices]
    version_b[6].put(0, 0, words["b"])
    versions = [slices, version_b]

    # set 0: the four keys that tell A, B and the two half words apart
    for first, second in ((0x1111, 0xAAAA), (0x2222, 0xBBBB), (0x2222, 0xAAAA), (0x1111, 0xBBBB)):
        key = key_of([first, second] + [rng.getrandbits(16) for _ in range(6)])
        case.key(0, key, [expect(version, key, strict=True) for version in versions])

    # set 1: traffic within the limit
    keys = keys_for(rng, [rules], 96)
    for version in versions:
        check_narrow(version, keys)
    for key in keys:
        case.key(1, key, [expect(version, key) for version in versions])
    return case


def case_budget(args):
    """One shared trie and, ahead of its root, a chain to a level-7 node of timed edges."""
    rng = random.Random(args.seed)
    case = Case(args.command)
    rules, slices = shared_groups(rng, size=(5, 7), short_roots=tuple(range(GROUPS)), high=200,
                                  own_misses=0)
    for tables in slices:
        # only the edges of the timed keys lead to a rule, the others are never followed
        timed = tables.allocate(7, TOP_TIMED_EDGES)
        for index in range(TOP_TIMED_EDGES):
            rule = (0, 1)
            if index in TOP_TIMED_KEYS:
                rule = compile_subtree(tables, LEVELS, [Rule(0, 0, TIMED_TOP - index, 0x7A00 | index)])
            tables.put(7, timed + index, edge_word(0x7700 + index, 0xFFFF, rule[0], 0, TIMED_TOP - index))
        chain = (timed, TOP_TIMED_EDGES)
        for level in range(6, 0, -1):
            addr = tables.allocate(level, 1)
            tables.put(level, addr, edge_word(0, 0, chain[0], chain[1] - 1, TIMED_TOP))
            chain = (addr, 1)
        prepend_root(tables, edge_word(0x0F00, 0xFF00, chain[0], 0, TIMED_TOP))
    shared_load(case, slices)

    # set 0: traffic within the limit; set 1: the timed keys, alone
    keys = keys_for(rng, [rules], 64)
    check_narrow(slices, keys)
    for key in keys:
        case.key(0, key, [expect(slices, key)])
    for index in TOP_TIMED_KEYS:
        key = key_of([0x0F00] + [rng.getrandbits(16) for _ in range(6)] + [0x7700 + index])
        case.key(1, key, [expect(slices, key, strict=True)])
    return case


def overlapping_rules(rng, count):
    """Rules whose chunks are exact, a 4-bit prefix or don't care, so nodes hold
    several edges and keys follow more than one path."""
    priorities = rng.sample(range(40, 4096), count - 6) + [1, 2, 3, 5, 9, 17]
    rules = []
    for priority in priorities:
        chunks = []
        for level in range(LEVELS):
            kind = rng.random()
            if kind < 0.3:
                chunks.append((0, 0))
            elif kind < 0.6:
                chunks.append((rng.choice((0x1234, 0x5678)), 0xFFFF))
            else:
                chunks.append((rng.choice((0x1000, 0x5000)), 0xF000))
        value, mask = pattern(chunks)
        rules.append(Rule(value, mask, priority, rng.getrandbits(16)))
    return rules


def case_stress(args):
    """One group of overlapping rules, for searches that back up every queue."""
    rng = random.Random(args.seed)
    case = Case(args.command)
    rules = overlapping_rules(rng, args.rules)
    tables = compile_rules(rules)
    case.load(0, tables)
    for key in keys_for(rng, [rules], args.keys, miss_share=0.2):
        case.key(0, key, [expect([tables], key)])
    for key in keys_for(rng, [rules], 40, miss_share=0.2):
        case.key(1, key, [expect([tables], key, strict=True)])
    return case


def case_paths(args):
    """Overlapping rules in every group, each rule decided by the group that owns it."""
    rng = random.Random(args.seed)
    case = Case(args.command)
    rules = overlapping_rules(rng, args.rules)
    rules = [Rule(rule.value, rule.mask, 16 * (index + 10) + rng.randrange(16), rule.action)
             for index, rule in enumerate(rules)]
    tables = compile_rules(rules)
    addresses = sorted(tables.banks[8])
    for addr in addresses:
        word = tables.banks[8][addr]
        tables.put(8, addr, rule_word((word & 0xFFF) - 8 - rng.randrange(8), word >> 12 & 0xFFFF))
    slices = [tables.copy() for _ in range(GROUPS)]
    for position, addr in enumerate(rng.sample(addresses, len(addresses))):
        word = tables.banks[8][addr]
        slices[position % GROUPS].put(8, addr, rule_word((word & 0xFFF) + 4, rng.getrandbits(16)))

    # Race: path A waits behind five misses at level 2 and leads to the best
    # rule, which group k alone holds for key k. Path B, one below it, hits
    # first, so a bound that loses a bit anywhere on A's way lets B prune A.
    for group, tables in enumerate(slices):
        rules_k = [tables.allocate(8, 1) for _ in range(GROUPS)]
        for owner, addr in enumerate(rules_k):
            valid = owner == group
            tables.put(8, addr, rule_word(RACE_TOP if valid else 0, 0xA000 | owner, valid=int(valid)))
        last = tables.allocate(7, GROUPS)
        for owner, addr in enumerate(rules_k):
            tables.put(7, last + owner, edge_word(owner, 0xFFFF, addr, 0, RACE_TOP))
        node = (last, GROUPS)
        for level in range(6, 2, -1):
            addr = tables.allocate(level, 1)
            tables.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, RACE_TOP))
            node = (addr, 1)
        slow = tables.allocate(2, 6)
        for index in range(5):
            tables.put(2, slow + index, edge_word(0x1111 * (index + 1), 0xFFFF, 0, 0, RACE_TOP))
        tables.put(2, slow + 5, edge_word(0, 0, node[0], 0, RACE_TOP))
        other = compile_subtree(tables, 2, [Rule(0, 0, RACE_TOP - 1, 0xB000)])
        fork = tables.allocate(1, 2)
        tables.put(1, fork, edge_word(0, 0, slow, 5, RACE_TOP))
        tables.put(1, fork + 1, edge_word(0, 0, other[0], other[1] - 1, RACE_TOP - 1))
        prepend_root(tables, edge_word(0xFA00, 0xFF00, fork, 1, RACE_TOP))
    shared_load(case, slices)

    # set 0: keys at falling spacings; set 1: keys alone; set 2: the race keys, alone
    for key in keys_for(rng, [rules], args.keys, miss_share=0.2):
        case.key(0, key, [expect(slices, key)])
    for key in keys_for(rng, [rules], 16, miss_share=0.1):
        case.key(1, key, [expect(slices, key, strict=True)])
    for owner in range(GROUPS):
        key = key_of([0xFA00 | rng.getrandbits(8), rng.getrandbits(16), 0]
                     + [rng.getrandbits(16) for _ in range(4)] + [owner])
        case.key(2, key, [expect(slices, key, strict=True)])
    return case


def case_slice(args):
    """Tables of one group for the slice bench, as versions that the bench loads in turn."""
    rng = random.Random(args.seed)
    case = Case(args.command)
    rules = narrow_group(rng, root_edges=1, branch=0.35, high=1999, size=(8, 16))
    tables = compile_rules(rules)

    # long visits of 16 and 32 words under a second root edge
    nodes = {}
    for size, top in ((16, 3900), (32, 3899)):
        nodes[size] = tables.allocate(2, size)
        for index in range(size):
            tables.put(2, nodes[size] + index, edge_word(0x4400 + index, 0xFFFF, 0, 0, top - index))
    # overflow: 40 edges that all match the key, each into a node of three misses
    overflow = tables.allocate(2, 40)
    misses = tables.allocate(3, 3)
    for index in range(40):
        mask = 0xFFFF - index
        tables.put(2, overflow + index, edge_word(0x5A5A & mask, mask, misses, 2, 3898 - index))
    for index in range(3):
        tables.put(3, misses + index, edge_word(0x1111 * (index + 1), 0xFFFF, 0, 0, 3800 - index))
    # timed visit: the key's chunk 7 picks which of 24 level-7 edges hits, so the
    # search ends a known number of edges later for each choice
    timed = tables.allocate(7, TIMED_EDGES)
    for index in range(TIMED_EDGES):
        rule = compile_subtree(tables, LEVELS, [Rule(0, 0, TIMED_TOP - index, 0x7A00 | index)])
        tables.put(7, timed + index, edge_word(0x7700 + index, 0xFFFF, rule[0], rule[1] - 1, TIMED_TOP - index))
    chain = (timed, TIMED_EDGES)
    for level in range(6, 1, -1):
        addr = tables.allocate(level, 1)
        tables.put(level, addr, edge_word(0, 0, chain[0], chain[1] - 1, TIMED_TOP))
        chain = (addr, 1)
    # deep visits: 40 edges at levels 4, 6 and 7, each a certain timeout, so the
    # lost flag of that level decides the result
    deep = []
    for level in DEEP_LEVELS:
        node = (tables.allocate(level, 40), 40)
        for index in range(40):
            tables.put(level, node[0] + index, edge_word(0x6600 + index, 0xFFFF, 0, 0, 3400 - index))
        for upper in range(level - 1, 1, -1):
            addr = tables.allocate(upper, 1)
            tables.put(upper, addr, edge_word(0, 0, node[0], node[1] - 1, 3400))
            node = (addr, 1)
        deep.append(node)
    fork = tables.allocate(1, 4 + len(deep))
    tables.put(1, fork, edge_word(0x5600, 0xFFFF, nodes[16], 15, 3900))
    tables.put(1, fork + 1, edge_word(0x5601, 0xFFFF, nodes[32], 31, 3899))
    tables.put(1, fork + 2, edge_word(0x5602, 0xFFFF, overflow, 39, 3898))
    tables.put(1, fork + 3, edge_word(0x5603, 0xFFFF, chain[0], 0, TIMED_TOP))
    for position, node in enumerate(deep):
        tables.put(1, fork + 4 + position, edge_word(0x5604 + position, 0xFFFF, node[0], node[1] - 1, 3400))
    prepend_root(tables, edge_word(0x0F00, 0xFF00, fork, 3 + len(deep), 3900))
    case.load(0, tables)

    # version 1: one rule action changed; version 2: ROOT_COUNT 1
    addr = min(tables.banks[8])
    changed = tables.banks[8][addr] ^ 0x5555 << 12
    case.updates.append((1, 0, 8, addr, changed))
    case.updates.append((2, 0, REG_BANK, 0, 1))
    version1 = tables.copy()
    version1.put(8, addr, changed)
    version2 = version1.copy()
    version2.root_count = 1

    # version 3: a root of 256 edges, chains in free words
    version3 = version2.copy()
    values = [0x0A01, 0x0A02, 0x0A04] + [0x0B00 + index for index in range(3, 256)]
    wide_root(version3, values, 3800, 0x0A00)
    for addr in range(256):
        case.updates.append((3, 0, 0, addr, version3.word(0, addr)))
    for bank in range(1, LEVELS + 1):
        for addr, word in version3.banks[bank].items():
            if version2.banks[bank].get(addr) != word:
                case.updates.append((3, 0, bank, addr, word))
    case.updates.append((3, 0, REG_BANK, 0, 256))

    # version 4: one root edge to a node of 256 edges in bank 1
    version4 = version3.copy()
    middle = Tables()
    middle.next_free = list(version3.next_free)
    middle.next_free[0] = 1
    middle.next_free[1] = 0
    middle.allocate(1, 256, at=0)
    shifted = [0x0C01, 0x0C02, 0x0C04] + [0x0D00 + index for index in range(3, 256)]
    dead_end = (middle.allocate(2, 1), 1)
    middle.put(2, dead_end[0], edge_word(0xFFFF, 0xFFFF, 0, 0, 1))
    for index, value in enumerate(shifted):
        bound = 3700 - 10 * index
        if index < 3:
            rule_value, rule_mask = pattern([(0x0E00, 0xFF00), (value, 0xFFFF), (0x0100 << index, 0xFF00)] + [(0, 0)] * 5)
            child = compile_subtree(middle, 2, [Rule(rule_value, rule_mask, bound, 0x0C00 | index)])
        else:
            child = dead_end
        middle.put(1, index, edge_word(value, 0xFFFF, child[0], child[1] - 1, bound))
    middle.put(0, 0, edge_word(0x0E00, 0xFF00, 0, 255, 3700))
    for bank, addr, word in middle.writes():
        version4.put(bank, addr, word)
        case.updates.append((4, 0, bank, addr, word))
    version4.root_count = 1
    case.updates.append((4, 0, REG_BANK, 0, 1))
    versions = [tables, version1, version2, version3, version4]
    case.versions = len(versions)

    def codes(key, strict=False):
        return [expect([version], key, strict) for version in versions]

    traffic = keys_for(rng, [rules], 160)
    for key in traffic:
        for version in versions[:3]:
            assert walk(version, key).within_limit()
        case.key(0, key, codes(key))
    for position in range(2):
        key = key_of([0x0F00, 0x5600 + position, 0x0000, 0x0000] + [rng.getrandbits(16) for _ in range(4)])
        case.key(1, key, codes(key))
    key = key_of([0x0F00, 0x5602, 0x5A5A, 0x0000] + [rng.getrandbits(16) for _ in range(4)])
    assert codes(key)[0] == MUST_TIMEOUT
    case.key(1, key, codes(key))
    for position in range(len(DEEP_LEVELS)):
        key = key_of([0x0F00, 0x5604 + position] + [rng.getrandbits(16) for _ in range(6)])
        assert codes(key)[0] == MUST_TIMEOUT
        case.key(1, key, codes(key))
    changed_keys = [key for key in traffic if codes(key)[0] != codes(key)[1]]
    for key in changed_keys[:4]:
        case.key(2, key, codes(key))
    for value in (0x0A01, 0x0A02, 0x0A04, 0x0A03, 0x0BFF):
        chunk1 = {0x0A01: 0x0100, 0x0A02: 0x0200, 0x0A04: 0x0400}.get(value, 0x0100)
        key = key_of([value, chunk1 | rng.getrandbits(8)] + [rng.getrandbits(16) for _ in range(6)])
        case.key(3, key, codes(key))
    for value in (0x0C01, 0x0C02, 0x0C04, 0x0C03, 0x0DFF):
        chunk2 = {0x0C01: 0x0100, 0x0C02: 0x0200, 0x0C04: 0x0400}.get(value, 0x0100)
        key = key_of([0x0E00, value, chunk2 | rng.getrandbits(8)] + [rng.getrandbits(16) for _ in range(5)])
        case.key(4, key, codes(key))
    for index in range(TIMED_EDGES):
        key = key_of([0x0F00, 0x5603] + [rng.getrandbits(16) for _ in range(5)] + [0x7700 + index])
        case.key(5, key, codes(key, strict=True))
    return case


CASES = {"stress": case_stress, "paths": case_paths, "workload": case_workload, "merge": case_merge, "trie": case_trie, "budget": case_budget,
         "writes": case_writes, "reset": case_reset, "slice": case_slice}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keys", type=int, default=640)
    parser.add_argument("--rules", type=int, default=20)
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    args.command = "python3 model/acl_gen.py " + " ".join(sys.argv[1:])
    case = CASES[args.case](args)
    if args.output:
        with open(args.output, "w") as out:
            case.write(out)
    else:
        case.write(sys.stdout)


if __name__ == "__main__":
    main()
