#!/usr/bin/env python3
"""Compare the timing of a level under its written SDC with that under the committed one."""

import argparse
import sys


def read_report(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            figures[" ".join(words[:-1])] = words[-1]
    if "untimed" not in figures or "setup worst" not in figures:
        raise SystemExit(f"{path}: not a complete report")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("--written", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    committed = read_report(arguments.committed)
    written = read_report(arguments.written)
    faults = []
    for key in sorted(set(committed) | set(written)):
        if key not in committed or key not in written:
            faults.append(f"{key}: only in the {'committed' if key in committed else 'written'} constraints")
            continue
        before, after = committed[key], written[key]
        if before == after:
            continue
        try:
            gap = abs(float(before) - float(after))
        except ValueError:
            faults.append(f"{key}: {before} against {after}")
            continue
        if key == "untimed" or gap > arguments.tolerance:
            faults.append(f"{key}: {before} against {after}")
    widest = 0.0
    for key in committed:
        try:
            widest = max(widest, abs(float(committed[key]) - float(written.get(key, committed[key]))))
        except ValueError:
            pass
    if faults:
        print(f"FAIL {arguments.name}: {len(faults)} differences, such as")
        for fault in faults[:10]:
            print(f"  {fault}")
        sys.exit(1)
    print(f"pass {arguments.name}: {len(committed)} figures, widest gap {widest:.1f} ps")


if __name__ == "__main__":
    main()
