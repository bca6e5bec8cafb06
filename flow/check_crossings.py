#!/usr/bin/env python3
"""Holds the top's routed wires to the crossing rule: over a partition, only vertical M7."""

import argparse
import re
import sys
from pathlib import Path


def block_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def segments(routing, units):
    """Wire segments of one net's routing as (layer, x0, y0, x1, y1) in microns."""
    for part in re.split(r"\bNEW\b", routing):
        layer = None
        previous = None
        for token in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)|RECT\s*\([^)]*\)|(\b[A-Za-z]\w*\b)", part):
            if token.group(0).startswith("RECT"):
                continue
            if token.group(3):
                word = token.group(3)
                if re.fullmatch(r"M\d", word) and layer is None:
                    layer = word
                continue
            x, y = token.group(1), token.group(2)
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None and layer is not None and (x, y) != previous:
                yield layer, previous[0] / units, previous[1] / units, x / units, y / units
            previous = (x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the partitions")
    parser.add_argument("--crossing-layer", default="M7")
    parser.add_argument("--pin-depth", type=float, default=0.3, help="microns")
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = block_sizes(args.lef)
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
    boxes = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         components, re.M):
        if master in sizes:
            width, height = sizes[master]
            boxes[name] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)

    nets = re.search(r"^NETS.*?^END NETS", text, re.M | re.S).group(0)
    faults = []
    crossings = 0
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
        name, body = net.groups()
        routed = body.split("+ ROUTED", 1)
        if len(routed) < 2:
            continue
        for layer, x0, y0, x1, y1 in segments(routed[1], units):
            for block, box in boxes.items():
                # Pins lie at the partitions' edges, so wires reach a pin's depth into them.
                bx0, by0, bx1, by1 = box[0] + args.pin_depth, box[1] + args.pin_depth, \
                    box[2] - args.pin_depth, box[3] - args.pin_depth
                inside_x = max(x0, x1) > bx0 and min(x0, x1) < bx1
                inside_y = max(y0, y1) > by0 and min(y0, y1) < by1
                if not (inside_x and inside_y):
                    continue
                if layer == args.crossing_layer and x0 == x1:
                    crossings += 1
                    continue
                faults.append(f"{name}: {layer} ({x0}, {y0}) to ({x1}, {y1}) over {block}")

    for fault in faults[:20]:
        print(fault)
    print(f"{crossings} vertical {args.crossing_layer} segments over partitions, {len(faults)} other segments over them")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
