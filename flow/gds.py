#!/usr/bin/env python3
"""GDS of a routed level: its DEF read through the LEFs, with every cell's own layout merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader settings and layer map from the technology, with our LEFs
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.top_cell()

    # The cells of the DEF keep their names, and their LEF shapes give way to
    # the layouts from the GDS files.
    cells = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index():
            cells[cell.name] = cell
    merged = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for library_cell in library.each_cell():
            cell = cells.get(library_cell.name)
            if cell is None or cell.name in merged:
                continue
            cell.clear()
            cell.copy_tree(library_cell)
            merged.add(cell.name)

    # Every LEF macro that is placed needs a layout, except those allowed to stay abstract.
    macros = set()
    for path in args.lef[1:]:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    allowed = re.compile(args.allow_empty)
    missing = sorted(name for name in cells if name in macros and name not in merged and not allowed.search(name))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    layout.write(args.out)
    print(f"{top.name}: {len(merged)} cells merged, {len(cells) - len(merged)} vias and empty cells kept")


if __name__ == "__main__":
    main()
