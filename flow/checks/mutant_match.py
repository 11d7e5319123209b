#!/usr/bin/env python3
"""Survivors of one mutant draw, matched with an earlier draw by change and place."""

import argparse
import csv
import re
import sys
from pathlib import Path


def read_draw(path):
    if not path.is_file():
        sys.exit(f"FAIL input missing: {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not {"number", "draw", "verdict", "change"} <= set(rows[0]):
        sys.exit(f"FAIL {path}: not a mutants table")
    return rows


def place_key(change):
    """The change without its line number, so that edits above it do not part a pair."""
    match = re.match(r"^(\S+?\.sv):\d+: (.*)$", change)
    if not match:
        return change
    return f"{match[1]}: {match[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--now", required=True, type=Path, help="mutants.csv of the new draw")
    parser.add_argument("--before", required=True, type=Path, help="mutants.csv of the same draw earlier")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    now = read_draw(arguments.now)
    before = {}
    for row in read_draw(arguments.before):
        before.setdefault(place_key(row["change"]), []).append(row)

    # Mutants proved equivalent or set aside by rule are redrawn and do not count.
    unknown = sorted({row["verdict"] for row in now} - {"caught", "survived", "equivalent", "set aside"})
    if unknown:
        sys.exit(f"FAIL unknown verdicts: {', '.join(unknown)}")
    counted = [row for row in now if row["verdict"] in ("caught", "survived")]
    for draw in ("all", "control"):
        rows = [row for row in counted if row["draw"] == draw]
        caught = sum(row["verdict"] == "caught" for row in rows)
        print(f"{arguments.label} {draw}: caught {caught} of {len(rows)}")

    lost = 0
    for row in counted:
        if row["verdict"] == "caught":
            continue
        earlier = before.get(place_key(row["change"]), [])
        if earlier:
            verdicts = ", ".join(f"{entry['number']} {entry['verdict']}" for entry in earlier)
            status = f"also drawn before as {verdicts}"
            if any(entry["verdict"] == "caught" for entry in earlier):
                status += "; CAUGHT BEFORE"
                lost += 1
        else:
            status = "new to this draw"
        print(f"survivor {row['number']} ({row['draw']}): {row['change']} [{status}]")
    if lost:
        print(f"{lost} survivors were caught before")
    return 1 if lost else 0


if __name__ == "__main__":
    sys.exit(main())
