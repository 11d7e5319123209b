"""Stream the strip's final DEF to GDS, with the slices' GDS and the kit's cell layouts."""

import os
import re
import sys

import klayout.db as db

from gds import layer_map


def main():
    env = os.environ
    out = env["OUTPUT_DIR"]
    options, entries = layer_map(env["LAYER_MAP_TECH"])

    # LEF paths count from the DEF's folder, so they are given here in full,
    # or the vias and the slices' outline would be lost.
    config = options.lefdef_config
    lefs = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(os.path.join(out, "6_final.def"), options)
    top = layout.top_cell()

    # The top's own vias
    # Both levels name their generated vias by layers and cut array alone, so
    # a name can stand for different shapes at the two levels. The top's are
    # renamed, or the merge below would draw both shapes into the slices.
    own = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.is_empty()]
    for cell in own:
        cell.name = top.name + "_" + cell.name

    # Slices
    # Their GDS is read into the same layout, and each cell of it is merged
    # with the empty cell of the same name, acl_slice and the kit cells inside
    # it alike. The slices' own GDS is written with the same layer map.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    layout.read(env["SLICE_GDS"], merge)
    for cell in layout.each_cell():
        cell.ghost_cell = False
    if layout.cell("acl_slice") is None or layout.cell("acl_slice").is_empty():
        sys.exit("no layout for acl_slice in " + env["SLICE_GDS"])

    # Kit cells that only the top uses
    filled = set()
    for path in env["CELL_GDS"].split():
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or not target.is_empty() or cell.name in filled:
                continue
            target.copy_tree(cell)
            filled.add(cell.name)

    # The banks have no layout in the kit and stay empty, as black boxes.
    missing = [
        cell.name for cell in layout.each_cell()
        if cell.is_empty() and not re.match(env["GDS_ALLOW_EMPTY"], cell.name)
    ]
    if missing:
        sys.exit("no layout for " + " ".join(sorted(missing)))

    # Pin shapes are copied onto the drawn layer of their metal, so that
    # wires of a level above meet metal over the whole pin.
    for name, (number, datatype) in entries.items():
        if not name.endswith(".PIN"):
            continue
        drawn = entries.get(name[: -len(".PIN")])
        source = layout.find_layer(number, datatype)
        if drawn is None or source is None:
            continue
        target = layout.layer(*drawn)
        top.shapes(target).insert(top.shapes(source))

    layout.write(os.path.join(out, "6_final.gds"))
    print(f"wrote {out}/6_final.gds: top {top.name}, {len(filled)} cell layouts from the kit")


if __name__ == "__main__":
    main()
