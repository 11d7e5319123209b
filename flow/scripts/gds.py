"""Stream the final DEF to GDS, with the kit's cell layouts as instances."""

import os
import re
import sys

import klayout.db as db


def layer_map(tech_file):
    """LEF/DEF layer map of the platform's technology: name to (layer, datatype)."""
    technology = db.Technology()
    technology.load(tech_file)
    entries = {}
    source = open(tech_file).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", source, re.S)
    if not found:
        sys.exit(f"{tech_file} has no LEF/DEF layer map")
    for item in re.findall(r"'([^']+)'", found.group(1)):
        name, spec = [part.strip() for part in item.split(":")]
        layer, datatype = spec.split("/")
        entries[name] = (int(layer), int(datatype))
    return technology.load_layout_options, entries


def main():
    env = os.environ
    out = env["OUTPUT_DIR"]
    options, entries = layer_map(env["LAYER_MAP_TECH"])

    # The LEF paths of the technology file count from the DEF's folder, so
    # they are given here in full, or the vias would be lost.
    config = options.lefdef_config
    config.lef_files = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(os.path.join(out, "6_final.def"), options)
    top = layout.top_cell()
    ghosts = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}

    # Cell layouts
    filled = set()
    for path in env["CELL_GDS"].split():
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or cell.name not in ghosts or cell.name in filled:
                continue
            target.copy_tree(cell)
            filled.add(cell.name)
    for cell in layout.each_cell():
        cell.ghost_cell = False

    # The banks have no layout in the kit and stay empty, as black boxes.
    missing = [
        name for name in ghosts
        if name not in filled and not re.match(env["GDS_ALLOW_EMPTY"], name)
    ]
    if missing:
        sys.exit("no layout for " + " ".join(sorted(missing)))

    # Pin shapes are copied onto the drawn layer of their metal, so that the
    # parent's wires meet metal over the whole pin.
    for name, (number, datatype) in entries.items():
        if not name.endswith(".PIN"):
            continue
        drawn = entries.get(name[: -len(".PIN")])
        source = layout.find_layer(number, datatype)
        if drawn is None or source is None:
            continue
        target = layout.layer(*drawn)
        top.shapes(target).insert(top.shapes(source))

    # No time stamps, so that the same DEF always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(os.path.join(out, "6_final.gds"), options)
    print(f"wrote {out}/6_final.gds: {len(filled)} cell layouts, top {top.name}")


if __name__ == "__main__":
    main()
