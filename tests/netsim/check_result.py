#!/usr/bin/env python3
"""Verdict of a scan shift or four-state reset run, from its log and exit status."""

import argparse
import re
import sys

TRACE_CHAIN = re.compile(r"^chain (\d+): (\d+) flops \(.*\), (true|inverted), clock (\S+), from .* to .*$")
SIM_CHAIN = re.compile(r"^scan chain (\d+): length (\d+), first known bit after (-?\d+) edges, "
                       r"(true|inverted), (\d+) of (\d+) bits wrong: (pass|fail)$")
SIM_GATES = re.compile(r"^scan gates: (\d+) clock gates, (\d+) checks, (\d+) faults: (pass|fail)$")
SIM_SHIFT = re.compile(r"^scan shift: .*: (pass|fail)$")
RESET_OUTPUT = re.compile(r"^reset (\w+): unknown in (\d+) of (\d+) cycles: (pass|fail)$")
RESET_RESULTS = re.compile(r"^reset results: (.*): (pass|fail)$")
RESET_VERDICT = re.compile(r"^reset (slice|top): (pass|fail)$")
GATE_ENABLES = re.compile(r"^GATE ENABLES (\d+) gates, (\d+) cycles checked, (\d+) unknown$")
GATE_COVERAGE = re.compile(r"^gate enables: (\d+) of (\d+) gates checked, (\d+) gate cycles, (\d+) gates with an unknown enable$")

CONTROLS = {
    "slice": ["res_valid", "res_timeout", "res_hit", "scan_out"],
    "top": ["res_valid", "res_timeout", "res_hit", "apb_pready", "apb_pslverr"],
}


def read_status(path, problems):
    try:
        with open(path) as file:
            text = file.read().strip()
    except OSError:
        problems.append(f"no exit status in {path}")
        return
    if text == "124":
        problems.append("the simulation timed out")
    elif text != "0":
        problems.append(f"the simulation exited with status {text or 'unknown'}")


def read_lines(path, problems):
    try:
        with open(path) as file:
            return [line.rstrip("\n") for line in file]
    except OSError:
        problems.append(f"cannot read {path}")
        return []


def check_scan(arguments, problems, lines_out):
    chains = {}
    for line in read_lines(arguments.trace, problems):
        match = TRACE_CHAIN.match(line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
        elif line.startswith("fault: "):
            problems.append(line)
        elif not line.startswith("clock gates: "):
            problems.append(f"unread trace line: {line}")
    if not chains:
        problems.append("the trace found no chain")

    seen = {}
    gates = shift = None
    for line in read_lines(arguments.log, problems):
        if not line.startswith("scan "):
            continue
        if match := SIM_CHAIN.match(line):
            seen[int(match.group(1))] = match
        elif match := SIM_GATES.match(line):
            gates = match
        elif match := SIM_SHIFT.match(line):
            shift = match
        elif not re.match(r"^scan (chain|gate) \d+: ", line):
            problems.append(f"unread log line: {line}")

    lines_out.append(f"{'chain':>5}  {'length':>6}  {'polarity':8}  {'clock':5}  {'arrival':>7}  result")
    for chain, (length, polarity, clock) in sorted(chains.items()):
        match = seen.pop(chain, None)
        if match is None:
            problems.append(f"chain {chain} has no result in the log")
            lines_out.append(f"{chain:>5}  {length:>6}  {polarity:8}  {clock:5}  {'-':>7}  not run")
            continue
        verdict = match.group(7)
        if int(match.group(2)) != length or match.group(4) != polarity:
            verdict = "fail"
            problems.append(f"chain {chain} ran with length {match.group(2)}, the trace gives {length}")
        if verdict != "pass":
            problems.append(f"chain {chain} failed: {match.group(0)}")
        lines_out.append(f"{chain:>5}  {length:>6}  {polarity:8}  {clock:5}  {match.group(3):>7}  {verdict}")
    for chain in seen:
        problems.append(f"chain {chain} is in the log but not in the trace")
    if gates is None:
        problems.append("no clock gate result in the log")
    else:
        lines_out.append(f"clock gates: {gates.group(1)}, {gates.group(3)} faults in {gates.group(2)} checks")
        if gates.group(4) != "pass":
            problems.append(f"clock gates failed: {gates.group(0)}")
    if shift is None:
        problems.append("no scan shift verdict in the log")
    elif shift.group(1) != "pass":
        problems.append(f"scan shift failed: {shift.group(0)}")


def check_reset(arguments, problems, lines_out):
    outputs = {}
    results = verdict = None
    for line in read_lines(arguments.log, problems):
        if not line.startswith("reset "):
            continue
        if match := RESET_OUTPUT.match(line):
            outputs[match.group(1)] = match
        elif match := RESET_RESULTS.match(line):
            results = match
        elif match := RESET_VERDICT.match(line):
            verdict = match
        elif not re.match(r"^reset (\w+: unknown at|apb: )", line):
            problems.append(f"unread log line: {line}")

    lines_out.append(f"{'output':12}  {'unknown':>7}  {'cycles':>6}  result")
    for name in CONTROLS[arguments.level]:
        match = outputs.pop(name, None)
        if match is None:
            problems.append(f"{name} has no result in the log")
            lines_out.append(f"{name:12}  {'-':>7}  {'-':>6}  not run")
            continue
        if match.group(4) != "pass":
            problems.append(f"{name} failed: {match.group(0)}")
        lines_out.append(f"{name:12}  {match.group(2):>7}  {match.group(3):>6}  {match.group(4)}")
    for name in outputs:
        problems.append(f"{name} is not a control output of {arguments.level}")
    if results is None:
        problems.append("no result count in the log")
    else:
        lines_out.append(f"results: {results.group(1)}")
        if results.group(2) != "pass":
            problems.append(f"results failed: {results.group(0)}")
    if verdict is None or verdict.group(1) != arguments.level:
        problems.append(f"no reset verdict for {arguments.level} in the log")
    elif verdict.group(2) != "pass":
        problems.append(f"reset failed: {verdict.group(0)}")
    if arguments.gate_enables:
        check_gate_enables(arguments, problems, lines_out)


def check_gate_enables(arguments, problems, lines_out):
    summary = coverage = None
    unknown = []
    for line in read_lines(arguments.log, problems):
        if match := GATE_ENABLES.match(line):
            summary = match
        elif match := GATE_COVERAGE.match(line):
            coverage = match
        elif line.startswith("gate enable unknown: "):
            unknown.append(line)
    if summary is None:
        problems.append("gate enables: no summary in the log")
        return
    gates, cycles, count = (int(value) for value in summary.groups())
    lines_out.append(f"gate enables: {gates} gates, {cycles} cycles checked, {count} unknown")
    if gates == 0:
        problems.append("gate enables: no clock gate was monitored")
    if cycles == 0:
        problems.append("gate enables: no cycle was checked")
    if count:
        problems.append(f"gate enables: {count} unknown in {coverage.group(4) if coverage else 'some'} gates")
        problems += [f"gate enables: {line[len('gate enable unknown: '):]}" for line in unknown]
    if coverage is None:
        problems.append("gate enables: no gate count in the log")
    elif coverage.group(1) != coverage.group(2):
        problems.append(f"gate enables: {int(coverage.group(2)) - int(coverage.group(1))} gates saw no edge while checking")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scan", "reset"])
    parser.add_argument("--name", required=True, help="run name for the verdict line")
    parser.add_argument("--status", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--trace", help="chain trace of a scan run")
    parser.add_argument("--level", choices=sorted(CONTROLS), help="level of a reset run")
    parser.add_argument("--gate-enables", action="store_true", help="a reset run must carry the gate enable monitor")
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()

    problems = []
    lines_out = []
    read_status(arguments.status, problems)
    if arguments.kind == "scan":
        if not arguments.trace:
            parser.error("a scan run needs --trace")
        check_scan(arguments, problems, lines_out)
    else:
        if not arguments.level:
            parser.error("a reset run needs --level")
        check_reset(arguments, problems, lines_out)

    lines_out += [f"problem: {problem}" for problem in problems[:40]]
    if len(problems) > 40:
        lines_out.append(f"problem: {len(problems) - 40} more")
    lines_out.append(f"{arguments.kind} {arguments.name}: {'fail' if problems else 'pass'}")
    with open(arguments.result, "w") as result:
        result.write("\n".join(lines_out) + "\n")
    print("\n".join(lines_out))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
