#!/usr/bin/env python3
"""Writes the testbench inputs in tests/cases/ from the compiler and the model."""

import argparse
import random
import sys

from acl_compile import (LEVELS, REG_BANK, Rule, Tables, chunk, compile_rules,
                         compile_subtree, edge_word, rule_word)
from acl_model import GROUPS, MAY_TIMEOUT, MUST_TIMEOUT, TopModel, expect, walk

ALL = 8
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
    groups = [narrow_group(rng) for _ in range(GROUPS)]
    slices = [compile_rules(rules) for rules in groups]
    for group, tables in enumerate(slices):
        case.load(group, tables)
    keys = keys_for(rng, groups, args.keys)
    check_narrow(slices, keys)
    for key in keys:
        case.key(0, key, [expect(slices, key)])
    return case


def tie_tables(group):
    """Tie families, the overflow node and the wide hit of the merge case."""
    families = [(0, {0: 1500, 1: 1500}), (1, {1: 1510, 2: 1510}), (2, {2: 1520, 3: 1520}),
                (3, {3: 1530, 4: 1530}), (4, {4: 1540, 5: 1540}), (5, {5: 1550, 6: 1550}),
                (6, {6: 1560, 7: 1560}), (7, {0: 1570, 7: 1570}), (8, {1: 1580, 6: 1580}),
                (9, {2: 1590, 5: 1590, 7: 1590}), (10, {0: 1600, 7: 1601}),
                (11, {1: 1610, 6: 1615}), (12, {3: 1620})]
    tables = Tables()
    # shared overflow node and its child, at the top of banks 2 and 3 in every slice
    overflow_addr, overflow_words = 216, 40
    leaf_addr = 253
    masks = [0xFFFF - index for index in range(overflow_words)]
    shared = []
    for index, mask in enumerate(masks):
        shared.append((2, overflow_addr + index,
                       edge_word(0x5A5A & mask, mask, leaf_addr, 2, 3990 - index)))
    for index in range(3):
        shared.append((3, leaf_addr + index,
                       edge_word(0x1111 * (index + 1), 0xFFFF, 0, 0, 3900 - index)))

    family_rules = []
    for family, members in families:
        if group in members:
            value, mask = pattern([(0x7E00, 0xFFFF), (family, 0xFFFF)] + [(0, 0)] * 6)
            family_rules.append(Rule(value, mask, members[group], 0x7000 | family << 4 | group))
    wide_value, wide_mask = pattern([(0xE000, 0xFF00)] + [(0, 0)] * 6 + [(0, 0x8000)])
    wide = Rule(wide_value, wide_mask, 200 + 10 * group, 0xE000 | group)

    tables.allocate(0, 2, at=0)
    family_node = compile_subtree(tables, 1, family_rules) if family_rules else None
    wide_child = compile_subtree(tables, 2, [wide])
    wide_node = tables.allocate(1, 2)
    tables.put(1, wide_node, edge_word(0xA000 | group << 4, 0xFFFF, overflow_addr,
                                       overflow_words - 1, 3990))
    tables.put(1, wide_node + 1, edge_word(0, 0, wide_child[0], wide_child[1] - 1, wide.priority))
    assert tables.next_free[2] <= overflow_addr and tables.next_free[3] <= leaf_addr
    tables.put(0, 0, edge_word(0xE000, 0xFF00, wide_node, 1, 3990))
    if family_node:
        bound = max(rule.priority for rule in family_rules)
        tables.put(0, 1, edge_word(0x7E00, 0xFFFF, family_node[0], family_node[1] - 1, bound))
        tables.root_count = 2
    else:
        tables.root_count = 1
    return tables, shared, [family for family, members in families]


def case_merge(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    slices = []
    shared = None
    for group in range(GROUPS):
        tables, shared, families = tie_tables(group)
        slices.append(tables)
        case.load(group, tables)
    for bank, addr, word in shared:
        case.loads.append((ALL, bank, addr, word))
        for tables in slices:
            tables.put(bank, addr, word)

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
        key = key_of([0x7E00, family] + [rng.getrandbits(16) for _ in range(6)])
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
    slices = []
    groups = []
    for group in range(GROUPS):
        roots = 1 if group in (1, 4, 5) else 2
        rules = narrow_group(rng, root_edges=roots, high=1999, size=(3, 6))
        groups.append(rules)

    # slice 1: a root of 256 edges, later cut to three
    trie_slice = Tables()
    trie_slice.allocate(0, 256, at=0)
    wide_root(trie_slice, [0x0A01, 0x0A02, 0x0A04] + [0x0B00 + index for index in range(3, 256)],
              3800, 0x0A00)

    # slice 4: a hit that prunes a queued path. Three paths (H, C, A) run one behind the
    # other to level 7, where C reads a few words and A waits behind it with a node of 40
    # words; the hit of H must drop A before it is read in full, or the key times out.
    prune = compile_rules(groups[4])
    chains = []
    for name, bound, words in (("h", 3000, 1), ("c", 2500, 4), ("a", 2000, 40)):
        if name == "h":
            rule_value, rule_mask = pattern([(0x0D00, 0xFF00), (0x0001, 0xFFFF)] + [(0, 0)] * 6)
            node = compile_subtree(prune, 2, [Rule(rule_value, rule_mask, bound, 0xD001)])
        else:
            leaf = prune.allocate(7, words)
            for index in range(words):
                prune.put(7, leaf + index, edge_word(0x7700 + index, 0xFFFF, 0, 0, bound - 1 - index))
            node = (leaf, words)
            for level in range(6, 1, -1):
                addr = prune.allocate(level, 1)
                prune.put(level, addr, edge_word(0, 0, node[0], node[1] - 1, bound))
                node = (addr, 1)
        chains.append((node, bound))
    fork = prune.allocate(1, 3)
    for position, ((node, bound), mask) in enumerate(zip(chains, (0xFFFF, 0xFFF0, 0xFF00))):
        prune.put(1, fork + position, edge_word(0x0001 & mask, mask, node[0], node[1] - 1, bound))
    prepend_root(prune, edge_word(0x0D00, 0xFF00, fork, 2, 3000))

    visit = compile_rules(groups[5])
    nodes = {}
    for size, top in ((16, 1900), (32, 1899)):
        nodes[size] = visit.allocate(2, size)
        for index in range(size):
            visit.put(2, nodes[size] + index, edge_word(0x4400 + index, 0xFFFF, 0, 0, top - index))
    long_fork = visit.allocate(1, 2)
    visit.put(1, long_fork, edge_word(0x1600, 0xFFFF, nodes[16], 15, 1900))
    visit.put(1, long_fork + 1, edge_word(0x3200, 0xFFFF, nodes[32], 31, 1899))
    prepend_root(visit, edge_word(0x0F00, 0xFF00, long_fork, 1, 1900))

    for group in range(GROUPS):
        if group == 1:
            tables = trie_slice
        elif group == 4:
            tables = prune
        elif group == 5:
            tables = visit
        else:
            tables = compile_rules(groups[group])
        slices.append(tables)
        case.load(group, tables)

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

    # set 0: root keys of slice 1, alone
    for value in (0x0A01, 0x0A02, 0x0A04, 0x0A03, 0x0BFF, 0x0B07):
        chunk1 = {0x0A01: 0x0100, 0x0A02: 0x0200, 0x0A04: 0x0400}.get(value, 0x0100)
        key = key_of([value, chunk1 | rng.getrandbits(8)] + [rng.getrandbits(16) for _ in range(6)])
        case.key(0, key, [expect(versions[0], key), expect(versions[1], key, True), expect(versions[2], key)])

    # set 1: the fork of slice 4, alone
    key = key_of([0x0D00 | rng.getrandbits(8), 0x0001] + [rng.getrandbits(16) for _ in range(5)] + [0x0000])
    case.key(1, key, codes(key))

    # set 2: long visits of slice 5 (16 and 32 words)
    for chunk1 in (0x1600, 0x3200):
        key = key_of([0x0F00 | rng.getrandbits(8), chunk1, 0x0000] + [rng.getrandbits(16) for _ in range(5)])
        case.key(2, key, codes(key, strict=False))

    # set 3: traffic within the limit for version 2
    traffic = keys_for(rng, [groups[group] for group in range(GROUPS) if group != 1], 96)
    check_narrow(versions[2], traffic)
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
    groups = [narrow_group(rng) for _ in range(GROUPS)]
    slices = [compile_rules(rules) for rules in groups]
    for group, tables in enumerate(slices):
        case.load(group, tables)
    versions = [slices]
    order = [group for _ in range(2) for group in range(GROUPS)]
    for step, group in enumerate(order, start=1):
        words, after = relink_update(rng, versions[-1][group], groups[group], group)
        for bank, addr, word in words:
            case.updates.append((step, group, bank, addr, word))
        version = list(versions[-1])
        version[group] = after
        versions.append(version)
    case.versions = len(versions)
    keys = keys_for(rng, groups, 160, miss_share=0.1)
    for version in versions:
        check_narrow(version, keys)
    for key in keys:
        case.key(0, key, [expect(version, key) for version in versions])
    return case


def case_reset(args):
    rng = random.Random(args.seed)
    case = Case(args.command)
    case.versions = 2
    groups = [narrow_group(rng, root_edges=1 if group == 6 else 2) for group in range(GROUPS)]
    slices = [compile_rules(rules) for rules in groups]

    # slice 6 gets a first root edge that flips between two chains (A and B)
    toggle = slices[6]
    words = {}
    for name, first, second, priority in (("a", 0x1111, 0xAAAA, 4000), ("b", 0x2222, 0xBBBB, 4001)):
        value, mask = pattern([(first, 0xFFFF), (second, 0xFFFF)] + [(0, 0)] * 6)
        node = compile_subtree(toggle, 1, [Rule(value, mask, priority, 0x600 | ord(name))])
        words[name] = edge_word(first, 0xFFFF, node[0], node[1] - 1, priority)
    prepend_root(toggle, words["a"])
    for tables in slices:
        if tables.root_count != 2:
            raise SystemExit("every slice of the reset case needs two root edges")
    for group, tables in enumerate(slices):
        case.load(group, tables, root=False)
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
    keys = keys_for(rng, groups, 96)
    for version in versions:
        check_narrow(version, keys)
    for key in keys:
        case.key(1, key, [expect(version, key) for version in versions])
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
    fork = tables.allocate(1, 3)
    tables.put(1, fork, edge_word(0x5600, 0xFFFF, nodes[16], 15, 3900))
    tables.put(1, fork + 1, edge_word(0x5601, 0xFFFF, nodes[32], 31, 3899))
    tables.put(1, fork + 2, edge_word(0x5602, 0xFFFF, overflow, 39, 3898))
    prepend_root(tables, edge_word(0x0F00, 0xFF00, fork, 2, 3900))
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
    return case


CASES = {"workload": case_workload, "merge": case_merge, "trie": case_trie,
         "writes": case_writes, "reset": case_reset, "slice": case_slice}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keys", type=int, default=640)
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
