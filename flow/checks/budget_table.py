#!/usr/bin/env python3
"""Print the slice's port budgets by pin group, with their use and slack, as an RST table."""

import argparse
import fnmatch
import os
import re
import sys

# Group, direction, mode that times it, port patterns
GROUPS = [
    ("key_*", "input", "func", ["key_*"]),
    ("wr_*", "input", "func", ["wr_*"]),
    ("rst_n", "input", "func", ["rst_n"]),
    ("scan_*", "input", "shift", ["scan_in*", "scan_en"]),
    ("res_*", "output", "func", ["res_*"]),
    ("scan_*", "output", "shift", ["scan_out*"]),
]


def read_report(path):
    if not os.path.isfile(path):
        raise SystemExit(f"missing report {path}")
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"group (\S+) (input|output) pins (\d+) setup (\S+) hold (\S+) use (\S+)$", line.strip())
            if match:
                name, direction, pins, setup, hold, use = match.groups()
                groups[(name, direction)] = {"pins": int(pins), "setup": setup, "hold": hold, "use": use}
    if len(groups) != len(GROUPS):
        raise SystemExit(f"{path}: {len(groups)} groups where {len(GROUPS)} were expected")
    return groups


def read_budgets(path):
    """The -max input and output delay of every port in the written SDC."""
    budgets = {}
    pattern = re.compile(r"^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{(\S+)\}\]$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                direction, value, port = match.groups()
                budgets.setdefault((port, direction), set()).add(float(value))
    if not budgets:
        raise SystemExit(f"{path}: no port budgets")
    return budgets


def group_budget(budgets, direction, patterns):
    values = set()
    for (port, way), found in budgets.items():
        if way == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            values |= found
    if len(values) != 1:
        raise SystemExit(f"ports {patterns}: budgets {sorted(values)}, where one was expected")
    return values.pop()


def figure(value):
    if value == "none":
        raise SystemExit("a group has no timed path")
    return f"{float(value):+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--sdc", required=True, help="the slice's written SDC of functional mode")
    parser.add_argument("--shift-sdc", required=True, help="the slice's written SDC of shift mode")
    parser.add_argument("--layout", required=True)
    arguments = parser.parse_args()

    budgets = {"func": read_budgets(arguments.sdc), "shift": read_budgets(arguments.shift_sdc)}
    reports = {}
    for scope in ("slice", "flat"):
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                name = f"{scope}_{mode}_{corner}"
                reports[name] = read_report(os.path.join(arguments.reports, f"{name}.txt"))

    rows = []
    faults = []
    for name, direction, mode, patterns in GROUPS:
        key = (name, direction)
        alone_ss = reports[f"slice_{mode}_SS"][key]
        flat_ss = reports[f"flat_{mode}_SS"][key]
        alone_ff = reports[f"slice_{mode}_FF"][key]
        flat_ff = reports[f"flat_{mode}_FF"][key]
        if flat_ss["pins"] != 8 * alone_ss["pins"]:
            raise SystemExit(f"{name} {direction}: {flat_ss['pins']} pins in flat timing for {alone_ss['pins']} a slice")
        budget = group_budget(budgets[mode], direction, patterns)
        limit = f"{budget:.0f} after" if direction == "input" else f"{budget:.0f} before"
        margin = budget - float(flat_ss["use"])
        rows.append([
            f"``{name}``", direction, mode, str(alone_ss["pins"]), limit,
            f"{float(flat_ss['use']):.1f}", f"{margin:+.1f}",
            f"{figure(alone_ss['setup'])} / {figure(flat_ss['setup'])}",
            f"{figure(alone_ff['hold'])} / {figure(flat_ff['hold'])}",
        ])
        if margin < 0:
            faults.append(f"{name} {direction}: the top uses {float(flat_ss['use']):.1f} ps of {budget:.0f}")
        for label, value in (("slice setup", alone_ss["setup"]), ("flat setup", flat_ss["setup"]),
                             ("slice hold", alone_ff["hold"]), ("flat hold", flat_ff["hold"])):
            if float(figure(value)) <= 0:
                faults.append(f"{name} {direction}: {label} slack {figure(value)} ps")

    header = ["Group", "Direction", "Mode", "Pins", "Budget (ps)", "Top's use at SS (ps)", "Margin (ps)",
              "Setup slack at SS (ps)", "Hold slack at FF (ps)"]
    print(f".. Printed by flow/checks/budget_table.py (make budget-table) from layout {arguments.layout}.")
    print("")
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
