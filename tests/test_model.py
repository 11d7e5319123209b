import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from acl_compile import (CompileError, Rule, Tables, compile_rules, decode_edge, edge_word)
from acl_gen import key_of, narrow_group, keys_for, pattern
from acl_model import (MAY_TIMEOUT, MISS, MUST_TIMEOUT, TIMEOUT, Result, TopModel, allowed,
                       best_match, best_of_rules, expect, merge, walk)


def random_rules(rng, count):
    rules = []
    for priority in rng.sample(range(1, 4096), count):
        chunks = []
        for _ in range(8):
            kind = rng.random()
            if kind < 0.3:
                chunks.append((0, 0))
            elif kind < 0.6:
                chunks.append((rng.getrandbits(16), 0xFFFF))
            else:
                chunks.append((rng.getrandbits(4) << 12, 0xF000))
        value, mask = pattern(chunks)
        rules.append(Rule(value, mask, priority, rng.getrandbits(16)))
    return rules


def test_walk_equals_brute_force():
    rng = random.Random(7)
    for _ in range(20):
        rules = random_rules(rng, rng.randint(1, 25))
        tables = compile_rules(rules)
        for key in keys_for(rng, [rules], 40, miss_share=0.3):
            rule = best_of_rules(rules, key)
            expected = Result(1, rule.priority, rule.action) if rule else MISS
            assert walk(tables, key).result == expected


def test_edges_fall_by_bound_and_nodes_fit():
    rng = random.Random(3)
    tables = compile_rules(random_rules(rng, 60))
    assert tables.root_count == len([addr for addr in tables.banks[0]])
    for level in range(8):
        for word in tables.banks[level].values():
            edge = decode_edge(word)
            assert edge["valid"] and edge["child_count"] + 1 <= 256
    root = [decode_edge(tables.banks[0][addr])["bound"] for addr in range(tables.root_count)]
    assert root == sorted(root, reverse=True)


def test_three_exact_first_chunks_need_three_root_edges():
    rules = []
    for index, first in enumerate((0x0A01, 0x0A02, 0x0A04)):
        value, mask = pattern([(first, 0xFFFF)] + [(0, 0)] * 7)
        rules.append(Rule(value, mask, 100 + index, index))
    tables = compile_rules(rules)
    assert tables.root_count == 3
    assert walk(tables, key_of([0x0A02] + [0] * 7)).result == Result(1, 101, 1)


def test_duplicate_priority_rejected():
    value, mask = pattern([(1, 0xFFFF)] + [(0, 0)] * 7)
    with pytest.raises(CompileError):
        compile_rules([Rule(value, mask, 5, 0), Rule(0, 0, 5, 1)])


def test_tie_goes_to_lower_group():
    groups = [[] for _ in range(8)]
    groups[2] = [Rule(0, 0, 700, 0x22)]
    groups[5] = [Rule(0, 0, 700, 0x55)]
    assert best_match(groups, 0) == Result(1, 700, 0x22)
    groups[6] = [Rule(0, 0, 701, 0x66)]
    assert best_match(groups, 0) == Result(1, 701, 0x66)


def test_timeout_in_any_group_wins_the_merge():
    assert merge([Result(1, 4000, 1), TIMEOUT, MISS]) == TIMEOUT


def test_spacing_rule():
    model = TopModel()
    assert [model.searched(edge) for edge in (0, 1, 2)] == [True, False, True]
    model = TopModel()
    assert [model.searched(edge) for edge in (0, 1, 2, 3, 5, 6)] == [True, False, True, False, True, False]


def test_withheld_key():
    model = TopModel()
    status = model.schedule([10, 12, 14], write_edges=[11])
    assert status == {10: "searched", 12: "withheld", 14: "searched"}
    status = TopModel().schedule([10, 12], write_edges=[10])
    assert status[10] == "withheld" and status[12] == "searched"


def test_budget_clamp():
    assert [TopModel.clamp_budget(value) for value in (0, 1, 2, 30, 38, 39, 63, 0x41)] == \
        [2, 2, 2, 30, 38, 38, 38, 2]


def test_long_node_is_certain_timeout():
    tables = Tables()
    tables.allocate(0, 64, at=0)
    for index in range(64):
        tables.put(0, index, edge_word(index, 0xFFFF, 0, 0, 4000 - index))
    tables.root_count = 64
    assert walk(tables, key_of([0x0063] + [0] * 7)).certain_timeout()


def test_narrow_groups_stay_within_limit():
    rng = random.Random(11)
    rules = narrow_group(rng)
    tables = compile_rules(rules)
    for key in keys_for(rng, [rules], 100):
        assert walk(tables, key).within_limit()


def test_expectation_codes():
    tables = compile_rules([Rule(0, 0, 9, 3)])
    code = expect([tables], 0)
    assert allowed(code, Result(1, 9, 3)) and not allowed(code, TIMEOUT)
    assert allowed(code | MAY_TIMEOUT, TIMEOUT)
    assert allowed(MUST_TIMEOUT, TIMEOUT) and not allowed(MUST_TIMEOUT, MISS)


def test_shared_load_gives_every_slice_its_words():
    from acl_gen import ALL, Case, shared_groups, shared_load
    rng = random.Random(5)
    rules, slices = shared_groups(rng)
    case = Case("test")
    shared_load(case, slices)
    loaded = [dict() for _ in slices]
    counts = [None] * len(slices)
    for target, bank, addr, word in case.loads:
        for group in (range(len(slices)) if target == ALL else [target]):
            if bank == 15:
                counts[group] = word
            else:
                loaded[group][(bank, addr)] = word
    for group, tables in enumerate(slices):
        assert counts[group] == tables.root_count
        for bank, addr, word in tables.writes():
            assert loaded[group][(bank, addr)] == word


def test_each_shared_rule_has_one_owner():
    from acl_gen import shared_groups
    rng = random.Random(9)
    rules, slices = shared_groups(rng, own_misses=0)
    for addr in slices[0].banks[8]:
        words = [tables.banks[8][addr] for tables in slices]
        assert len(set(words)) == 2
        owner = max(words, key=lambda word: word & 0xFFF)
        assert words.count(owner) == 1


def test_top_groups_keys_end_at_their_deciding_rule():
    sys.path.insert(0, str(Path(__file__).resolve().parent / "cases"))
    import argparse
    import top_groups
    case = top_groups.build(argparse.Namespace(seed=1, command="test"))
    keys = {}
    for key_set, key, codes in case.keys:
        keys.setdefault(key_set, []).append(codes[0])

    def hit(priority):
        return 1 << 28 | priority << 16

    stops = [hit(top_groups.stop_priority(level)) for level in top_groups.STOP_LEVELS for _ in range(8)]
    assert [code & 0x1FFF0000 for code in keys[0]] == stops
    rings = [hit(top_groups.ring_priority(level, 2 + kind if kind < 3 else 2))
             for level in top_groups.RING_LEVELS for kind in range(4) for _ in range(8)]
    assert [code & 0x1FFF0000 for code in keys[1]] == rings
    assert keys[3] == [0] * 8
    leaves = [hit(max(order)) for order in top_groups.LEAF_PRIORITIES for _ in range(16)]
    assert [code & 0x1FFF0000 for code in keys[4]] == leaves
    assert [code & 0x1FFF0000 for code in keys[5]] == [hit(top_groups.QUEUE_PRIORITY)] * 8


def test_snoops_keys_end_at_their_deciding_rule():
    sys.path.insert(0, str(Path(__file__).resolve().parent / "cases"))
    import argparse
    import snoops
    case = snoops.build(argparse.Namespace(seed=1, command="test"))
    keys = {}
    for key_set, key, codes in case.keys:
        keys.setdefault(key_set, []).append(codes)

    def hit(priority):
        return 1 << 28 | priority << 16

    def found(key_set, version):
        return [codes[version] & 0x1FFF0000 for codes in keys[key_set]]

    order = []
    for level in snoops.ORDER_LEVELS:
        order += [hit(snoops.order_priority(level))] * 8 + [0] * 16
    assert found(0, snoops.ORDER) == order
    assert found(1, snoops.SNOOP) == [hit(snoops.SNOOP_PRIORITY)] * 8
    assert found(2, snoops.OVERFLOW) == [0] * 8 + [hit(snoops.OVERFLOW_PRIORITY)] * 8
    heads = [hit(snoops.HEAD_HIGH_PRIORITY)] * 8 + [0] * 8 + [hit(snoops.HEAD_LOW_PRIORITY)] * 8
    assert found(3, snoops.HEAD) == heads
    rings = [hit(snoops.RING_PRIORITY)] * 8 + [hit(snoops.RING_LATE_PRIORITY)] * 8 + [0] * 8
    assert found(4, snoops.RING) == rings

    # the hits that the waiting paths must not see are above their bounds
    assert snoops.RING_LATE_PRIORITY < snoops.RING_PRIORITY
    assert snoops.HEAD_LOW_PRIORITY < snoops.HEAD_HIGH_PRIORITY
    assert all(priority < snoops.SNOOP_PRIORITY for priority in snoops.SNOOP_LOWER)


def test_limits_case_is_written_by_its_generator():
    sys.path.insert(0, str(Path(__file__).resolve().parent / "cases"))
    import argparse
    import io
    import limits
    case = limits.build(argparse.Namespace(seed=1, command="python3 tests/cases/limits.py -o tests/cases/limits.txt"))
    written = io.StringIO()
    case.write(written)
    assert written.getvalue() == (Path(__file__).resolve().parent / "cases" / "limits.txt").read_text()
    codes = {}
    for key_set, key, [code] in case.keys:
        codes.setdefault(key_set, []).append(code)
    assert codes[2] == codes[5] == [MUST_TIMEOUT] * 8
    assert codes[6] == [MISS.code()] * 4


@pytest.mark.parametrize("name", ["stops.txt", "rule_stops.txt", "top_stops.txt", "slice_lost.txt", "top_lost.txt"])
def test_case_file_is_written_by_its_generator(name, tmp_path):
    import shlex
    import subprocess
    root = Path(__file__).resolve().parents[1]
    stored = (root / "tests" / "cases" / name).read_text().splitlines(keepends=True)
    command = shlex.split(stored[0].lstrip("# ").strip())
    output = command.index("-o") + 1
    command[output] = str(tmp_path / name)
    subprocess.run([sys.executable] + command[1:], cwd=root, check=True)
    written = (tmp_path / name).read_text().splitlines(keepends=True)
    assert written[1:] == stored[1:]
