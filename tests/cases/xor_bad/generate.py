#!/usr/bin/env python3
"""Writes the made-up GDS inputs of the XOR check: a small base layout and two changed copies."""

import argparse
from pathlib import Path

import klayout.db as db

# ASAP7 layer numbers (layer, datatype)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)
BOUNDARY = (100, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def layout(m1_shift=0.0, m2_shift=0.0, unnamed_shift=None):
    """A row of two copies of one cell, with a via and a wire on top. The shifts move
    the top cell's M1 landing and M2 wire along x (um). With unnamed_shift, the top
    cell also holds a box on layer 31/0, which the kit's layer map does not name."""
    result = db.Layout()
    result.dbu = 0.001
    layers = {key: result.layer(*key) for key in (FIN, GATE, ACTIVE, V0, M1, M1_PIN, M2, V1, BOUNDARY)}

    cell = result.create_cell("CELL")
    for index in range(5):
        cell.shapes(layers[FIN]).insert(box(0.0, 0.021 + index * 0.054, 0.324, 0.027 + index * 0.054))
    for x in (0.081, 0.135, 0.189, 0.243):
        cell.shapes(layers[GATE]).insert(box(x - 0.008, 0.0, x + 0.008, 0.27))
    cell.shapes(layers[ACTIVE]).insert(box(0.054, 0.045, 0.270, 0.225))
    cell.shapes(layers[V0]).insert(box(0.117, 0.126, 0.135, 0.144))
    cell.shapes(layers[M1]).insert(box(0.288, 0.063, 0.306, 0.243))
    cell.shapes(layers[M1_PIN]).insert(box(0.288, 0.063, 0.306, 0.243))
    cell.shapes(layers[BOUNDARY]).insert(box(0.0, 0.0, 0.324, 0.27))

    top = result.create_cell("TOP")
    for x in (0.0, 0.324):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    x = 0.297 + m1_shift
    top.shapes(layers[M1]).insert(box(x - 0.009, 0.106, x + 0.009, 0.128))
    top.shapes(layers[V1]).insert(box(0.288, 0.108, 0.306, 0.126))
    top.shapes(layers[M2]).insert(box(0.283 + m2_shift, 0.108, 0.657 + m2_shift, 0.126))
    if unnamed_shift is not None:
        top.shapes(result.layer(31, 0)).insert(box(unnamed_shift, 0.0, unnamed_shift + 0.3, 0.27))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the GDS files")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout().write(str(out / "base.gds"))
    layout(m1_shift=0.036).write(str(out / "m1_moved.gds"))
    layout(m2_shift=0.036).write(str(out / "m2_moved.gds"))
    layout(unnamed_shift=0.0).write(str(out / "unnamed_base.gds"))
    layout(unnamed_shift=0.0).write(str(out / "unnamed_same.gds"))
    layout(unnamed_shift=0.3).write(str(out / "unnamed_moved.gds"))
    print(f"wrote base.gds, m1_moved.gds, m2_moved.gds and the unnamed_*.gds in {out}")


if __name__ == "__main__":
    main()
