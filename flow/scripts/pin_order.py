#!/usr/bin/env python3
"""Pin order of the slice's spine edge and of the strip's west and east edges, as CSV and pictures."""

import argparse
import re
import subprocess

SLICE_GROUPS = [("clk", "clk"), ("key_*", "key_"), ("wr_*", "wr_"), ("rst_n", "rst_n"),
                ("res_*", "res_"), ("scan_*", "scan_")]
TOP_GROUPS = [("apb_*", "apb_"), ("presetn", "presetn"), ("pclk", "pclk"), ("rst_n", "rst_n"),
              ("clk", "clk"), ("key_*", "key_"), ("scan_*", "scan_"), ("res_*", "res_")]
COLOURS = {"clk": "#d62728", "pclk": "#d62728", "key_*": "#1f77b4", "wr_*": "#2ca02c", "rst_n": "#9467bd",
           "presetn": "#9467bd", "res_*": "#ff7f0e", "scan_*": "#7f7f7f", "apb_*": "#17becf"}

# DEF orientation to a transform of a point inside a cell of the given size
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
}
LEF_NAME = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


def group_of(name, groups):
    for group, prefix in groups:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return group
    raise SystemExit(f"pin {name} is in no group")


def read_lef(path, macro):
    """Size and signal pins of a macro: name, direction, layer, rectangle."""
    text = open(path).read()
    match = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        direction = re.search(r"DIRECTION (\S+)", pin).group(1).lower()
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
        if len(shapes) != 1:
            raise SystemExit(f"pin {name} has {len(shapes)} shapes, where one was expected")
        layer, *box = shapes[0]
        pins.append((name, direction, layer, [float(value) for value in box]))
    if not pins:
        raise SystemExit(f"{path}: no signal pins in {macro}")
    return width, height, pins


def read_copies(path, master):
    """Placed copies of a master in a DEF: instance, x, y, orientation, in um."""
    units = None
    copies = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(master))
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, x, y, orientation = match.groups()
                copies.append((name.replace("\\", ""), int(x) / units, int(y) / units, orientation))
    if units is None or not copies:
        raise SystemExit(f"{path}: no placed {master}")
    for copy in copies:
        if copy[3] not in ORIENT:
            raise SystemExit(f"{copy[0]} has orientation {copy[3]}, which this script does not handle")
    return sorted(copies, key=lambda copy: int(re.search(r"\d+", copy[0]).group()))


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    raise SystemExit(f"a pin at {box} lies on no edge")


def runs(pins, groups, pitch_gap):
    """Consecutive pins of one group along an edge: group, first and last offset, count."""
    found = []
    for name, offset in pins:
        group = group_of(name, groups)
        if found and found[-1][0] == group and offset - found[-1][2] <= pitch_gap:
            found[-1][2] = offset
            found[-1][3] += 1
        else:
            found.append([group, offset, offset, 1])
    return found


def draw(path, bars, length, scale, title):
    """One horizontal bar for each edge, each run of pins as a coloured span, labels stacked above it."""
    margin = 20
    levels = 4
    row = 40 + 12 * levels
    width = int(length * scale) + 3 * margin + 40
    height = row * len(bars) + 30
    commands = ["convert", "-size", f"{width}x{height}", "xc:white", "-font", "DejaVu-Sans", "-pointsize", "11",
                "-fill", "black", "-draw", f"text {margin},16 '{title}'"]
    for index, (label, spans) in enumerate(bars):
        top = 30 + index * row + 12 * levels + 6
        commands += ["-fill", "#eeeeee", "-stroke", "#555555", "-draw",
                     f"rectangle {margin},{top} {margin + length * scale:.0f},{top + 12}",
                     "-stroke", "none", "-fill", "black", "-draw", f"text {margin},{top + 28} '{label}'"]
        ends = [-1e9] * levels
        for group, first, last, count in spans:
            left = margin + first * scale
            right = max(margin + last * scale, left + 2)
            commands += ["-fill", COLOURS[group], "-draw", f"rectangle {left:.1f},{top - 2} {right:.1f},{top + 14}"]
            text = f"{group} {count}"
            free = [number for number in range(levels) if ends[number] <= left]
            level = free[0] if free else min(range(levels), key=lambda number: ends[number])
            start = max(left, ends[level] + 4)
            ends[level] = start + 7 * len(text)
            commands += ["-draw", f"text {start:.0f},{top - 6 - 12 * level} '{text}'"]
    commands += ["-strip", "-colors", "32", f"PNG8:{path}"]
    subprocess.run(commands, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-csv", required=True)
    parser.add_argument("--top-csv", required=True)
    parser.add_argument("--slice-png", required=True)
    parser.add_argument("--top-png", required=True)
    parser.add_argument("--pitch", type=float, default=0.192)
    arguments = parser.parse_args()
    sources = f"{arguments.slice_lef}, {arguments.top_lef} and {arguments.top_def}"
    note = f"# Generated by flow/scripts/pin_order.py (make pin-order) from {sources}. Lengths in um."

    # Slice spine edge, and each pin in every copy
    width, height, pins = read_lef(arguments.slice_lef, "acl_slice")
    copies = read_copies(arguments.top_def, "acl_slice")
    edges = {edge_of(box, width, height) for name, direction, layer, box in pins}
    if len(edges) != 1:
        raise SystemExit(f"the slice's pins lie on the edges {sorted(edges)}, where one was expected")
    order = []
    with open(arguments.slice_csv, "w") as handle:
        handle.write(note + "\n")
        handle.write(f"# Offset is the pin's centre from the slice's origin along its {edges.pop()} edge; "
                     "x is the centre in the strip, y the strip's edge line of the pin.\n")
        columns = ["pin", "group", "direction", "layer", "offset", "width"]
        for name, x, y, orientation in copies:
            columns += [f"{name} {LEF_NAME[orientation]} x", f"{name} {LEF_NAME[orientation]} y"]
        handle.write(",".join(columns) + "\n")
        for name, direction, layer, (x0, y0, x1, y1) in sorted(pins, key=lambda pin: (pin[3][0], pin[0])):
            offset = (x0 + x1) / 2
            row = [name, group_of(name, SLICE_GROUPS), direction, layer, f"{offset:.3f}", f"{x1 - x0:.3f}"]
            for copy, origin_x, origin_y, orientation in copies:
                px, py = ORIENT[orientation](offset, y0, width, height)
                row += [f"{origin_x + px:.3f}", f"{origin_y + py:.3f}"]
            handle.write(",".join(row) + "\n")
            order.append((name, offset))
    slice_runs = runs(order, SLICE_GROUPS, 2 * arguments.pitch + 1e-6)
    draw(arguments.slice_png, [("acl_slice spine edge from the origin (R0), 4 pixels a um", slice_runs)], width, 4.0,
         f"acl_slice: {len(order)} pins on {pins[0][2]} along the spine edge, {width} um")

    # Strip edges
    top_width, top_height, top_pins = read_lef(arguments.top_lef, "acl_top")
    by_edge = {"west": [], "east": []}
    with open(arguments.top_csv, "w") as handle:
        handle.write(note + "\n")
        handle.write("# Offset is the pin's centre from the strip's origin along its edge (y).\n")
        handle.write("pin,group,direction,edge,layer,offset,width\n")
        for name, direction, layer, box in sorted(top_pins, key=lambda pin: (pin[3][0], -pin[3][1])):
            edge = edge_of(box, top_width, top_height)
            if edge not in by_edge:
                raise SystemExit(f"strip pin {name} lies on the {edge} edge")
            offset = (box[1] + box[3]) / 2
            handle.write(f"{name},{group_of(name, TOP_GROUPS)},{direction},{edge},{layer},{offset:.3f},{box[3] - box[1]:.3f}\n")
            by_edge[edge].append((name, offset))
    bars = []
    for edge in ("west", "east"):
        pins_on_edge = sorted(by_edge[edge], key=lambda pin: pin[1])
        bars.append((f"{edge} edge, {len(pins_on_edge)} pins, y from the origin at the left, 4 pixels a um", runs(pins_on_edge, TOP_GROUPS, 2 * arguments.pitch + 1e-6)))
    draw(arguments.top_png, bars, top_height, 4.0,
         f"acl_top: pins on {top_pins[0][2]} of the west and east edges, {top_height} um high")


if __name__ == "__main__":
    main()
