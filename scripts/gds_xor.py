#!/usr/bin/env python3
"""XOR of two GDS files by layer: every layer through M1 must be identical, the upper layers are summarized."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Layers above M1, by the names of the kit's layer map
UPPER = re.compile(r"^(M[2-9]|V[1-9]|Pad)$", re.IGNORECASE)


class CannotRun(Exception):
    pass


def layer_names(layer_map, tech):
    """Name of each GDS layer and datatype, from the layer properties and the LEF/DEF map."""
    names = {}
    try:
        root = ElementTree.parse(layer_map).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer map {layer_map}: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        words = (entry.findtext("name") or "").split()
        # Entries read 'LAYER / DATATYPE NAME PURPOSE'
        if match and len(words) >= 4 and words[1] == "/":
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:])
    if tech:
        try:
            text = Path(tech).read_text()
        except OSError as error:
            raise CannotRun(f"cannot read the technology file {tech}: {error}")
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CannotRun(f"no layers named in {layer_map}")
    return names


def load(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def xor_layer(base, changed, key, tile_um, threads):
    """XOR of one layer over the whole of both top cells, in tiles, merged."""
    indexes = []
    for layout, _ in (base, changed):
        index = layout.find_layer(key[0], key[1])
        indexes.append(layout.layer(key[0], key[1]) if index is None else index)
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", base[0], base[1].cell_index(), indexes[0])
    processor.input("b", changed[0], changed[1].cell_index(), indexes[1])
    processor.output("x", difference)
    processor.tile_size(tile_um, tile_um)
    processor.dbu = base[0].dbu
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--layer-map", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--tech", help="KLayout technology (.lyt), for the names of its LEF/DEF layer map")
    parser.add_argument("--tile", type=float, default=25.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="file that gets the same report")
    args = parser.parse_args()

    lines = []
    try:
        names = layer_names(args.layer_map, args.tech)
        for path in (args.base, args.changed):
            if not Path(path).is_file():
                raise CannotRun(f"no file {path}")
        base = load(args.base)
        changed = load(args.changed)
        if abs(base[0].dbu - changed[0].dbu) > 1e-12:
            raise CannotRun(f"database units differ: {base[0].dbu} and {changed[0].dbu}")

        keys = set()
        for layout, _ in (base, changed):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        # A layer that the layer map does not name (the soft placement blockages
        # that the DEF reader writes, say) cannot be put above or below M1. It
        # is passed over only where both files hold the same shapes on it.
        unnamed = sorted(key for key in keys if key not in names)
        unnamed_differing = [key for key in unnamed
                             if not xor_layer(base, changed, key, args.tile, args.threads).is_empty()]
        if unnamed_differing:
            raise CannotRun("layers without a name in the layer map differ: "
                            + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed_differing))
        keys -= set(unnamed)
        lower = sorted(key for key in keys if not UPPER.match(names[key].split()[0]))
        upper = sorted(key for key in keys if UPPER.match(names[key].split()[0]))
        for needed in ("M1", "V0"):
            if not any(names[key].split()[0] == needed for key in lower):
                raise CannotRun(f"neither file holds {needed}")

        lines.append(f"base {args.base}, top cell {base[1].name}")
        lines.append(f"changed {args.changed}, top cell {changed[1].name}")
        if unnamed:
            lines.append("layers without a name, identical in both: "
                         + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
        lines.append("")
        lines.append("Layers through M1")
        differing = 0
        for key in lower:
            difference = xor_layer(base, changed, key, args.tile, args.threads)
            label = f"{key[0]}/{key[1]} {names[key]}"
            if difference.is_empty():
                lines.append(f"  {label:<24} identical")
            else:
                differing += 1
                area = difference.area() * base[0].dbu ** 2
                box = difference.bbox().to_dtype(base[0].dbu)
                lines.append(f"  {label:<24} DIFFERENT: {difference.count()} polygons, {area:.6f} um2, within {box}")

        lines.append("")
        lines.append("Layers above M1")
        for key in upper:
            difference = xor_layer(base, changed, key, args.tile, args.threads)
            label = f"{key[0]}/{key[1]} {names[key]}"
            if difference.is_empty():
                lines.append(f"  {label:<24} identical")
            else:
                area = difference.area() * base[0].dbu ** 2
                box = difference.bbox().to_dtype(base[0].dbu)
                lines.append(f"  {label:<24} {difference.count()} polygons differ, {area:.4f} um2, within {box}")
        lines.append("")
        if differing:
            lines.append(f"FAIL: {differing} of {len(lower)} layers through M1 differ")
        else:
            lines.append(f"PASS: all {len(lower)} layers through M1 are identical")
    except CannotRun as error:
        lines.append(f"CANNOT RUN: {error}")
        differing = None
    except Exception as error:  # a crash of the reader or the XOR is no verdict either
        lines.append(f"CANNOT RUN: {type(error).__name__}: {error}")
        differing = None

    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    if differing is None:
        sys.exit(2)
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
