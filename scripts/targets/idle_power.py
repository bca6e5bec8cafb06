#!/usr/bin/env python3
"""Standard-cell power with no slot assigned, as a share of full load."""

import argparse
import gzip
import hashlib
import os
import re
import shlex
import subprocess
from pathlib import Path

from layout_data import CannotRun, read_text, run

LIMIT_PCT = 15.0
LEAST_ANNOTATED_PCT = 95.0
WINDOWS = ("idle", "workload")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d\.\d+e[-+]\d+"


def window(folder, name):
    """The bench's own window of a run, checked against the dump that was taken of it."""
    log = read_text(folder / f"{name}.log")
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
    if not lines or lines[-1] != "BENCH PASS" or re.search(r"BENCH FAIL|%Error|Assertion failed", log):
        raise CannotRun(f"the {name} run did not pass on this netlist; see {folder / f'{name}.log'}")
    figures = dict(re.findall(r"^FIGURE (window_from_ns|window_to_ns) (\S+)$", log, re.M))
    if len(figures) != 2:
        raise CannotRun(f"the {name} run printed no window")
    start, end = float(figures["window_from_ns"]), float(figures["window_to_ns"])
    dump = read_text(folder / f"{name}_dump.log")
    dumped = re.findall(r"^POWER WINDOW (from|to) (\S+) ns$", dump, re.M)
    if [(edge, float(value)) for edge, value in dumped] != [("from", start), ("to", end)]:
        raise CannotRun(f"the dump of the {name} run does not cover {start} to {end} ns; see {folder / f'{name}_dump.log'}")
    vcd = folder / f"{name}.vcd"
    if not vcd.is_file():
        raise CannotRun(f"{vcd} is missing")
    return start, end, vcd


def check_sources(folder, netlists):
    """The dumps must come from a build of these very netlists."""
    recorded = {}
    for line in read_text(folder / "sources.sha256").splitlines():
        if line.strip():
            digest, path = line.split(None, 1)
            recorded[path] = digest
    for netlist in netlists:
        if recorded.get(str(netlist)) != hashlib.sha256(Path(netlist).read_bytes()).hexdigest():
            raise CannotRun(f"the dumps in {folder} were not made with {netlist} as it is now")


def spef_nets(path):
    """Design name and net count of a SPEF file."""
    design, nets = None, 0
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET "):
                nets += 1
            elif design is None and line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
    if design is None or nets == 0:
        raise CannotRun(f"{path} is no SPEF file with nets")
    return design, nets


def corner(libraries):
    """Process tag, voltage and temperature that the cell libraries share."""
    found = set()
    for path in libraries:
        tag = re.search(r"_(TT|SS|FF)_", Path(path).name)
        if not tag:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            head = stream.read(20000)
        volts = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
        degrees = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
        if not volts or not degrees:
            raise CannotRun(f"{path} gives no nominal voltage or temperature")
        found.add((tag.group(1), float(volts.group(1)), float(degrees.group(1))))
    if len(found) != 1:
        raise CannotRun(f"the cell libraries are not of one corner: {sorted(found)}")
    return found.pop()


def check_parasitics(text, spefs, log):
    """Every file read without a warning, and no loaded net left to its pin loads."""
    part = re.search(r"^POWER PARASITICS BEGIN$(.*?)^POWER PARASITICS END$", text, re.M | re.S)
    if not part:
        raise CannotRun(f"no parasitics section in {log}")
    messages = re.findall(r"^.*\b(?:WARNING|ERROR|Warning|Error)\b.*$", part.group(1), re.M)
    if messages:
        raise CannotRun(f"the timer did not read the parasitics cleanly: {messages[0].strip()}; see {log}")
    read = re.findall(r"^POWER PARASITICS FILE (\S+) (\S+) (\S+)$", part.group(1), re.M)
    if [(instance, spef) for instance, _, spef in read] != spefs:
        raise CannotRun(f"not every parasitics file was read; see {log}")
    counts = re.search(r"^POWER PARASITICS UNANNOTATED (\d+) OPEN (\d+) LOADED (\d+)$", text, re.M)
    if not counts:
        raise CannotRun(f"no count of unannotated drivers in {log}")
    if int(counts.group(3)):
        missing = re.findall(r"^POWER PARASITICS MISSING (\S+)$", text, re.M)
        raise CannotRun(f"{counts.group(3)} drivers with loads have no parasitics, such as "
                        f"{missing[0] if missing else '?'}; see {log}")
    return int(counts.group(1))


def table(text, title):
    """{instance: [internal, switching, leakage, total]} of one -instances table."""
    part = re.search(rf"^POWER {title} TABLE$(.*?)(?=^POWER )", text, re.M | re.S)
    if not part:
        raise CannotRun(f"a power report has no {title.lower()} table")
    rows = re.findall(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$", part.group(1), re.M)
    return {row[4]: [float(value) for value in row[:4]] for row in rows}


def parse_report(text, name):
    """Standard-cell power (W) of the instance and the annotated share."""
    vcd = re.search(r"^vcd\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not vcd or not missing:
        raise CannotRun(f"no activity annotation in the report of the {name} window")
    groups = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s", text, re.M)
        if not row:
            raise CannotRun(f"the {name} power report has no row {group}")
        groups[group] = [float(value) for value in row.groups()]
    memories = table(text, "MEMORY")
    return {"cells": groups["Total"][3] - sum(row[3] for row in memories.values()),
            "leakage": groups["Total"][2] - sum(row[2] for row in memories.values()),
            "clock": groups["Clock"][3], "memories": len(memories),
            "annotated": 100 * int(vcd.group(1)) / (int(vcd.group(1)) + int(missing.group(1)))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path, help="logs and dumps of the idle and workload runs")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any of its partitions")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="instances of the level in the dump")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of one corner, cells and memories")
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--spef", nargs="+", metavar="[INSTANCE=]FILE",
                            help="extracted parasitics of the level, then of each partition instance")
    parasitics.add_argument("--no-parasitics", action="store_true",
                            help="pin loads only, for a netlist with no layout")
    parser.add_argument("--timer", required=True, help="command that runs the power script")
    parser.add_argument("--output", type=Path, help="folder for the power sessions' logs; default: --folder")
    parser.add_argument("--script", default=str(Path(__file__).with_name("idle_power.tcl")))
    args = parser.parse_args()

    windows = {name: window(args.folder, name) for name in WINDOWS}
    spefs = [tuple(item.split("=", 1)) if "=" in item else ("-", item) for item in args.spef or []]
    for path in args.netlist + [args.sdc] + args.lefs + args.libs + [spef for _, spef in spefs]:
        if not Path(path).is_file():
            raise CannotRun(f"{path} is missing")
    check_sources(args.folder, args.netlist)
    process, volts, degrees = corner(args.libs)
    nets = {spef: spef_nets(spef) for spef in dict.fromkeys(spef for _, spef in spefs)}

    # One session for each instance, with both windows
    results = {}
    for scope in args.scope:
        instance = scope.rsplit("/", 1)[-1]
        log = (args.output or args.folder) / f"{args.level}.{instance}.power.log"
        log.parent.mkdir(parents=True, exist_ok=True)
        environment = dict(os.environ, POWER_LEFS=" ".join(args.lefs), POWER_LIBS=" ".join(args.libs),
                           POWER_NETLISTS=" ".join(args.netlist), POWER_LEVEL=args.level, POWER_SDC=args.sdc,
                           POWER_SCOPE=scope, POWER_OUT=str(log.with_suffix("")),
                           POWER_SPEFS=" ".join(f"{instance} {spef}" for instance, spef in spefs),
                           POWER_WINDOWS=" ".join(f"{name} {windows[name][2]}" for name in WINDOWS))
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(args.timer) + [args.script], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        if spefs and (status == 0 or "POWER PARASITICS END" in text):
            unannotated = check_parasitics(text, spefs, log)
        error = re.search(r"^(\[ERROR.*|Error.*)$", text, re.M)
        if status != 0 or error:
            raise CannotRun(f"the power session of {scope} failed ({error.group(1) if error else f'exit {status}'}); "
                            f"see {log}")
        results[instance] = {}
        for name in WINDOWS:
            part = re.search(rf"^POWER WINDOW {name}$(.*?^POWER END {name})$", text, re.M | re.S)
            if not part:
                raise CannotRun(f"no {name} window in {log}")
            results[instance][name] = parse_report(part.group(1), name)
            if results[instance][name]["annotated"] < LEAST_ANNOTATED_PCT:
                raise CannotRun(f"only {results[instance][name]['annotated']:.1f}% of the pins of {scope} have "
                                f"activity from the {name} dump; see {log}")

    # Table
    print(f"{args.level}: {' '.join(args.netlist)}")
    print(f"  corner {process}, {volts:.2f} V, {degrees:g} C (cell Liberty)")
    if spefs:
        for instance, spef in spefs:
            design, count = nets[spef]
            print(f"  parasitics {spef} ({design}, {count} nets){'' if instance == '-' else f' at {instance}'}")
        print(f"  drivers without parasitics: {unannotated}, none with a load")
    else:
        print("  no parasitics: pin loads only")
    for name in WINDOWS:
        start, end, vcd = windows[name]
        print(f"  {name} window {start:.1f} to {end:.1f} ns ({vcd})")
    print(f"{'instance':<10} {'idle mW':>9} {'full mW':>9} {'idle %':>7}  {'idle clock':>10} {'idle leak':>10} "
          f"{'annotated':>9} {'memories':>8}")
    worst = 0.0
    for instance, result in results.items():
        idle, full = result["idle"], result["workload"]
        if full["cells"] <= 0:
            raise CannotRun(f"no standard-cell power at full load in {instance}")
        ratio = 100 * idle["cells"] / full["cells"]
        worst = max(worst, ratio)
        print(f"{instance:<10} {1e3 * idle['cells']:>9.4f} {1e3 * full['cells']:>9.4f} {ratio:>7.2f}  "
              f"{1e3 * idle['clock']:>10.4f} {1e3 * idle['leakage']:>10.4f} "
              f"{min(idle['annotated'], full['annotated']):>8.1f}% {idle['memories']:>8}")
    met = worst <= LIMIT_PCT
    wires = ", ".join(Path(spef).name for spef in nets) if spefs else "none"
    print(f"IDLE POWER {'PASS' if met else 'FAIL'} {args.level}: {worst:.2f}% of full load, at most {LIMIT_PCT:g}% "
          f"(corner {process} {volts:.2f} V {degrees:g} C, parasitics {wires})")
    return met


if __name__ == "__main__":
    run(main)
