#!/usr/bin/env python3
"""Check that the top's M4.W.3 markers all lie on an SRAM supply rail inside a slice."""

import argparse
import re
import sys

UNITS = 1000.0
TOLERANCE = 0.0005


def read_components(def_path, master_pattern):
    """Placed instances of the matching masters: name, master, x, y, orientation (um)."""
    units = UNITS
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(" + master_pattern + r")\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, master, x, y, orientation = match.groups()
                found.append((name, master, int(x) / units, int(y) / units, orientation))
    return found


def read_macro(lef_path, macro):
    """Size and M4 supply rectangles of one macro in its LEF."""
    size = None
    rails = []
    in_macro = False
    pin = None
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "M4":
                rails.append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None or not rails:
        sys.exit(f"error: no size or no M4 supply rails for {macro} in {lef_path}")
    return size, rails


def place(rect, x, y, orientation, size):
    """A macro's rectangle in its parent, for the orientations that the layout uses."""
    left, bottom, right, top = rect
    width, height = size
    if orientation == "N":
        return (x + left, y + bottom, x + right, y + top)
    if orientation == "FS":
        return (x + left, y + height - top, x + right, y + height - bottom)
    if orientation == "FN":
        return (x + width - right, y + bottom, x + width - left, y + top)
    if orientation == "S":
        return (x + width - right, y + height - top, x + width - left, y + height - bottom)
    sys.exit(f"error: orientation {orientation} is not handled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--markers", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--sram-lef", nargs="+", required=True)
    args = parser.parse_args()

    # SRAM rails in the slice's own frame
    with open(args.slice_lef) as handle:
        sizes = re.findall(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not sizes:
        sys.exit(f"error: no SIZE in {args.slice_lef}")
    slice_size = (float(sizes[0][0]), float(sizes[0][1]))

    macros = {}
    for path in args.sram_lef:
        name = re.search(r"(fakeram\w+)\.lef$", path)
        if not name:
            sys.exit(f"error: {path} is not an SRAM LEF")
        macros[name.group(1)] = read_macro(path, name.group(1))
    srams = read_components(args.slice_def, "|".join(macros))
    if not srams:
        sys.exit(f"error: no SRAMs placed in {args.slice_def}")
    local_rails = []
    for _, master, x, y, orientation in srams:
        size, rails = macros[master]
        local_rails.extend(place(rail, x, y, orientation, size) for rail in rails)

    # The same rails in every slice of the top
    slices = read_components(args.top_def, "acl_slice")
    if not slices:
        sys.exit(f"error: no slices placed in {args.top_def}")
    rails = [place(rail, x, y, orientation, slice_size)
             for _, _, x, y, orientation in slices for rail in local_rails]

    # Markers are edges: rule x1 y1 x2 y2
    markers = []
    with open(args.markers) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != args.rule:
                continue
            if len(words) != 5:
                sys.exit(f"error: {args.markers}:{number}: cannot read '{line.strip()}'")
            markers.append(tuple(float(value) for value in words[1:]))

    off = []
    for x1, y1, x2, y2 in markers:
        on_rail = any(
            left - TOLERANCE <= min(x1, x2) and max(x1, x2) <= right + TOLERANCE
            and bottom - TOLERANCE <= min(y1, y2) and max(y1, y2) <= top + TOLERANCE
            for left, bottom, right, top in rails)
        if not on_rail:
            off.append((x1, y1, x2, y2))

    print(f"{len(markers)} {args.rule} markers in {args.markers}, "
          f"{len(rails)} SRAM supply rails in {len(slices)} slices")
    for marker in off[:10]:
        print("off a rail: %.3f %.3f %.3f %.3f" % marker)
    if off:
        print(f"FAIL {len(off)} of {len(markers)} markers lie off every SRAM rail")
        return 1
    print(f"PASS every {args.rule} marker lies on an SRAM supply rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
