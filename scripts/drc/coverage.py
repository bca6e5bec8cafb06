#!/usr/bin/env python3
"""Share of a die's DRC windows that sign-off's drc draws have covered, and their markers."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
CLIPPED_LAYERS = {(25, 0), (35, 0), (45, 0), (55, 0)}
HALO_UM = 1.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class CoverageError(Exception):
    pass


def window_index(path, grid):
    """Grid cell of one window file.

    The via layers are clipped to the window and its halo, while cells that reach into it
    are kept whole, so the window is the grid cell nearest to the vias that holds them all.
    """
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    clipped = db.DBox()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        box = top.dbbox_per_layer(layer)
        if (info.layer, info.datatype) == BOUNDARY_LAYER or box.empty():
            continue
        if (info.layer, info.datatype) in CLIPPED_LAYERS:
            clipped += box
    if clipped.empty():
        raise CoverageError(f"{path} holds no via shapes")
    columns, rows, width, height = grid
    pitch_x, pitch_y = width / columns, height / rows
    candidates = []
    for row in range(rows):
        for column in range(columns):
            window = db.DBox(column * pitch_x - HALO_UM, row * pitch_y - HALO_UM,
                             (column + 1) * pitch_x + HALO_UM, (row + 1) * pitch_y + HALO_UM)
            if window.contains(clipped.p1) and window.contains(clipped.p2):
                distance = window.center().distance(clipped.center())
                candidates.append((distance, row * columns + column))
    if not candidates:
        raise CoverageError(f"{path} fits no window of the grid")
    return min(candidates)[1]


def die_size(path):
    """Width and height of the die, from the boundary layer of a window file."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    layer = layout.find_layer(*BOUNDARY_LAYER)
    if layer is None:
        raise CoverageError(f"{path} has no die boundary on layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}")
    box = layout.top_cell().dbbox_per_layer(layer)
    if box.empty() or box.left != 0 or box.bottom != 0:
        raise CoverageError(f"{path}: the die boundary {box} does not start at the origin")
    return box.width(), box.height()


def collect(folder):
    """One draw: its report's verdict and notes, and the grid cells of its windows."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise CoverageError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise CoverageError(f"{report_path} has no drc check")
    notes = [note for note in drc.get("notes", []) if NOTE.search(note)]
    if len(notes) != 1:
        raise CoverageError(f"{report_path} does not say how many windows the deck ran on")
    drawn, total = (int(value) for value in NOTE.search(notes[0]).groups())
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if len(files) != drawn:
        raise CoverageError(f"{folder}: {len(files)} window files, the report names {drawn}")
    width, height = die_size(files[0])
    grid = (math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM), width, height)
    if grid[0] * grid[1] != total:
        raise CoverageError(f"{folder}: a {grid[0]} x {grid[1]} grid is not the report's {total} windows")
    cells = sorted({window_index(path, grid) for path in files})
    if len(cells) != drawn:
        raise CoverageError(f"{folder}: {drawn} windows fall on only {len(cells)} grid cells")
    figures = drc.get("figures", {})
    if "drc_violations" not in figures:
        raise CoverageError(f"{report_path} has no drc_violations figure")
    return {
        "generator": "scripts/drc/coverage.py collect",
        "folder": str(folder),
        "status": drc.get("status"),
        "violations": figures["drc_violations"]["value"],
        "stock_markers": figures.get("drc_stock_markers", {}).get("value"),
        "windows": total,
        "cells": cells,
    }


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("collect", help="read one draw's folder into a small record")
    one.add_argument("folder", type=Path)
    one.add_argument("--seed", required=True)
    one.add_argument("--output", type=Path, required=True)
    total = sub.add_parser("sum", help="union of the draws' records of one level")
    total.add_argument("records", type=Path, nargs="+")
    total.add_argument("--min-share", type=float, default=0.0, help="fail under this share of windows, in percent")
    total.add_argument("--columns", type=int, help="print the die's grid of that many columns, drawn or not")
    args = parser.parse_args()

    try:
        if args.command == "collect":
            record = collect(args.folder)
            record["seed"] = args.seed
            args.output.write_text(json.dumps(record) + "\n")
            print(f"seed {args.seed}: {len(record['cells'])} of {record['windows']} windows, drc {record['status']}, "
                  f"{record['violations']} markers beyond the stock rules")
            return 0

        records = [json.loads(path.read_text()) for path in args.records]
        windows = {record["windows"] for record in records}
        if len(windows) != 1:
            raise CoverageError(f"the records are of dies with {sorted(windows)} windows")
        total_windows = windows.pop()
        covered = set()
        for record in records:
            new = len(set(record["cells"]) - covered)
            covered.update(record["cells"])
            print(f"seed {record['seed']}: {len(record['cells'])} windows, {new} not drawn before, "
                  f"{len(covered)} in all, drc {record['status']}, {record['violations']} markers beyond the stock rules")
        if args.columns:
            if total_windows % args.columns:
                raise CoverageError(f"{total_windows} windows do not make rows of {args.columns}")
            print(f"windows by grid cell, top row first ('#' drawn, '.' never drawn):")
            for row in reversed(range(total_windows // args.columns)):
                print("    " + "".join("#" if row * args.columns + column in covered else "."
                                      for column in range(args.columns)))
        share = 100.0 * len(covered) / total_windows
        bad = [record["seed"] for record in records if record["status"] != "pass" or record["violations"] != 0]
        print(f"{len(records)} draws cover {len(covered)} of {total_windows} windows ({share:.1f}%)")
        if bad:
            print(f"draws with markers beyond the stock rules or a failed check: {', '.join(bad)}")
            return 1
        if share < args.min_share:
            print(f"under {args.min_share:.0f}% of the windows")
            return 1
        return 0
    except CoverageError as error:
        print(f"drc coverage: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
