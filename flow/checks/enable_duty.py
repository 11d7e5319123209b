#!/usr/bin/env python3
"""Load-enable duty of one level's registers on the workload run, from the
DUTY lines that flow/checks/enable_duty.sv prints at the end of the run."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PASS_LINE = "BENCH PASS"
LINE = re.compile(r"^DUTY (\S+)\.duty\.\S+ (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\S+) (\S+) (.+)$")

# Rows of each bound unit as (kind, field). An entry field has a row per entry.
QUEUE = [("release", "head_token.ts"), ("release", "head_token.addr"), ("release", "head_token.count"),
         ("release", "head_token.bound"), ("release", "head_token.best"), ("release", "head_valid"),
         ("proposed", "head_token.ts"), ("proposed", "head_token.addr"), ("proposed", "head_token.count"),
         ("proposed", "head_token.bound"), ("proposed", "head_token.best"),
         ("release", "valid"), ("release", "oldest"), ("release", "tail"),
         ("release", "entry_best[]"), ("proposed", "entry_best[]"),
         ("gated", "stored_ts[]"), ("gated", "stored_addr[]"), ("gated", "stored_count[]"), ("gated", "stored_bound[]")]
VISIT = [("release", "reader.ts"), ("release", "reader.addr"), ("release", "reader.count"),
         ("release", "reader.bound"), ("release", "reader.best"),
         ("proposed", "reader.ts"), ("proposed", "reader.addr"), ("proposed", "reader.count"),
         ("proposed", "reader.bound"), ("proposed", "reader.best"),
         ("release", "eval_ts"), ("release", "eval_best_held"), ("release", "eval_more"),
         ("proposed", "eval_ts"), ("proposed", "eval_best_held"), ("proposed", "eval_more")]
STAGE = [("release", "eval_chunk"), ("proposed", "eval_chunk")]
LOST = [("release", "flags")]
TAG_STORE = [("release", "entry_valid[]"), ("gated", "payload[]")]
WRITE_LAUNCH = [("release", "dropped"), ("release", "write_valid"), ("gated", "write_bank"),
                ("gated", "write_addr"), ("gated", "write_data")]
APB_REGS = [("release", "dropped_seen"), ("release", "request"), ("release", "dropped"),
            ("release", "wdata_lo"), ("release", "wdata_hi"), ("release", "stage_target")]

TOP_UNITS = ("tag_store", "write_launch", "apb_regs")
LEVELS = 8
STAGES = [f"g_level[{level}].u_stage" for level in range(LEVELS)] + ["u_leaf"]
STAGE_NAMES = [f"L{level}" for level in range(LEVELS)] + ["leaf"]


def slice_units(prefix):
    """(unit, instance path, rows, stage column) of one slice under prefix."""
    units = []
    for column, stage in enumerate(STAGES):
        units.append(("queue", f"{prefix}.{stage}.u_queue", QUEUE, column))
        units.append(("visit", f"{prefix}.{stage}.u_visit", VISIT, column))
        if stage != "u_leaf":
            units.append(("stage", f"{prefix}.{stage}", STAGE, column))
        units.append(("lost", f"{prefix}.{stage}.u_lost", LOST, column))
    return units


def source_constant(path, name):
    match = re.search(rf"\b{name}\s*=\s*(\d+)", path.read_text()) if path.is_file() else None
    if not match:
        raise SystemExit(f"FAIL input missing: {name} in {path}")
    return int(match.group(1))


def read_log(path, failures):
    rows = {}
    passed = False
    unread = []
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if text.strip() == PASS_LINE:
            passed = True
        if not text.startswith("DUTY "):
            continue
        match = LINE.match(text)
        if not match:
            unread.append(number)
            continue
        instance, clock, kind, field, bits, cycles, loads, first, last, enable = match.groups()
        key = (instance, kind, field)
        if key in rows:
            failures.append(f"log line {number}: second row for {instance} {kind} {field}")
        rows[key] = {"clock": clock, "bits": int(bits), "cycles": int(cycles), "loads": int(loads),
                     "first": float(first), "last": float(last), "enable": enable.strip()}
    if unread:
        failures.append(f"{len(unread)} DUTY lines not read, such as line {unread[0]}")
    if not passed:
        failures.append(f"no '{PASS_LINE}' line in {path}")
    return rows, passed


def expected_keys(instance, rows, entries):
    """Log keys of one unit, each with the field name that its sum goes under."""
    for kind, field in rows:
        if field.endswith("[]"):
            for index in range(entries[field]):
                yield (instance, kind, f"{field[:-2]}[{index}]"), field[:-2]
        else:
            yield (instance, kind, field), field


def percent(loads, cycles):
    return f"{100.0 * loads / cycles:.1f}" if cycles else "-"


def table(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    text.append("  ".join("-" * width for width in widths))
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["acl_slice", "acl_top"])
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--rtl", required=True, type=Path, help="rtl folder of the source tree")
    parser.add_argument("--tree", required=True, help="name of the source tree")
    parser.add_argument("--source", type=Path, help="notes on the source tree for the header")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    failures = []
    depth = source_constant(args.rtl / "slice/acl_slice.sv", "QUEUE_DEPTH")
    ts_bits = source_constant(args.rtl / "acl_pkg.sv", "TS_BITS")
    slices = source_constant(args.rtl / "acl_pkg.sv", "SLICES")
    entries = {"entry_best[]": depth, "stored_ts[]": depth, "stored_addr[]": depth, "stored_count[]": depth,
               "stored_bound[]": depth, "entry_valid[]": 2 ** ts_bits, "payload[]": 2 ** ts_bits}

    # expected units
    if args.level == "acl_slice":
        units = slice_units("acl_slice_tb.dut")
        top_units = []
    else:
        units = []
        for index in range(slices):
            units += slice_units(f"acl_top_tb.dut.group[{index}].slice")
        top_units = [(unit, f"acl_top_tb.dut.{unit}", unit_rows, 0)
                     for unit, unit_rows in zip(TOP_UNITS, [TAG_STORE, WRITE_LAUNCH, APB_REGS])]

    rows, passed = {}, False
    if args.log.is_file():
        rows, passed = read_log(args.log, failures)
    else:
        failures.append(f"input missing: {args.log}")

    expected = set()
    for _, instance, unit_rows, _ in units + top_units:
        expected.update(key for key, _ in expected_keys(instance, unit_rows, entries))
    missing = sorted(expected - set(rows))
    if missing:
        failures.append(f"{len(missing)} of {len(expected)} count lines missing, such as {' '.join(missing[0])}")
    extra = sorted(set(rows) - expected)
    if extra:
        failures.append(f"{len(extra)} count lines not expected, such as {' '.join(extra[0])}")

    # One window for every row of a unit. The slices of the top leave reset
    # a cycle apart along the strip, so units may differ.
    unit_windows = defaultdict(set)
    for key, row in rows.items():
        unit_windows[key[0]].add((row["clock"], row["cycles"], row["first"], row["last"]))
        if row["loads"] > row["cycles"]:
            failures.append(f"{' '.join(key)}: {row['loads']} loads in {row['cycles']} cycles")
    windows = defaultdict(int)
    for instance, seen in sorted(unit_windows.items()):
        if len(seen) != 1:
            failures.append(f"{instance}: counts over {len(seen)} different windows")
        for window in seen:
            windows[window] += 1
            if window[1] == 0:
                failures.append(f"{instance}: no {window[0]} cycles counted")

    # sums over instances and entries
    sums = defaultdict(lambda: {"loads": 0, "cycles": 0, "bits": 0, "count": 0, "enable": "", "clock": ""})
    order = []
    for unit, instance, unit_rows, column in units + top_units:
        for key, field in expected_keys(instance, unit_rows, entries):
            if key not in rows:
                continue
            row = rows[key]
            for group in [(unit, key[1], field, column), (unit, key[1], field, "all")]:
                if group not in sums:
                    order.append(group)
                total = sums[group]
                total["loads"] += row["loads"]
                total["cycles"] += row["cycles"]
                total["bits"] = row["bits"]
                total["count"] += 1
                total["clock"] = row["clock"]
                total["enable"] = row["enable"]

    lines = [f"Load-enable duty, {args.level} workload, {args.tree} tree", ""]
    if args.source and args.source.is_file():
        lines += args.source.read_text().rstrip().splitlines() + [""]
    lines.append(f"bench: +verilator+seed+1 +test=workload +period_ns=1, {'passed' if passed else 'no pass line'}")
    for (clock, cycles, first, last), units_in in sorted(windows.items()):
        lines.append(f"{clock}: {cycles} cycles counted with reset released, edges at {first:.3f} ns to {last:.3f} ns "
                     f"({units_in} {'unit' if units_in == 1 else 'units'})")
    lines.append("")
    lines.append("Kinds: release is the load condition at release 1.4.1, gated a register behind a clock gate there,")
    lines.append("and proposed the enable planned for gating. Duty is the share of counted cycles with the enable true.")
    lines.append("")

    if top_units:
        header = ["unit", "field", "kind", "clock", "bits", "duty %", "enable"]
        body = []
        for unit, kind, field, column in order:
            if column != "all" or unit not in TOP_UNITS:
                continue
            total = sums[(unit, kind, field, column)]
            body.append([unit, field, kind, total["clock"], f"{total['bits']} x {total['count']}",
                         percent(total["loads"], total["cycles"]), total["enable"]])
        lines += ["Top registers", ""] + table(header, body) + [""]
        lines += [f"Slice registers, summed over the {slices} slices", ""]

    header = ["unit", "field", "kind", "bits"] + STAGE_NAMES + ["all", "enable"]
    body = []
    for unit, kind, field, column in order:
        if column != "all" or unit in TOP_UNITS:
            continue
        total = sums[(unit, kind, field, "all")]
        cells = []
        for stage in range(len(STAGES)):
            part = sums.get((unit, kind, field, stage))
            cells.append(percent(part["loads"], part["cycles"]) if part else "-")
        body.append([unit, field, kind, f"{total['bits']} x {total['count']}"] + cells
                    + [percent(total["loads"], total["cycles"]), total["enable"]])
    lines += table(header, body)

    if failures:
        lines += [""] + [f"FAIL {failure}" for failure in failures]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
