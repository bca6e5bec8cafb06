#!/usr/bin/env python3
"""Equivalence job for one level: netlist copy, hints and the job file."""

import argparse
import re
import shutil
from pathlib import Path

# Findings of the reference that leave values open
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_output(text, top, port):
    """Turn an output of the top module into a plain wire, so that it is not compared."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"output {port} not declared in module {top}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--golden", type=Path, help="a netlist that stands in for the reference")
    parser.add_argument("--hints", type=Path)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    inputs = args.folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # Netlist
    netlist = args.netlist.read_text()
    if args.scan:
        netlist = remove_output(netlist, args.top, "scan_out")
    (inputs / f"{args.top}.v").write_text(netlist)

    # Golden netlist in place of the reference
    if args.golden:
        golden = args.golden.read_text()
        if args.scan:
            golden = remove_output(golden, args.top, "scan_out")
        (inputs / "golden.v").write_text(golden)

    # Hints from synthesis
    hints = []
    if args.hints and args.hints.is_dir():
        shutil.copytree(args.hints, inputs / "hints", dirs_exist_ok=True)
        hints = ["in/hints"]

    # A golden netlist holds library cells and no x. In the reference, an x or
    # an open case lets either value pass.
    if args.golden:
        golden_path = "in/golden.v"
        golden_x = "free"
    else:
        golden_path = "in/reference.v"
        findings = inputs / "reference.findings"
        kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
        golden_x = "dont_care" if kinds & OPEN_VALUES else "free"

    job = [
        "input_paths:",
        f"  - ['{golden_path}', 'in/reference.v.boxes']",
        f"  - ['in/{args.top}.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: {'false' if args.golden else 'true'}",
        f"clock: {quoted(args.clocks)}",
    ]
    # With two clocks the glitch and crossing guard has to go; crossings are judged by sign-off.
    if len(args.clocks) > 1:
        job.append("control_rule: off")
    if args.scan:
        job.append("constants: {scan_en: 0}")
    if hints:
        job.append(f"hints: {quoted(hints)}")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (args.folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
