#!/usr/bin/env python3
"""Spare groups of a level: their share of the cell area and their reach over the rows."""

import argparse
import json
import re
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

from layout_data import CannotRun, Def, Lef, kit_lefs, read_text, run

SHARE_LIMIT_PCT = 2.0
REACH_LIMIT_UM = 20.0

SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"spare_g(\d+)_(nand|nor|inv|ao21|mux|ringflop|flop|tie)(\d+)")
ROLES = ("nand", "nor", "inv", "ao21", "mux", "flop", "ringflop", "tie")
ROLE_MASTERS = {
    "nand": r"NAND\d\w*",
    "nor": r"NOR\d\w*",
    "inv": r"INVx\w*",
    "ao21": r"AO21x\w*",
    "mux": r"AO22x1",
    # Spare flops are not held (the tree builder must reach them), so repair
    # may size them or change their threshold flavour.
    "flop": r"SDFHx\d_ASAP7_75t_(R|L|SL)",
    "ringflop": r"SDFHx\d_ASAP7_75t_(R|L|SL)",
    "tie": r"TIELOx1",
}
ROW_LINE = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;", re.M)


def spare_cells(layout, lef):
    """Spare instances by group, with role, master, area and outline."""
    groups = defaultdict(list)
    wrong_masters = []
    for component in layout.components:
        name = component["name"]
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            raise CannotRun(f"spare instance {name} does not read as spare_g<group>_<role><index>")
        if not component["placed"]:
            raise CannotRun(f"spare instance {name} is not placed")
        role = match.group(2)
        pattern = ROLE_MASTERS[role] if "ASAP7" in ROLE_MASTERS[role] else ROLE_MASTERS[role] + "_ASAP7_75t_R"
        if not re.fullmatch(pattern, component["master"]):
            wrong_masters.append(f"{name} ({component['master']})")
        width, height, _ = lef.master(component["master"])
        groups[match.group(1)].append({
            "name": name,
            "role": role,
            "master": component["master"],
            "area": width * height,
            "box": layout.box(component, lef),
        })
    return groups, wrong_masters


def site_rows(path, lef, units):
    """Site centres of every ROW, gathered by the rows' centre line."""
    text = read_text(path)
    declared = len(re.findall(r"^ROW ", text, re.M))
    parsed = ROW_LINE.findall(text)
    if len(parsed) != declared:
        raise CannotRun(f"{path} has {declared} ROW lines and {len(parsed)} were read")
    lines = defaultdict(list)
    spans = defaultdict(list)
    sites = 0
    for name, site, x, y, across, up, step_x, step_y in parsed:
        if site not in lef.sites:
            raise CannotRun(f"no LEF gives the site {site} of row {name}")
        width, height = lef.sites[site]
        across, up = int(across), int(up)
        if (across > 1 and not step_x) or (up > 1 and not step_y):
            raise CannotRun(f"row {name} repeats without a step")
        step_x = int(step_x or 0) / units
        step_y = int(step_y or 0) / units
        for index in range(up):
            centre_y = round(int(y) / units + index * step_y + height / 2, 4)
            lines[centre_y].append(int(x) / units + width / 2 + step_x * np.arange(across))
            spans[centre_y].append((int(x) / units, int(x) / units + step_x * (across - 1) + width, name))
        sites += across * up
    return {y: np.sort(np.concatenate(parts)) for y, parts in lines.items()}, spans, sites


def reach(lines, boxes):
    """Worst distance from a site centre to the nearest spare cell outline, and where it is.

    Cells wholly left or right of a site are found with running minima over the cells sorted
    by edge, and cells that span a site are painted onto the sites they cover.
    """
    left_edges, bottoms, right_edges, tops = boxes.T
    by_right = np.argsort(right_edges)
    by_left = np.argsort(left_edges)
    sorted_right = right_edges[by_right]
    sorted_left = left_edges[by_left]
    worst = (-1.0, None, None)
    over = 0
    for centre_y, centres in lines.items():
        vertical = np.maximum(0.0, np.maximum(bottoms - centre_y, centre_y - tops))

        # Cells wholly left of the site
        running = np.minimum.accumulate((vertical - right_edges)[by_right])
        index = np.searchsorted(sorted_right, centres, side="right")
        distance = np.where(index > 0, centres + running[np.maximum(index - 1, 0)], np.inf)

        # Cells wholly right of the site
        running = np.minimum.accumulate(((vertical + left_edges)[by_left])[::-1])[::-1]
        index = np.searchsorted(sorted_left, centres, side="left")
        distance = np.minimum(distance, np.where(index < len(sorted_left),
                                                 running[np.minimum(index, len(sorted_left) - 1)] - centres, np.inf))

        # Cells that span the site
        first = np.searchsorted(centres, left_edges, side="right")
        last = np.searchsorted(centres, right_edges, side="left")
        counts = np.maximum(last - first, 0)
        if counts.sum():
            starts = np.repeat(first - np.cumsum(counts) + counts, counts)
            covered = starts + np.arange(counts.sum())
            np.minimum.at(distance, covered, np.repeat(vertical, counts))

        over += int(np.count_nonzero(distance > REACH_LIMIT_UM + 1e-9))
        position = int(np.argmax(distance))
        if distance[position] > worst[0]:
            worst = (float(distance[position]), float(centres[position]), centre_y)
    return worst, over


def nearest_group(x, y, cells):
    distances = [(max(0.0, cell["box"][0] - x, x - cell["box"][2]) + max(0.0, cell["box"][1] - y, y - cell["box"][3]), group)
                 for group, members in cells.items() for cell in members]
    return min(distances)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files besides the kit's, such as the partitions' abstracts")
    parser.add_argument("--stage", default="layout", help="name of the layout's stage in the report")
    parser.add_argument("--json", help="file for the figures")
    args = parser.parse_args()

    lef = Lef(kit_lefs() + args.lef)
    layout = Def(args.layout)

    # Cell area of the level. Partitions and memories are blocks, and fill and decap are CORE SPACER.
    cell_area = 0.0
    cell_count = 0
    for component in layout.components:
        if lef.is_block(component["master"]) or lef.is_fill(component["master"]):
            continue
        width, height, _ = lef.master(component["master"])
        cell_area += width * height
        cell_count += 1
    if cell_count == 0:
        raise CannotRun(f"{args.layout} holds no standard cells")

    # Groups
    groups, wrong_masters = spare_cells(layout, lef)
    spare_area = sum(cell["area"] for members in groups.values() for cell in members)
    share = 100 * spare_area / cell_area
    roles = Counter(cell["role"] for members in groups.values() for cell in members)
    makeups = Counter(tuple(Counter(cell["role"] for cell in members)[role] for role in ROLES) for members in groups.values())
    ring_groups = sorted(group for group, members in groups.items() if any(cell["role"] == "ringflop" for cell in members))

    # Reach
    lines, row_spans, site_count = site_rows(args.layout, lef, layout.units)
    if not site_count:
        raise CannotRun(f"{args.layout} has no rows")
    worst_distance = worst_x = worst_y = worst_row = worst_group = None
    over = site_count
    if groups:
        boxes = np.array([cell["box"] for members in groups.values() for cell in members], dtype=float)
        (worst_distance, worst_x, worst_y), over = reach(lines, boxes)
        worst_row = next(name for low, high, name in row_spans[worst_y] if low <= worst_x <= high)
        worst_group = nearest_group(worst_x, worst_y, groups)

    # Table
    print(f"{layout.design}, {args.stage}: {args.layout}")
    print(f"  {'standard cells':<30} {cell_count:>10} {cell_area:>12.2f} um2")
    print(f"  {'spare cells':<30} {sum(roles.values()):>10} {spare_area:>12.2f} um2")
    print(f"  {'spare share':<30} {'':>10} {share:>12.2f} % (at least {SHARE_LIMIT_PCT:g}%)")
    print(f"  {'spare groups':<30} {len(groups):>10}")
    print(f"  {'groups with a ring_clk flop':<30} {len(ring_groups):>10}")
    print(f"  {'row sites':<30} {site_count:>10}")
    if groups:
        print(f"  {'worst reach':<30} {'':>10} {worst_distance:>12.3f} um (at most {REACH_LIMIT_UM:g} um)")
        print(f"  {'at':<30} ({worst_x:.3f}, {worst_y:.3f}) in {worst_row}, nearest group g{worst_group}")
        print(f"  {'sites beyond reach':<30} {over:>10}")
        print()
        print("  " + " ".join(f"{role:>8}" for role in ROLES) + "   groups")
        for makeup, count in sorted(makeups.items(), key=lambda entry: -entry[1]):
            print("  " + " ".join(f"{number:>8}" for number in makeup) + f"   {count:>6}")
        print("  " + " ".join(f"{roles[role]:>8}" for role in ROLES) + "   cells in all")
    for entry in wrong_masters:
        print(f"  master does not fit the role: {entry}")

    # Verdict
    faults = []
    if not groups:
        faults.append("no spare instances")
    else:
        if share < SHARE_LIMIT_PCT:
            faults.append(f"share {share:.2f}% under {SHARE_LIMIT_PCT:g}%")
        if worst_distance > REACH_LIMIT_UM + 1e-9:
            faults.append(f"reach {worst_distance:.3f} um over {REACH_LIMIT_UM:g} um")
        if not ring_groups:
            faults.append("no group with a ring_clk flop")
        if wrong_masters:
            faults.append(f"wrong master on {len(wrong_masters)} of the spare cells")
    met = not faults

    # Figures
    if args.json:
        figures = {
            "design": layout.design,
            "stage": args.stage,
            "def": args.layout,
            "pass": met,
            "faults": faults,
            "cell_count": cell_count,
            "cell_area_um2": round(cell_area, 4),
            "spare_area_um2": round(spare_area, 4),
            "share_pct": round(share, 4),
            "share_limit_pct": SHARE_LIMIT_PCT,
            "reach_um": None if worst_distance is None else round(worst_distance, 4),
            "reach_limit_um": REACH_LIMIT_UM,
            "worst_site": None if worst_distance is None else {"x": worst_x, "y": worst_y, "row": worst_row,
                                                               "nearest_group": f"g{worst_group}"},
            "row_sites": site_count,
            "sites_beyond_reach": over,
            "groups": len(groups),
            "ring_clk_groups": [f"g{group}" for group in ring_groups],
            "cells_by_role": {role: roles[role] for role in ROLES},
            "wrong_masters": wrong_masters,
            "group_cells": {f"g{group}": {role: count for role, count in Counter(cell["role"] for cell in members).items()}
                            for group, members in sorted(groups.items())},
        }
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")

    reach_text = "reach not measured" if worst_distance is None else f"reach {worst_distance:.2f} um"
    print(f"SPARES {'PASS' if met else 'FAIL'} {layout.design} share {share:.2f}% {reach_text} "
          f"groups {len(groups)} ring_clk groups {len(ring_groups)}" + (f" ({'; '.join(faults)})" if faults else ""))
    return met


if __name__ == "__main__":
    run(main)
