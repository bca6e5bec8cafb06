#!/usr/bin/env python3
"""SLVT share of the cells of a level, in its synthesized netlist and in its layout."""

import argparse
from collections import Counter

from layout_data import KIT_CELL, CannotRun, Def, Lef, kit_lefs, netlist_cells, run

LIMIT_PCT = 28.0


def share(masters, lef):
    """Counts by threshold flavour of the kit's logic cells, leaving out taps and fill."""
    flavours = Counter()
    for master in masters:
        match = KIT_CELL.search(master)
        if match and not lef.is_physical(master):
            flavours[match.group(1)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--def", dest="layout", help="placed or routed layout")
    parser.add_argument("--stage", default="layout", help="name of the layout's stage in the table")
    args = parser.parse_args()
    if not args.netlist and not args.layout:
        raise CannotRun("give a netlist, a layout or both")

    lef = Lef(kit_lefs())
    rows = []
    if args.netlist:
        rows.append(("synthesized", args.netlist, share(netlist_cells(args.netlist).values(), lef)))
    if args.layout:
        layout = Def(args.layout)
        rows.append((args.stage, args.layout, share((c["master"] for c in layout.components), lef)))

    # Table
    met = True
    print(f"{'netlist':<12} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}  file")
    for stage, path, flavours in rows:
        total = sum(flavours.values())
        if total == 0:
            raise CannotRun(f"{path} holds no logic cells of the kit")
        percent = 100 * flavours["SL"] / total
        met &= percent <= LIMIT_PCT
        print(f"{stage:<12} {total:>8} {flavours['L']:>8} {flavours['R']:>8} {flavours['SL']:>8} {percent:>7.2f}  {path}")

    print(f"SLVT {'PASS' if met else 'FAIL'}: at most {LIMIT_PCT:g}% of the cells")
    return met


if __name__ == "__main__":
    run(main)
