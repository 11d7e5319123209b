#!/usr/bin/env python3
"""Verdict of a pin-monitor run: bank reads, prune timing and the top's share of the latency."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from acl_compile import LEVELS, RULE_BANK, Tables, chunk, decode_edge, decode_rule
from acl_model import SLICE_LATENCY, walk

PERIOD_PS = 1000
EVENT = re.compile(r"^PROBE (\w+) (\d+) (\S+(?: \S+)*?)(?: (\S+))?(?: (\S+))?(?: (\S+))?$")
LEVEL = re.compile(r"g_level\[(\d)\]")
GROUP = re.compile(r"group\[(\d)\]")


class Run:
    def __init__(self):
        self.reads = []
        self.slice_keys = defaultdict(list)
        self.slice_results = defaultdict(list)
        self.top_keys = []
        self.top_results = []
        self.passed = False
        self.exit_code = ""


def read_log(path, status, problems):
    run = Run()
    try:
        run.exit_code = Path(status).read_text().strip()
    except OSError:
        pass
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        problems.append(f"no log {path}")
        return run
    for line in lines:
        if line == "BENCH PASS":
            run.passed = True
        if not line.startswith("PROBE "):
            continue
        fields = line.split()
        kind, edge, scope = fields[1], int(fields[2]) // PERIOD_PS, fields[3]
        # an escaped netlist name ends with a space, which splits the scope
        rest = fields[4:]
        while rest and rest[0].startswith("."):
            scope += rest.pop(0)
        if kind == "read":
            level = RULE_BANK if "u_leaf" in scope else int(LEVEL.search(scope).group(1))
            run.reads.append((edge, level, int(rest[0])))
        elif kind == "slice_key":
            run.slice_keys[slice_of(scope)].append((edge, int(rest[0], 16)))
        elif kind == "slice_result":
            run.slice_results[slice_of(scope)].append((edge, int(rest[0]), int(rest[1]), int(rest[2])))
        elif kind == "top_key":
            run.top_keys.append((edge, int(rest[0], 16), int(rest[1])))
        elif kind == "top_result":
            run.top_results.append((edge, int(rest[0])))
        else:
            problems.append(f"unread probe line: {line}")
    if run.exit_code == "124":
        problems.append("the simulation timed out")
    elif run.exit_code != "0":
        problems.append(f"the simulation exited with status {run.exit_code or 'unknown'}")
    if not run.passed:
        problems.append("the bench did not end with BENCH PASS")
    return run


def slice_of(scope):
    found = GROUP.search(scope)
    return int(found.group(1)) if found else 0


def read_case(path):
    """Tables of version 0 and after each update version, and the keys by set."""
    loads, updates, keys = [], [], defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "L":
            loads.append((int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] == "U":
            updates.append((int(fields[1]), int(fields[3]), int(fields[4]), int(fields[5], 16)))
        elif fields[0] == "K":
            keys[int(fields[1])].append(int(fields[2], 16))
    base = Tables()
    for bank, addr, word in loads:
        if bank == 15:
            if addr == 0:
                base.root_count = word & 0x1FF
        else:
            base.put(bank, addr, word)
    versions = {0: base}
    for version in sorted({update[0] for update in updates}):
        tables = versions.get(version - 1, base).copy()
        for number, bank, addr, word in updates:
            if number == version:
                if bank == 15:
                    tables.root_count = word & 0x1FF
                else:
                    tables.put(bank, addr, word)
        versions[version] = tables
    return versions, keys


def visit_words(tables, key, floor=0):
    """Words that the visit rule reads when the best stays at floor, as (level, addr)."""
    words = []

    def visit(level, addr, count):
        for offset in range(count):
            place = (addr + offset) & 0xFF
            words.append((level, place))
            word = tables.word(level, place)
            if level == RULE_BANK:
                rule = decode_rule(word)
                if not rule["valid"] or rule["priority"] <= floor:
                    return
                continue
            edge = decode_edge(word)
            if not edge["valid"] or edge["bound"] <= floor:
                return
            if (chunk(key, level) ^ edge["value"]) & edge["mask"]:
                continue
            visit(level + 1, edge["child_addr"], edge["child_count"] + 1)

    if tables.root_count:
        visit(0, 0, tables.root_count)
    return words


def searches(run, group=0):
    """Each key taken by the slice, with its result and the reads up to its result."""
    results = {edge - SLICE_LATENCY - 1: (hit, timeout, priority)
               for edge, hit, timeout, priority in run.slice_results[group]}
    for edge, key in run.slice_keys[group]:
        reads = [(read_edge - edge, level, addr) for read_edge, level, addr in run.reads
                 if edge < read_edge <= edge + SLICE_LATENCY]
        yield edge, key, results.get(edge), reads


def per_level(reads):
    counts = [0] * (LEVELS + 1)
    for _, level, _ in reads:
        counts[level] += 1
    return counts


def check_ready(run, args, problems):
    """Keys alone: reads equal the visit rule's, and the last read edge gives the search time."""
    versions, keys = read_case(args.case)
    tables = versions[0]
    wanted = {key: index for index, key in enumerate(keys[0])}
    latest = 0
    seen = set()
    for edge, key, result, reads in searches(run):
        if key not in wanted or result is None or result[1]:
            continue
        expected = per_level([(0, level, 0) for level, _ in visit_words(tables, key)])
        counts = per_level(reads)
        if counts != expected:
            problems.append(f"key {wanted[key]} at edge {edge}: reads by level {counts}, the visit rule gives {expected}")
        if reads:
            latest = max(latest, reads[-1][0] + 1)
        seen.add(key)
    if len(seen) != len(wanted):
        problems.append(f"{len(wanted) - len(seen)} keys of set 0 never answered")
    print(f"ready: {len(seen)} keys, reads as the visit rule gives, last word evaluated by slice edge {latest}")
    print(f"FIGURE search_edges {latest}")
    if latest > args.edges:
        problems.append(f"a search ends at slice edge {latest}, after {args.edges}")


def check_forked(run, args, problems):
    """Forked keys in full-rate traffic: their own words, counted by level."""
    versions, keys = read_case(args.case)
    tables = versions[0]
    background = set()
    for key in keys[0]:
        background.update(visit_words(tables, key))
    worst = [0] * (LEVELS + 1)
    forks = 0
    for edge, key, result, reads in searches(run):
        if key not in keys[1]:
            continue
        own = set(visit_words(tables, key)) - background
        bound = per_level([(0, level, 0) for level, _ in visit_words(tables, key)])
        counts = per_level([read for read in reads if (read[1], read[2]) in own])
        levels = sorted({level for level, _ in own})
        forks += 1
        for level in levels:
            worst[level] = max(worst[level], counts[level])
            if counts[level] > min(args.limit, bound[level]):
                problems.append(f"forked key at edge {edge}: {counts[level]} reads at level {level}, "
                                f"limit {args.limit}, visit rule {bound[level]}")
    root_reads = sum(1 for _, level, _ in run.reads if level == 0)
    keys_taken = len(run.slice_keys[0])
    if forks == 0:
        problems.append("no forked key was taken")
    print(f"forked: {forks} forked keys, most reads by level 1 to 8: {worst[1:]}")
    if keys_taken:
        print(f"forked: root reads {root_reads} for {keys_taken} keys, {root_reads / keys_taken:.2f} a key")


def check_prune(run, args, problems):
    """A hit stops every read of its key from the second edge after its rule word was read."""
    versions, keys = read_case(args.case)
    pruned_total = 0
    late_total = 0
    searched = list(searches(run))
    for version, key in enumerate(keys[0]):
        tables = versions[version]
        found = [search for search in searched if search[1] == key]
        if not found:
            problems.append(f"key {version} never taken")
            continue
        edge, _, result, reads = found[-1]
        if result is None or result[1] or not result[0]:
            problems.append(f"key {version}: no hit")
            continue
        words = visit_words(tables, key)
        hits = [read for read in reads if read[1] == RULE_BANK and
                decode_rule(tables.word(RULE_BANK, read[2]))["priority"] == result[2]]
        if not hits:
            problems.append(f"key {version}: the winning rule word was never read")
            continue
        hit_edge = hits[0][0]
        late = [read for read in reads if read[0] > hit_edge + args.allow]
        after = [read for read in reads if read[0] > hit_edge]
        pruned = len(words) - len(reads)
        pruned_total += pruned
        late_total += len(after)
        print(f"prune: key {version}: winning rule read at slice edge {hit_edge}, "
              f"{len(after)} reads on the next edge, {pruned} of {len(words)} words pruned")
        for read in late:
            problems.append(f"key {version}: bank {read[1]} word {read[2]} read at slice edge {read[0]}, "
                            f"more than {args.allow} edge after the hit's read at {hit_edge}")
    if pruned_total == 0:
        problems.append("no word was pruned, so the case shows nothing")
    if late_total == 0:
        problems.append("no read on the edge after a hit, so no path was pending when a hit landed")


def check_top(run, args, problems):
    """Edges from the top's key port to each slice and from each slice back to the result port.

    A key taken at edge 0 reaches pair i at edge 2 + i, the pair merge samples
    the slice's result at edge 43 + i and the receiver samples the result at 48.
    """
    worst = 0
    count = 0
    for edge, key, tag in run.top_keys:
        finals = [result for result, result_tag in run.top_results if result_tag == tag and result > edge]
        for group in range(8):
            pair = group // 2
            taken = [slice_edge for slice_edge, slice_key in run.slice_keys[group]
                     if slice_key == key and edge < slice_edge <= edge + 8]
            if not taken:
                continue
            returned = [result for result in run.slice_results[group] if result[0] == taken[0] + SLICE_LATENCY + 1]
            if not returned or not finals:
                problems.append(f"key at edge {edge}: slice {group} or the top gave no result")
                continue
            distribution = taken[0] - edge
            back = finals[0] - returned[0][0]
            share = distribution + back
            count += 1
            worst = max(worst, share)
            if distribution != 2 + pair or back != 5 - pair:
                problems.append(f"key at edge {edge}, slice {group}: taken {distribution} edges after the key and "
                                f"returned {back} edges before the result, not {2 + pair} and {5 - pair}")
            if share > args.share:
                problems.append(f"key at edge {edge}, slice {group}: the top spends {share} cycles")
    if count == 0:
        problems.append("no key was traced through a slice")
    print(f"top: {count} slice visits traced, distribution and return at most {worst} cycles")
    print(f"FIGURE top_cycles {worst}")


CHECKS = {"ready": check_ready, "forked": check_forked, "prune": check_prune, "top": check_top}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--case")
    parser.add_argument("--name", default="")
    parser.add_argument("--edges", type=int, default=30)
    parser.add_argument("--limit", type=int, default=2)
    parser.add_argument("--allow", type=int, default=1)
    parser.add_argument("--share", type=int, default=8)
    args = parser.parse_args()
    problems = []
    run = read_log(args.log, args.status, problems)
    if not problems:
        CHECKS[args.check](run, args, problems)
    for problem in problems:
        print(f"problem: {problem}")
    verdict = "fail" if problems else "pass"
    print(f"bank reads {args.check} {args.name}: {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
