#!/usr/bin/env python3
"""Power of the base and the respin in one workload window, and where the two differ."""

import argparse
import json
import os
import re
import shlex
import subprocess
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from idle_power import GROUPS, NUMBER, check_parasitics, check_sources, corner, spef_nets, table, window
from layout_data import CannotRun, read_text, run

RUN = "workload"
LEAST_ANNOTATED_PCT = 95.0
SHOWN = 8
PERIOD_NS = 0.953674
FLAG_READ = re.compile(r"^ERROR cycle (\d+): ring request \d+ \(node [4-7] address 0001\) "
                       r"answered data ([0-9a-f]{4}), expected ([0-9a-f]{4}) \(mask ffff\)$")


def groups_of(text, log):
    """Totals of report_power by group, in W, and the memories' own rows."""
    vcd = re.search(r"^vcd\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not vcd or not missing:
        raise CannotRun(f"no activity annotation in {log}")
    annotated = 100 * int(vcd.group(1)) / (int(vcd.group(1)) + int(missing.group(1)))
    if annotated < LEAST_ANNOTATED_PCT:
        raise CannotRun(f"only {annotated:.1f}% of the pins have activity; see {log}")
    groups = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s", text, re.M)
        if not row:
            raise CannotRun(f"the power report in {log} has no row {group}")
        groups[group] = [float(value) for value in row.groups()]
    return groups, table(text, "MEMORY"), annotated


def flag_window(folder, missing=False):
    """The window of a run that may fail only on slice STATUS reads after the window, which differ from
    the vectors in the missed-replay flag (bit 15) alone: a changed slice under the base's vectors answers
    with the flag that the base does not have, and the base under the respin's vectors (missing) without
    the flag that those vectors expect."""
    log = read_text(folder / f"{RUN}.log")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    failed = re.search(r"^BENCH FAIL (\d+) errors", log, re.M)
    if not failed or int(failed.group(1)) != len(errors) or re.search(r"%Error|Assertion failed", log):
        raise CannotRun(f"the {RUN} run ended neither in BENCH PASS nor in counted errors; see {folder / f'{RUN}.log'}")
    figures = dict(re.findall(r"^FIGURE (window_from_ns|window_to_ns) (\S+)$", log, re.M))
    if len(figures) != 2:
        raise CannotRun(f"the {RUN} run printed no window")
    start, end = float(figures["window_from_ns"]), float(figures["window_to_ns"])
    for line in errors:
        found = FLAG_READ.match(line)
        answered, expected = (int(found.group(2), 16), int(found.group(3), 16)) if found else (0, 0)
        flagged, plain = (expected, answered) if missing else (answered, expected)
        if not found or flagged != plain | 0x8000 or plain & 0x8000 or int(found.group(1)) * PERIOD_NS < end:
            raise CannotRun(f"the {RUN} run fails on more than the flag, or inside the window: {line}")
    dump = read_text(folder / f"{RUN}_dump.log")
    dumped = re.findall(r"^POWER WINDOW (from|to) (\S+) ns$", dump, re.M)
    if [(edge, float(value)) for edge, value in dumped] != [("from", start), ("to", end)]:
        raise CannotRun(f"the dump of the {RUN} run does not cover {start} to {end} ns")
    vcd = folder / f"{RUN}.vcd"
    if not vcd.is_file():
        raise CannotRun(f"{vcd} is missing")
    print(f"{RUN} run: {len(errors)} slice STATUS reads {'without' if missing else 'with'} the flag, the first at cycle "
          f"{FLAG_READ.match(errors[0]).group(1) if errors else '-'}, after the window")
    return start, end, vcd


def instances_of(path):
    """{instance: (cell, total W)} from one analysis's table."""
    rows = {}
    for line in read_text(path).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CannotRun(f"{path} has a short row: {line}")
        rows[fields[0]] = (fields[1], float(fields[5]))
    if not rows:
        raise CannotRun(f"{path} has no instances")
    return rows


def measure(args):
    """One power analysis per instance of the level on one revision's dump."""
    spefs = [tuple(item.split("=", 1)) if "=" in item else ("-", item) for item in args.spef]
    for path in args.netlist + [args.sdc] + args.lefs + args.libs + [spef for _, spef in spefs]:
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")
    if args.flag_reads and args.missing_flag_reads:
        raise CannotRun("--flag-reads and --missing-flag-reads exclude each other")
    if args.flag_reads or args.missing_flag_reads:
        start, end, vcd = flag_window(args.folder, missing=args.missing_flag_reads)
    else:
        start, end, vcd = window(args.folder, RUN)
    check_sources(args.folder, args.netlist)
    process, volts, degrees = corner(args.libs)
    nets = {spef: spef_nets(spef)[1] for _, spef in spefs}
    nets_of_change = eco_changes(args.eco_report)[1] if args.eco_report else []
    args.output.mkdir(parents=True, exist_ok=True)

    def analyse(scope):
        instance = scope.rsplit("/", 1)[-1]
        log = args.output / f"{args.level}.{instance}.power.log"
        environment = dict(os.environ, POWER_LEFS=" ".join(args.lefs), POWER_LIBS=" ".join(args.libs),
                           POWER_NETLISTS=" ".join(args.netlist), POWER_LEVEL=args.level, POWER_SDC=args.sdc,
                           POWER_SCOPE=scope, POWER_OUT=str(log.with_suffix("")),
                           POWER_SPEFS=" ".join(f"{place} {spef}" for place, spef in spefs),
                           POWER_WINDOWS=f"{RUN} {vcd}", POWER_NETS=" ".join(nets_of_change))
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(args.timer) + [args.script], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        check_parasitics(text, spefs, log)
        error = re.search(r"^(\[ERROR.*|Error.*)$", text, re.M)
        if status != 0 or error or "POWER INSTANCES" not in text:
            raise CannotRun(f"the power analysis of {scope} failed "
                            f"({error.group(1) if error else f'exit {status}'}); see {log}")
        part = re.search(rf"^POWER WINDOW {RUN}$(.*?^POWER END {RUN})$", text, re.M | re.S)
        if not part:
            raise CannotRun(f"no {RUN} window in {log}")
        groups, memories, annotated = groups_of(part.group(1), log)
        drivers = sorted(set(re.findall(r"^POWER DRIVER \S+ (\S+)$", text, re.M)) - {"-"})
        return instance, {"groups": groups, "memories": {name: row for name, row in memories.items()},
                          "annotated": annotated, "instances": str(log.with_suffix("")) + ".instances.tsv",
                          "drivers": drivers}

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        analyses = dict(pool.map(analyse, args.scope))
    summary = {"level": args.level, "netlists": args.netlist, "parasitics": nets, "window_ns": [start, end],
               "vcd": str(vcd), "corner": [process, volts, degrees], "analyses": analyses}
    (args.output / f"{args.level}.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{args.level}: {' '.join(args.netlist)}, {RUN} window {start:.1f} to {end:.1f} ns, corner {process} "
          f"{volts:.2f} V {degrees:g} C, {len(analyses)} analyses in {args.output}")
    return True


def eco_changes(items):
    """Spare gates and the flops that the layout changes took, and the nets that they rerouted, from
    each change report; a report given as INSTANCE=FILE names them under that instance."""
    cells, wires = [], []
    for item in ([items] if isinstance(items, str) else items):
        place, path = item.split("=", 1) if "=" in item else ("", item)
        text = read_text(path)
        gates = re.findall(r"^\w+\s+\w+\s+(spare_\S+)\s+[\d.]+$", text, re.M)
        flops = re.findall(r"^flag register: (\S+),", text, re.M)
        nets = re.findall(r"^  (\S+)\s+[\d.]+ um$", text, re.M)
        if not gates:
            raise CannotRun(f"{path} lists no spare gates")
        prefix = f"{place}/" if place else ""
        cells += [prefix + name for name in gates + flops]
        wires += [prefix + name for name in nets]
    return cells, wires


def compare(args):
    """Both revisions' analyses side by side, per instance of the level and on average."""
    runs = {}
    for name, folder in (("base", args.base), ("respin", args.respin)):
        runs[name] = json.loads(read_text(folder / f"{args.level}.json"))
    if runs["base"]["window_ns"] != runs["respin"]["window_ns"]:
        raise CannotRun(f"the two dumps cover different windows: {runs['base']['window_ns']} and "
                        f"{runs['respin']['window_ns']} ns")
    if runs["base"]["corner"] != runs["respin"]["corner"]:
        raise CannotRun("the two revisions were measured at different corners")
    if set(runs["base"]["analyses"]) != set(runs["respin"]["analyses"]):
        raise CannotRun("the two revisions were measured on different instances")
    stated = {}
    for limits in args.limits:
        for cell, power in tomllib.loads(read_text(limits)).get("power", {}).get("macro_mw", {}).items():
            if stated.get(cell, power) != power:
                raise CannotRun(f"{limits} states {cell} at {power} mW, another file at {stated[cell]} mW")
            stated[cell] = power
    changed = eco_changes(args.eco_report)[0]

    start, end = runs["base"]["window_ns"]
    print(f"{args.level}, {RUN} window {start:.1f} to {end:.1f} ns, corner {' '.join(map(str, runs['base']['corner']))}")
    for name, result in runs.items():
        print(f"  {name}: {' '.join(result['netlists'])}")
    print("differences in uW: all, memories, cells, clock network, the change's gates and flops, drivers of "
          "rerouted nets")
    print(f"{'instance':<10} {'base mW':>9} {'respin mW':>9} {'all':>9} {'memories':>9} {'cells':>9} "
          f"{'clock':>9} {'change':>9} {'rerouted':>9}")
    totals = []
    largest = {}
    for instance in sorted(runs["base"]["analyses"]):
        figures = {}
        for name, result in runs.items():
            analysis = result["analyses"][instance]
            rows = instances_of(analysis["instances"])
            memories = sum(row[3] for row in analysis["memories"].values())
            macro_mw = 0.0
            for memory in analysis["memories"]:
                cell = rows.get(memory.replace("\\", ""), ("?",))[0]
                if cell not in stated:
                    raise CannotRun(f"no stated power for the memory {memory} ({cell}) in {args.limits}")
                macro_mw += stated[cell]
            cells = analysis["groups"]["Total"][3] - memories
            figures[name] = {"total": 1e3 * (cells + memories) + macro_mw, "memories": 1e3 * memories + macro_mw,
                             "cells": 1e3 * cells, "clock": 1e3 * analysis["groups"]["Clock"][3],
                             "rows": rows}
        base, respin = figures["base"], figures["respin"]
        if set(base["rows"]) != set(respin["rows"]):
            raise CannotRun(f"the two netlists of {instance} do not hold the same instances")
        delta = {key: 1e3 * (respin[key] - base[key]) for key in ("total", "memories", "cells", "clock")}
        spares = 1e6 * sum(respin["rows"][gate][1] - base["rows"][gate][1] for gate in changed)
        drivers = set(runs["respin"]["analyses"][instance].get("drivers", [])) - set(changed)
        drivers = 1e6 * sum(respin["rows"][row][1] - base["rows"][row][1] for row in drivers)
        for row, (cell, power) in respin["rows"].items():
            largest[row] = largest.get(row, 0.0) + 1e6 * (power - base["rows"][row][1]) / len(runs["base"]["analyses"])
        totals.append((base["total"], respin["total"], delta, spares, drivers))
        print(f"{instance:<10} {base['total']:>9.4f} {respin['total']:>9.4f} {delta['total']:>+9.2f} "
              f"{delta['memories']:>+9.2f} {delta['cells']:>+9.2f} {delta['clock']:>+9.2f} {spares:>+9.4f} "
              f"{drivers:>+9.2f}")
    count = len(totals)
    mean = [sum(row[index] for row in totals) / count for index in (0, 1)]
    mean_delta = {key: sum(row[2][key] for row in totals) / count for key in ("total", "memories", "cells", "clock")}
    mean_spares = sum(row[3] for row in totals) / count
    mean_drivers = sum(row[4] for row in totals) / count
    print(f"{'mean':<10} {mean[0]:>9.4f} {mean[1]:>9.4f} {mean_delta['total']:>+9.2f} {mean_delta['memories']:>+9.2f} "
          f"{mean_delta['cells']:>+9.2f} {mean_delta['clock']:>+9.2f} {mean_spares:>+9.4f} {mean_drivers:>+9.2f}")
    if args.parts:
        print(f"differences by part, mean of {count} (uW): all, the change's gates and flops")
        own = "own cells"
        split = {part: [0.0, 0.0] for part in args.parts + [own]}
        for row, value in largest.items():
            head = row.split("/", 1)[0] if "/" in row else ""
            part = head if head in args.parts else own
            split[part][0] += value
            if row in changed:
                split[part][1] += value
        for part, (value, change) in split.items():
            print(f"  {part:<10} {value:>+10.3f} {change:>+10.4f}")
    print(f"largest differences per instance of the level, mean of {count} (uW):")
    for row, value in sorted(largest.items(), key=lambda item: -abs(item[1]))[:SHOWN]:
        mark = " (changed)" if row in changed else ""
        print(f"  {row:<60} {value:>+9.3f}{mark}")
    print(f"RESPIN POWER {args.level}: base {mean[0]:.4f} mW, respin {mean[1]:.4f} mW, difference "
          f"{mean_delta['total']:+.2f} uW, of it memories {mean_delta['memories']:+.2f} uW, cells "
          f"{mean_delta['cells']:+.2f} uW, the change's gates and flops {mean_spares:+.4f} uW, drivers of rerouted "
          f"nets {mean_drivers:+.2f} uW")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    one = steps.add_parser("measure", help="power analyses of one revision")
    one.add_argument("--folder", required=True, type=Path, help="log and dump of the workload run")
    one.add_argument("--level", required=True)
    one.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any of its partitions")
    one.add_argument("--spef", nargs="+", required=True, metavar="[INSTANCE=]FILE")
    one.add_argument("--sdc", required=True)
    one.add_argument("--scope", nargs="+", required=True, help="instances of the level in the dump")
    one.add_argument("--lefs", nargs="+", required=True)
    one.add_argument("--libs", nargs="+", required=True, help="Liberty of one corner, cells and memories")
    one.add_argument("--timer", required=True, help="command that runs the power script")
    one.add_argument("--output", required=True, type=Path)
    one.add_argument("--jobs", type=int, default=1)
    one.add_argument("--flag-reads", action="store_true",
                     help="a changed slice under the base bench: pass its reads of the missed-replay flag")
    one.add_argument("--eco-report", nargs="+", metavar="[INSTANCE=]FILE",
                     help="the layout change reports, whose rerouted nets get their drivers named")
    one.add_argument("--missing-flag-reads", action="store_true",
                     help="the base under the respin's vectors: pass its reads that lack the missed-replay flag")
    one.add_argument("--script", default=str(Path(__file__).with_name("respin_power.tcl")))
    both = steps.add_parser("compare", help="table of both revisions")
    both.add_argument("--level", required=True)
    both.add_argument("--base", required=True, type=Path)
    both.add_argument("--respin", required=True, type=Path)
    both.add_argument("--limits", nargs="+", required=True, help="limits with the memories' stated power")
    both.add_argument("--parts", nargs="+", default=[], help="partition instances whose differences are summed apart")
    both.add_argument("--eco-report", nargs="+", required=True, metavar="[INSTANCE=]FILE",
                      help="the respin's layout change reports of the level and of its changed partitions")
    args = parser.parse_args()
    return measure(args) if args.step == "measure" else compare(args)


if __name__ == "__main__":
    run(main)
