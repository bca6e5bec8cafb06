#!/usr/bin/env python3
"""Copy of a level's GDS without the DEF's placement blockages."""

import argparse
import re
import shutil
import sys

import klayout.db as db


def named_layers(layer_properties, technology):
    names = set()
    for path in (layer_properties, technology):
        with open(path) as stream:
            text = stream.read()
        names.update((int(layer), int(datatype)) for layer, datatype in re.findall(r"(\d+)/(\d+)", text))
    return names


def placement_blockages(path):
    units = None
    rectangles = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside and "PLACEMENT" in words:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.partition("RECT")[2])]
                if len(numbers) != 4:
                    sys.exit(f"{path}: placement blockage that is not one rectangle: {line.strip()}")
                rectangles.append(numbers)
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    return units, rectangles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="DEF that the GDS was merged from")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, with its LEF/DEF map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    known = named_layers(args.layer_map, args.tech)
    unnamed = [index for index in layout.layer_indexes()
               if (layout.get_info(index).layer, layout.get_info(index).datatype) not in known]
    if not unnamed:
        shutil.copyfile(args.gds, args.out)
        print(f"{top.name}: every layer is named by the kit, copied as it is")
        return

    # The merge puts the DEF's placement blockages on a layer that the kit does
    # not name. Such a layer is dropped only when it holds exactly those boxes.
    units, rectangles = placement_blockages(args.layout)
    scale = 1.0 / (units * layout.dbu)
    expected = sorted(tuple(round(value * scale) for value in rectangle) for rectangle in rectangles)
    for index in unnamed:
        info = layout.get_info(index)
        in_cells = [cell.name for cell in layout.each_cell()
                    if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty()]
        boxes = []
        for shape in top.shapes(index).each():
            if not shape.is_box():
                sys.exit(f"{args.gds}: layer {info} holds a shape that is not a box, so it is left to the reader")
            box = shape.box
            boxes.append((box.left, box.bottom, box.right, box.top))
        if in_cells or sorted(boxes) != expected:
            sys.exit(f"{args.gds}: layer {info} is not named by the kit and does not hold exactly the "
                     f"{len(expected)} placement blockages of {args.layout}")
        layout.clear_layer(index)
        layout.delete_layer(index)
        print(f"{top.name}: layer {info} dropped, {len(boxes)} placement blockages of the DEF")
    layout.write(args.out)


if __name__ == "__main__":
    main()
