#!/usr/bin/env python3
"""Hold buffers of one level by what they serve: scan inputs only, functional
inputs only, or both. Counts and cell area come from the final netlist and the
cell LEFs, power from the sign-off run's per-instance table (at the corner and
on the workload of its power check)."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_report import (ADDED, HOLD, OUTPUT_PINS, PORT, REPAIR, Checks, Design, Failed,  # noqa: E402
                          read_netlist, read_tsv)

KINDS = ["scan only", "functional only", "both"]
# Inputs that only scan shift uses: a scan flop's scan input, a slice's scan
# input pins, and the level's scan outputs
SCAN_PIN = re.compile(r"^SI$|^scan_in\[\d+\]$")
SCAN_PORT = re.compile(r"^scan_out\[\d+\]$")


def read_areas(paths, checks):
    """Area of each cell from the LEF SIZE statements, in um2."""
    areas = {}
    for path in paths:
        if not path.is_file():
            checks.stop(f"input missing: {path}")
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    if not areas:
        checks.stop("no cell areas in the LEFs")
    return areas


def group_of(name):
    if HOLD.match(name):
        return "hold"
    if REPAIR.match(name):
        return "repair"
    if PORT.match(name):
        return "port"
    return None


def classify(design, name):
    """Kind of one hold buffer from the inputs and ports that it reaches
    through hold, repair and port buffers, and the list of those loads."""
    loads = []
    seen = {name}
    stack = [name]
    while stack:
        current = stack.pop()
        for net in design.outputs(current):
            if net in design.ports and design.ports[net] == "output":
                loads.append(("port", net))
            for other, pin in design.members[net]:
                if other == current or pin in OUTPUT_PINS:
                    continue
                if group_of(other) in ADDED:
                    if other not in seen:
                        seen.add(other)
                        stack.append(other)
                else:
                    loads.append((other, pin))
    scan = [SCAN_PORT.match(pin) if other == "port" else SCAN_PIN.match(pin) for other, pin in loads]
    if not loads:
        return None, loads
    if all(scan):
        return "scan only", loads
    if not any(scan):
        return "functional only", loads
    return "both", loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["acl_slice", "acl_top"])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path, action="append", help="cell LEF, once a file")
    parser.add_argument("--tsv", type=Path, help="sign-off's per-instance power table; without it no power is given")
    parser.add_argument("--label", default="", help="run or build that the table describes")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--list", type=Path, help="each hold buffer with its kind and loads")
    arguments = parser.parse_args()

    checks = Checks()
    lines = []
    try:
        report(arguments, checks, lines)
    except Failed:
        pass
    lines.extend(f"FAIL {message}" for message in checks.failures[:20])
    if len(checks.failures) > 20:
        lines.append(f"FAIL {len(checks.failures) - 20} further faults")
    if not checks.failures:
        lines.append("pass")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if checks.failures else 0)


def report(arguments, checks, lines):
    cells, pins, ports = read_netlist(arguments.netlist, arguments.level, checks)
    design = Design(cells, pins, ports)
    areas = read_areas(arguments.lef, checks)
    rows = read_tsv(arguments.tsv, checks) if arguments.tsv else None

    holds = sorted(name for name in cells if HOLD.match(name))
    count = Counter()
    area = defaultdict(float)
    power = defaultdict(float)
    masters = defaultdict(Counter)
    listing = []
    for name in holds:
        cell = cells[name]
        if cell not in areas:
            checks.fail(f"{name}: no area for {cell}")
            continue
        kind, loads = classify(design, name)
        if kind is None:
            checks.fail(f"{name} ({cell}) drives no input or output port")
            continue
        count[kind] += 1
        area[kind] += areas[cell]
        masters[kind][cell] += 1
        if rows is not None:
            if name not in rows:
                checks.fail(f"{name} has no row in the power table")
                continue
            if rows[name][0] != cell:
                checks.fail(f"{name} is {cell} in the netlist and {rows[name][0]} in the power table")
            power[kind] += rows[name][1][3] * 1e3
        listing.append(f"{name}\t{cell}\t{kind}\t" + " ".join(f"{other}/{pin}" for other, pin in loads))
    if sum(count.values()) != len(holds) and not checks.failures:
        checks.fail(f"{sum(count.values())} of {len(holds)} hold buffers classified")

    total = len(holds)
    lines.append(f"Hold buffers of {arguments.level}" + (f" ({arguments.label})" if arguments.label else ""))
    lines.append(f"netlist {arguments.netlist}")
    lines.append("power " + (f"from {arguments.tsv} (sign-off power check: its corner and workload)"
                             if rows is not None else "not given (no sign-off power table)"))
    lines.append("A buffer's kind comes from the inputs it reaches through hold, repair and port buffers:")
    lines.append("scan inputs (SI, a slice's scan_in pins, the scan_out ports) only, functional inputs only, or both.")
    lines.append("")
    header = f"{'kind':<18}{'count':>7}{'share':>8}{'area um2':>11}" + (f"{'power mW':>11}" if rows is not None else "")
    lines.append(header)
    for kind in KINDS + ["total"]:
        number = total if kind == "total" else count[kind]
        cells_area = sum(area.values()) if kind == "total" else area[kind]
        share = 100.0 * number / total if total else 0.0
        line = f"{kind:<18}{number:>7}{share:>7.1f}%{cells_area:>11.2f}"
        if rows is not None:
            line += f"{(sum(power.values()) if kind == 'total' else power[kind]):>11.4f}"
        lines.append(line)
    lines.append("")
    for kind in KINDS:
        if masters[kind]:
            lines.append(f"{kind}: " + ", ".join(f"{cell} {number}" for cell, number in sorted(masters[kind].items())))
    lines.append("")
    if arguments.list:
        arguments.list.parent.mkdir(parents=True, exist_ok=True)
        arguments.list.write_text("instance\tcell\tkind\tloads\n" + "\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
