#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts in place of their LEF views."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(technology):
    """The LEF/DEF layer map of a KLayout technology file, as a KLayout LayerMap."""
    text = ElementTree.parse(technology).getroot().findtext("reader-options/lefdef/layer-map")
    entries = re.findall(r"'([^']+)'", text or "")
    if not entries:
        sys.exit(f"merge_gds: no LEF/DEF layer map in {technology}")
    return db.LayerMap.from_string("\n".join(entries))


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The LEF files are named here with full paths: the technology file's own list counts
    # from the DEF's folder, and a missing LEF loses every via with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config

    # The DEF is read at the cells' database unit. Reading the cells into a layout of
    # another unit changes the unit without scaling what is already there, which shrank
    # the routed design to a quarter of its size.
    cells = db.Layout()
    cells.read(args.gds[0])
    config.dbu = cells.dbu
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.layer_map = lefdef_layer_map(args.layer_map)
    config.create_other_layers = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Cell contents from the kit's GDS. The DEF reader drew each cell from its LEF view;
    # those shapes are dropped and the GDS cell of the same name is read in their place.
    # Every other cell below the top is a via and keeps its shapes.
    masters = lef_macros(args.lef)
    placed = {cell.name for cell in layout.each_cell() if cell.name in masters}
    vias = layout.cells() - len(placed) - 1
    for name in placed:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    # Cells of the GDS files that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in empty:
        if name not in missing:
            print(f"merge_gds: {name} has no layout and stays an empty cell")
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    for path in args.gds[1:]:
        other = db.Layout()
        other.read(path)
        if abs(other.dbu - layout.dbu) > 1e-12:
            sys.exit(f"merge_gds: {path} has a database unit of {other.dbu} um, the layout {layout.dbu} um")
    die = top.dbbox()
    print(f"merge_gds: top cell spans {die.width():.3f} x {die.height():.3f} um at a unit of {layout.dbu} um")

    layout.write(args.output)
    print(f"merge_gds: wrote {args.output}, {len(placed)} cell masters, {vias} vias")


if __name__ == "__main__":
    main()
