#!/usr/bin/env python3
"""The flow's DRC deck on the windows that sign-off's draws left out: a stand-in for them.

Sign-off's drc check runs the deck on a draw of the die's 10 um windows and judges every rule that
stock blocks do not break. Its draws favour windows with standard cells, so those that hold mostly
a macro, or nothing, are seldom drawn. This check stands in for them. Each window that no draw
covered is clipped from the die with a halo, the flow's own deck runs on it, and every marker whose
centre lies in the window proper counts. The same is done for a sample of drawn windows: the drawn
neighbours of the undrawn ones, two dozen at most. Those all passed sign-off with no marker beyond
the stock rules, so a rule that the deck breaks there is one that sign-off counts as stock. A rule
broken in an undrawn window and in none of the sampled drawn windows is one that sign-off was never
seen to accept on this die: the check fails on it. It is not sign-off: it knows no stock list, only
what the same deck gives in windows that sign-off passed, and it does not judge how many markers
of a stock rule a window holds. One rule reaches further than the halo (a device's well tap within
30 um), so a window that shows a rule broken in no drawn window runs once more with a halo of 32 um,
and that run's markers stand.

  run       clip the windows, run the deck on each (in parallel) and classify
  classify  the windows' reports by drawn and undrawn windows
  inject    a copy of one window's report with one marker added (the check's bad input)
"""

import argparse
import json
import math
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

WINDOW_UM = 10.0
HALO_UM = 2.0
# The deck's longest reach: ACTIVE.LUP.1 looks 30 um round a device for its well tap, so a narrow
# halo cuts the tap off and leaves a marker that the die does not have.
WIDE_HALO_UM = 32.0
WINDOW_FILE = re.compile(r"window(\d+)\.lyrdb$")


class UndrawnError(Exception):
    pass


def read_die(gds):
    """The layout, its top cell, and the die's grid: columns, rows, width, height."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise UndrawnError(f"{gds} has {len(tops)} top cells")
    box = tops[0].dbbox()
    if box.empty() or abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3:
        raise UndrawnError(f"{gds}: the die {box} does not start at the origin")
    width, height = box.width(), box.height()
    return layout, tops[0], (math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM), width, height)


def window_box(index, grid, halo):
    import klayout.db as db

    columns, rows, width, height = grid
    pitch_x, pitch_y = width / columns, height / rows
    column, row = index % columns, index // columns
    return db.DBox(column * pitch_x - halo, row * pitch_y - halo,
                   (column + 1) * pitch_x + halo, (row + 1) * pitch_y + halo)


def drawn_windows(records, grid):
    columns, rows = grid[0], grid[1]
    drawn = set()
    for path in records:
        record = json.loads(Path(path).read_text())
        if record.get("windows") != columns * rows:
            raise UndrawnError(f"{path} is of a die with {record.get('windows')} windows, "
                               f"not this one's {columns} x {rows}")
        if record.get("status") != "pass" or record.get("violations") != 0:
            raise UndrawnError(f"{path}: that draw did not pass with no marker beyond the stock rules")
        drawn.update(record["cells"])
    return drawn


DRAWN_SAMPLE = 24


def sample(drawn, grid):
    """The undrawn windows, and up to DRAWN_SAMPLE drawn windows next to one of them (above, below or
    beside), evenly spaced in the order of their index."""
    columns, rows = grid[0], grid[1]
    undrawn = sorted(set(range(columns * rows)) - drawn)
    near = set()
    for index in undrawn:
        column, row = index % columns, index // columns
        for dc, dr in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            if 0 <= column + dc < columns and 0 <= row + dr < rows:
                neighbour = (row + dr) * columns + column + dc
                if neighbour in drawn:
                    near.add(neighbour)
    near = sorted(near)
    if len(near) > DRAWN_SAMPLE:
        near = [near[i * len(near) // DRAWN_SAMPLE] for i in range(DRAWN_SAMPLE)]
    return undrawn, near


def deck_runs(layout, top, grid, windows, halo, deck, folder, jobs):
    """Clip each window with its halo and run the deck on it; return each window's run time."""
    import klayout.db as db

    for index in windows:
        clipped = layout.clip(top.cell_index(), window_box(index, grid, halo))
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        layout.write(str(folder / f"window{index}.gds"), options)

    def one(index):
        started = time.time()
        report = folder / f"window{index}.lyrdb"
        report.unlink(missing_ok=True)
        with open(folder / f"window{index}.log", "w") as log:
            status = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={folder / f'window{index}.gds'}",
                                     "-rd", f"report_file={report}"], stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not report.is_file():
            raise UndrawnError(f"the deck stopped on window {index} (exit {status}); see {folder}/window{index}.log")
        return index, time.time() - started

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(one, windows))


def run(gds, records, deck, folder, jobs):
    """Clip each window of the sample, run the deck on each, and classify. Windows with a marker of
    a rule that the drawn ones do not break run once more with the wide halo, whose report stands."""
    layout, top, grid = read_die(gds)
    drawn = drawn_windows(records, grid)
    undrawn, near = sample(drawn, grid)
    folder.mkdir(parents=True, exist_ok=True)
    folder, deck = folder.resolve(), deck.resolve()  # the deck reads paths from the GDS file's folder
    windows = undrawn + near
    times = deck_runs(layout, top, grid, windows, HALO_UM, deck, folder, jobs)
    print(f"{gds}: the deck ran on {len(undrawn)} undrawn and {len(near)} drawn windows, each with a {HALO_UM:g} um "
          f"halo, {min(times.values()):.0f} to {max(times.values()):.0f} s each", flush=True)
    reports = [folder / f"window{index}.lyrdb" for index in windows]
    result = classify(gds, reports, records)
    new = [name for name, row in result["rules"].items() if row["undrawn"] and not row["drawn"]]
    wide = sorted({index for name in new for index in result["rules"][name]["undrawn_list"]})
    if wide:
        times = deck_runs(layout, top, grid, wide, WIDE_HALO_UM, deck, folder, jobs)
        print(f"rules {', '.join(new)} broken only in undrawn windows: the deck ran again on windows "
              f"{', '.join(map(str, wide))} with a {WIDE_HALO_UM:g} um halo, {max(times.values()):.0f} s at most",
              flush=True)
        result = classify(gds, reports, records)
    result["halo_um"] = HALO_UM
    result["wide_halo_um"] = WIDE_HALO_UM
    result["wide_halo_windows"] = wide
    return result


def value_centre(value):
    for test, get in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_box", "box"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, get)()
            return (shape if get == "box" else shape.bbox()).center()
    return None


def top_transforms(database):
    """For each cell of a report, the transformations of its markers into the report's top cell."""
    import klayout.db as db

    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    top_name = database.top_cell_name
    tops = [cell_id for cell_id, cell in cells.items() if cell.name() == top_name]
    if len(tops) != 1:
        raise UndrawnError(f"the report has {len(tops)} cells named {top_name}")
    memo = {tops[0]: [db.DCplxTrans()]}

    def resolve(cell_id, depth=0):
        if cell_id in memo:
            return memo[cell_id]
        if depth > 64:
            raise UndrawnError(f"cell {cells[cell_id].name()}: its references loop")
        found = []
        for reference in cells[cell_id].each_reference():
            for above in resolve(reference.parent_cell_id, depth + 1):
                found.append(above * reference.trans)
        if not found:
            raise UndrawnError(f"cell {cells[cell_id].name()} of the report has no path to {top_name}")
        memo[cell_id] = found
        return found

    return {cell_id: resolve(cell_id) for cell_id in cells}


def classify(gds, reports, records):
    import klayout.rdb as rdb

    _, _, grid = read_die(gds)
    drawn = drawn_windows(records, grid)
    undrawn, near = sample(drawn, grid)
    by_window = {}
    for path in reports:
        match = WINDOW_FILE.search(Path(path).name)
        if not match:
            raise UndrawnError(f"{path} is not a window's report (windowN.lyrdb)")
        by_window[int(match.group(1))] = path
    missing = sorted(set(undrawn + near) - set(by_window))
    if missing:
        raise UndrawnError(f"no report for windows {missing}")

    counts = defaultdict(lambda: [0, 0])
    windows_hit = defaultdict(lambda: [set(), set()])
    for index in undrawn + near:
        database = rdb.ReportDatabase("")
        database.load(str(by_window[index]))
        categories = list(database.each_category())
        if not categories:
            raise UndrawnError(f"{by_window[index]} has no rule categories: the deck did not run to its end")
        transforms = top_transforms(database)
        window = window_box(index, grid, 0.0)
        side = 0 if index in drawn else 1
        for category in categories:
            name = category.name().split(" : ")[0].strip() or "(unnamed)"
            counts[name]
            for item in database.each_item_per_category(category.rdb_id()):
                centres = [centre for centre in map(value_centre, item.each_value()) if centre is not None]
                if not centres:
                    raise UndrawnError(f"{by_window[index]}: a {name} marker has no shape to place")
                for trans in transforms[item.cell_id()]:
                    point = trans * centres[0]
                    if window.left <= point.x < window.right and window.bottom <= point.y < window.top:
                        counts[name][side] += 1
                        windows_hit[name][side].add(index)
    return {
        "generator": "scripts/drc/undrawn.py classify",
        "gds": str(gds),
        "windows": grid[0] * grid[1],
        "drawn_windows": len(drawn),
        "undrawn_windows": len(undrawn),
        "sampled_drawn_windows": len(near),
        "undrawn": undrawn,
        "rules": {name: {"drawn": counts[name][0], "drawn_windows": len(windows_hit[name][0]),
                         "undrawn": counts[name][1], "undrawn_windows": len(windows_hit[name][1]),
                         "undrawn_list": sorted(windows_hit[name][1])}
                  for name in sorted(counts)},
    }


def inject(report, output, rule, gds, index):
    """A copy of a window's report with one polygon marker of RULE at the window's centre."""
    import klayout.db as db
    import klayout.rdb as rdb

    _, _, grid = read_die(gds)
    centre = window_box(index, grid, 0.0).center()
    x, y = centre.x, centre.y
    database = rdb.ReportDatabase("")
    database.load(str(report))
    top = database.cell_by_qname(database.top_cell_name)
    if top is None:
        raise UndrawnError(f"{report} names no top cell")
    category = database.category_by_path(rule) or database.create_category(rule)
    item = database.create_item(top.rdb_id(), category.rdb_id())
    item.add_value(db.DPolygon(db.DBox(x - 0.05, y - 0.05, x + 0.05, y + 0.05)))
    database.save(str(output))


def verdict(result, output):
    if output:
        output.write_text(json.dumps(result, indent=1) + "\n")
    print(f"{result['gds']}: {result['windows']} windows, {result['drawn_windows']} drawn by sign-off; "
          f"the deck ran on the {result['undrawn_windows']} undrawn windows and {result['sampled_drawn_windows']} "
          f"drawn ones beside them; markers by the window under their centre:")
    print(f"    {'rule':<24} {'drawn':>7} {'(windows)':>10} {'undrawn':>8} {'(windows)':>10}")
    if result.get("wide_halo_windows"):
        print(f"windows run again with a {result['wide_halo_um']:g} um halo: "
              f"{', '.join(map(str, result['wide_halo_windows']))}")
    new = []
    for name, row in result["rules"].items():
        if row["drawn"] or row["undrawn"]:
            print(f"    {name:<24} {row['drawn']:>7} {row['drawn_windows']:>10} {row['undrawn']:>8} "
                  f"{row['undrawn_windows']:>10}")
        if row["undrawn"] and not row["drawn"]:
            new.append(name)
    if new:
        print(f"rules broken in undrawn windows and in none of the drawn ones: {', '.join(new)}")
        return 1
    print("no rule is broken in the undrawn windows that the drawn ones do not break too")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    all_steps = sub.add_parser("run", help="clip the windows, run the deck and classify")
    all_steps.add_argument("gds", type=Path)
    all_steps.add_argument("--records", type=Path, nargs="+", required=True, help="the level's draw records")
    all_steps.add_argument("--deck", type=Path, required=True, help="the flow's KLayout deck")
    all_steps.add_argument("--folder", type=Path, required=True)
    all_steps.add_argument("--jobs", type=int, default=4)
    all_steps.add_argument("--output", type=Path)
    one = sub.add_parser("classify", help="the windows' markers by drawn and undrawn windows")
    one.add_argument("reports", type=Path, nargs="+", help="windowN.lyrdb, one for each window of the sample")
    one.add_argument("--gds", type=Path, required=True, help="the die's GDS, as sign-off reads it")
    one.add_argument("--records", type=Path, nargs="+", required=True, help="the level's draw records")
    one.add_argument("--output", type=Path)
    bad = sub.add_parser("inject", help="copy a report with one marker added")
    bad.add_argument("report", type=Path)
    bad.add_argument("--rule", required=True)
    bad.add_argument("--gds", type=Path, required=True, help="the die's GDS")
    bad.add_argument("--window", type=int, required=True, help="the window that the report is of")
    bad.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    try:
        if args.command == "inject":
            inject(args.report, args.output, args.rule, args.gds, args.window)
            print(f"{args.output}: {args.report} with one {args.rule} marker at the centre of window {args.window}")
            return 0
        if args.command == "run":
            return verdict(run(args.gds, args.records, args.deck, args.folder, args.jobs), args.output)
        return verdict(classify(args.gds, args.reports, args.records), args.output)
    except UndrawnError as error:
        print(f"drc undrawn: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
