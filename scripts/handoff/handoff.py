#!/usr/bin/env python3
"""Pack a revision folder of the hand-off with its manifest, and check one against its manifest."""

import argparse
import datetime
import functools
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap

MANIFEST = "manifest.json"
README = "README.rst"
CHUNK = 1 << 22

CONSTRAINTS_NOTE = (
    "Each <level>.<mode>.sdc was written by the router's write_sdc, one session a mode, from the "
    "project's constraint files of that mode, read on the level's routed database with its extracted "
    "parasitics and the clock tree propagated. It stands alone, because every file that the constraints "
    "source is resolved into it, and every port delay names its reference register pin, the register that "
    "the constraint files pick nearest the mean clock arrival at the slow and fast corners together. "
    "The driving cells name no library, "
    "so the file reads at every corner."
)

TOP_VIEWS_NOTE = (
    "The top's LEF and Liberty views were written by the flow's views script from the top's routed "
    "database and parasitics, one corner a session, with the partitions' views of this revision beside it. "
    "The partitions' views are those of their own layout runs."
)

CORNERS_NOTE = (
    "Liberty views and SPEF are given per corner: slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V, 0 C) and "
    "typical (TT, 0.70 V, 25 C). The kit has one extraction model, so the three SPEF files of a level "
    "hold the same extraction."
)

NOT_INCLUDED = [
    "The placement blockages of the top, which the GDS merge writes on a layer that the kit does not name "
    "(31/0). The GDS files leave that layer out.",
    "Timing views of the SRAMs beyond the kit's own, which are typical only.",
    "A netlist with the physical cells (taps and fill) for LVS. The netlists hold logic cells and macros.",
    "Parasitics from a separate extraction at each corner, since the kit has one extraction model.",
    "Layouts of the SRAMs, whose cells stay empty in the GDS because the kit has none.",
    "The layout databases and DEF files, which stay in the build folders.",
]


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


# Inputs are named by their path in the project where they stand in it and the
# project does not ignore them, so that a view can be traced to committed files.
# Files that the project ignores, such as the build folder's databases and views
# when that folder is inside the checkout, and files elsewhere are named by their
# full path: no commit holds them.
@functools.lru_cache(maxsize=None)
def ignored_by_project(name, project):
    result = subprocess.run(["git", "-C", project, "--no-optional-locks", "check-ignore", "-q", "--", name],
                            capture_output=True, text=True)
    if result.returncode not in (0, 1):
        raise SystemExit(f"handoff: cannot ask git whether {name} is ignored in {project}: "
                         f"{result.stderr.strip() or f'exit {result.returncode}'}")
    return result.returncode == 0


def input_name(path, project):
    real = os.path.realpath(path)
    root = os.path.realpath(project)
    if real.startswith(root + os.sep):
        name = os.path.relpath(real, root)
        if not ignored_by_project(name, root):
            return name
    return os.path.abspath(path)


def hash_inputs(paths, project, table):
    names = []
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"handoff: missing input {path}")
        name = input_name(path, project)
        if name not in table:
            table[name] = {"sha256": sha256_of(path), "bytes": os.path.getsize(path)}
        names.append(name)
    return names


def copy_hashed(source, destination):
    digest = hashlib.sha256()
    os.makedirs(os.path.dirname(destination), exist_ok=True)
    with open(source, "rb") as reader, open(destination, "wb") as writer:
        for block in iter(lambda: reader.read(CHUNK), b""):
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def pairs(items, option):
    result = []
    for item in items:
        key, separator, value = item.partition("=")
        if not separator or not key or not value:
            raise SystemExit(f"{option} {item}: expected NAME=PATH")
        result.append((key, value))
    return result


def read_json(path):
    with open(path) as stream:
        return json.load(stream)


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


# Commit of a checkout
# status runs without optional locks, so it never writes the index of a checkout we only read.
def commit_of(folder):
    def git(*arguments):
        return subprocess.run(["git", "-C", folder, "--no-optional-locks", *arguments],
                              check=True, capture_output=True, text=True).stdout
    try:
        head = git("rev-parse", "HEAD").strip()
        status = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"cannot read the commit of {folder}: {error}")
    return {"checkout": os.path.abspath(folder), "commit": head, "local_changes": bool(status),
            "changed_paths": status}


# Run records
def final_stage(path):
    return {"file": os.path.abspath(path), "figures": read_json(path)}


def layout_change(path):
    record = {"file": os.path.abspath(path), "figures": read_json(path), "start": None}
    report = os.path.join(os.path.dirname(path), "eco_report.txt")
    if os.path.isfile(report):
        with open(report) as stream:
            first = stream.readline().strip()
        match = re.search(r", from (\S+)$", first)
        if match:
            record["start"] = match.group(1)
    return record


def signoff_summary(path, shipped_hashes):
    if not os.path.isfile(path):
        return {"report": os.path.abspath(path), "status": "missing",
                "note": f"no sign-off report at {os.path.abspath(path)}, so this level is not shown as signed off"}
    report = read_json(path)
    checks = report.get("checks", {})
    passed = [name for name, check in checks.items() if check.get("status") == "pass"]
    failed = [name for name, check in checks.items() if check.get("status") not in ("pass", "n/a")]
    not_applicable = [name for name, check in checks.items() if check.get("status") == "n/a"]
    verdict = report.get("verdict", "unknown")
    line = f"SIGNOFF {verdict} {report.get('name', '?')}"
    if verdict != "PASS":
        line += " (not signed off)"
    parts = [f"{len(passed)} passed"]
    if failed:
        parts.append(f"failed: {', '.join(failed)}")
    if not_applicable:
        parts.append(f"not applicable: {', '.join(not_applicable)}")
    if report.get("not_run"):
        parts.append(f"not run: {', '.join(report['not_run'])}")
    inputs = set(report.get("inputs", {}).values())
    return {
        "report": os.path.abspath(path),
        "status": "present",
        "verdict": verdict,
        "release": report.get("release", False),
        "verdict_line": line + ": " + "; ".join(parts),
        "written": utc(os.path.getmtime(path)),
        "check_seconds": round(sum(check.get("seconds", 0.0) for check in checks.values()), 1),
        "files_read_by_signoff": sorted(name for name, digest in shipped_hashes.items() if digest in inputs),
    }


# README of a revision folder
def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False).splitlines() + [""]


def write_readme(folder, manifest):
    revision = manifest["revision"]
    title = f"Neepawa-TSF hand-off, {revision} revision"
    commit = manifest["commit"]
    lines = [title, "=" * len(title), ""]
    state = "with local changes" if commit["local_changes"] else "without local changes"
    lines += paragraph(f"Packed from commit {commit['commit']} of the project, {state}.")
    if "layout_commit" in manifest:
        layout = manifest["layout_commit"]
        state = "with local changes" if layout["local_changes"] else "without local changes"
        lines += paragraph(f"The layouts were built in a checkout at commit {layout['commit']}, {state}.")
    if revision == "respin":
        lines += paragraph("The respin changes the metal of the slice and the top. Its fabric is the base's, "
                           "file for file.")
    lines += [
        "Every level has a folder of its own. The table lists what each holds.", "",
        "===============================  ====================================================",
        "File                             Contents",
        "===============================  ====================================================",
        "``<level>.gds``                  layout, with the kit's cells merged in",
        "``<level>.lef``                  abstract of the level, for placing it as a block",
        "``<level>_<corner>.lib``         timing view of the level at a corner",
        "``<level>.v``                    routed netlist (logic cells and macros)",
        "``<level>_<corner>.spef``        parasitics of the routed wires",
        "``<level>.<mode>.sdc``           constraints of mode ``func`` or ``shift``",
    ]
    if revision == "respin":
        lines += ["``<level>/eco_report.txt``       the layout change of a changed level",
                  "``eco/``                         the respin's patches and layout change scripts"]
    lines += ["===============================  ====================================================", ""]
    lines += paragraph(CORNERS_NOTE) + paragraph(TOP_VIEWS_NOTE) + paragraph(CONSTRAINTS_NOTE)
    changes = [(level, record["layout_change"]) for level, record in manifest["levels"].items()
               if "layout_change" in record]
    if changes:
        lines += ["Layout change", "-------------", ""]
        for level, change in changes:
            figures = change["figures"]
            text = (f"``{level}``: {figures.get('change', '?')} in {figures.get('gates', '?')} spare gates, "
                    f"setup WNS {figures.get('setup_wns_ps', '?')} ps and hold WNS {figures.get('hold_wns_ps', '?')} ps "
                    f"after the change, started from {change['start']}.")
            lines += textwrap.wrap(text, width=78, initial_indent="* ", subsequent_indent="  ",
                                   break_on_hyphens=False)
        lines += [""]
    lines += ["Sign-off", "--------", ""]
    for level, record in manifest["levels"].items():
        signoff = record["signoff"]
        if signoff["status"] == "missing":
            text = f"``{level}``: no sign-off report at {signoff['report']}, so it is not signed off here."
        else:
            text = f"``{level}``: {signoff['verdict_line']} (report written {signoff['written']})."
        lines += textwrap.wrap(text, width=78, initial_indent="* ", subsequent_indent="  ", break_on_hyphens=False)
    lines += ["", "Not included", "------------", ""]
    for item in NOT_INCLUDED:
        lines += textwrap.wrap(item, width=78, initial_indent="* ",
                               subsequent_indent="  ", break_on_hyphens=False)
    lines += [""] + paragraph(f"``{MANIFEST}`` lists every other file of this folder with its size and "
                              "SHA-256, the scripts and inputs that made it with theirs, and the runs that "
                              "the files come from. Inputs that the project commits are named by their path "
                              "there and are those of the commit above; built files, such as the routed "
                              "databases and views, are named by their full path.")
    with open(os.path.join(folder, README), "w") as stream:
        stream.write("\n".join(lines))


def pack(arguments):
    files = pairs(arguments.file, "--file")
    finals = pairs(arguments.final, "--final")
    changes = pairs(arguments.change, "--change")
    reports = pairs(arguments.report, "--report")
    bases = dict(pairs(arguments.base_layout, "--base-layout"))
    made_from = {}
    for path in arguments.made_from:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2:
                    made_from.setdefault(words[0], []).append(words[1])
                elif words:
                    raise SystemExit(f"handoff: {path}: expected DESTINATION INPUT, got {line.strip()}")

    needed = [(source, destination) for destination, source in files]
    needed += [(path, f"final stage of {level}") for level, path in finals]
    needed += [(path, f"layout change of {level}") for level, path in changes]
    needed += [(path, f"input of {destination}") for destination, paths in made_from.items() for path in paths]
    missing = [(source, use) for source, use in needed if not os.path.isfile(source)]
    destinations = [destination for destination, _ in files]
    unknown = sorted(set(made_from) - set(destinations))
    for name in unknown:
        print(f"handoff: inputs are given for {name}, which is not packed", file=sys.stderr)
    unsourced = sorted(set(destinations) - set(made_from)) if made_from else []
    for name in unsourced:
        print(f"handoff: no inputs are given for {name}", file=sys.stderr)
    if unknown or unsourced:
        raise SystemExit(1)
    duplicates = sorted({name for name in destinations if destinations.count(name) > 1})
    if missing or duplicates:
        for source, use in missing:
            print(f"handoff: missing input {source} ({use})", file=sys.stderr)
        for name in duplicates:
            print(f"handoff: {name} is named twice", file=sys.stderr)
        raise SystemExit(1)

    for level, path in changes:
        if not read_json(path).get("inputs"):
            raise SystemExit(f"handoff: the layout change record {path} holds no input hashes, "
                             f"so the layout change of {level} must be made again")

    # Inputs are named and summed, and the commit read, before any file is written,
    # so that a project which is no checkout stops the packing with no folder made.
    inputs = {}
    input_names = {destination: hash_inputs(made_from[destination], arguments.project, inputs)
                   for destination in destinations if destination in made_from}
    commit = commit_of(arguments.project)

    folder = os.path.abspath(arguments.out)
    if os.path.exists(folder):
        if os.listdir(folder) and not os.path.isfile(os.path.join(folder, MANIFEST)):
            raise SystemExit(f"handoff: {folder} holds files but no {MANIFEST}, so it is left as it is")
        shutil.rmtree(folder)
    os.makedirs(folder)

    entries = []
    for destination, source in files:
        if os.path.isabs(destination) or ".." in destination.split("/") or destination in (MANIFEST, README):
            raise SystemExit(f"handoff: {destination} is not a name inside the revision folder")
        copy = os.path.join(folder, destination)
        digest = copy_hashed(source, copy)
        entries.append({"path": destination, "bytes": os.path.getsize(copy), "sha256": digest,
                        "source": os.path.abspath(source)})
    for entry in entries:
        if entry["path"] in input_names:
            entry["made_from"] = input_names[entry["path"]]

    manifest = {"design": "Neepawa-TSF", "revision": arguments.revision,
                "written": utc(datetime.datetime.now().timestamp()), "commit": commit}
    if arguments.checkout and os.path.realpath(arguments.checkout) != os.path.realpath(arguments.project):
        manifest["layout_commit"] = commit_of(arguments.checkout)
    changed = {line[3:].split(" -> ")[-1] for line in manifest["commit"]["changed_paths"]}
    project = os.path.realpath(arguments.project)
    for entry in entries:
        source = os.path.realpath(entry["source"])
        name = input_name(source, project)
        if not os.path.isabs(name):
            entry["changed_since_commit"] = name in changed or any(name.startswith(path) for path in changed
                                                                   if path.endswith("/"))

    manifest["constraints"] = CONSTRAINTS_NOTE
    manifest["corners"] = CORNERS_NOTE
    manifest["views"] = TOP_VIEWS_NOTE
    manifest["not_included"] = NOT_INCLUDED

    levels = {}
    for level, path in finals:
        levels.setdefault(level, {})["final_stage"] = final_stage(path)
    for level, path in changes:
        record = layout_change(path)
        if level in bases:
            record["base_layout"] = os.path.abspath(bases[level])
            record["start_is_base_layout"] = (record["start"] is not None and
                                              os.path.realpath(record["start"]) == os.path.realpath(bases[level]))
            if not record["start_is_base_layout"]:
                print(f"handoff: note: the layout change of {level} started from {record['start']}, "
                      f"not from {bases[level]}", file=sys.stderr)
        levels.setdefault(level, {})["layout_change"] = record
    shipped = {entry["path"]: entry["sha256"] for entry in entries}
    for level, path in reports:
        levels.setdefault(level, {})["signoff"] = signoff_summary(path, shipped)
        if levels[level]["signoff"]["status"] == "missing":
            print(f"handoff: note: {arguments.revision} {level} has no sign-off report at {path}", file=sys.stderr)
    manifest["levels"] = levels
    manifest["inputs"] = dict(sorted(inputs.items()))

    write_readme(folder, manifest)
    readme = os.path.join(folder, README)
    entries.insert(0, {"path": README, "bytes": os.path.getsize(readme), "sha256": sha256_of(readme),
                       "source": "written with this manifest"})
    manifest["file_count"] = len(entries)
    manifest["total_bytes"] = sum(entry["bytes"] for entry in entries)
    manifest["files"] = entries
    with open(os.path.join(folder, MANIFEST), "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    print(f"handoff: {arguments.revision}: {manifest['file_count']} files, "
          f"{manifest['total_bytes'] / 1e6:.1f} MB in {folder}")


# Check of a revision folder
# Every file but the manifest must be listed, and every listed one must be there with its size and sum.
def check(arguments):
    folder = os.path.abspath(arguments.folder)
    try:
        manifest = read_json(os.path.join(folder, MANIFEST))
        listed = {entry["path"]: entry for entry in manifest["files"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"handoff check: {folder}: no readable manifest ({error})")
        return 2

    present = set()
    faults = []
    for root, directories, names in os.walk(folder):
        for name in directories:
            if os.path.islink(os.path.join(root, name)):
                faults.append(f"{os.path.relpath(os.path.join(root, name), folder)}: a link, not a folder")
        for name in names:
            present.add(os.path.relpath(os.path.join(root, name), folder))
    present.discard(MANIFEST)

    for name in sorted(present - set(listed)):
        faults.append(f"{name}: not in the manifest")
    for name in sorted(set(listed) - present):
        faults.append(f"{name}: listed but missing")
    for name in sorted(present & set(listed)):
        path = os.path.join(folder, name)
        if os.path.islink(path) or not os.path.isfile(path):
            faults.append(f"{name}: not a plain file")
            continue
        entry = listed[name]
        if os.path.getsize(path) != entry.get("bytes"):
            faults.append(f"{name}: {os.path.getsize(path)} bytes, the manifest says {entry.get('bytes')}")
        elif sha256_of(path) != entry.get("sha256"):
            faults.append(f"{name}: SHA-256 differs from the manifest")
    if manifest.get("file_count") != len(listed):
        faults.append(f"the manifest counts {manifest.get('file_count')} files and lists {len(listed)}")

    inputs = manifest.get("inputs", {})
    for name, entry in sorted(listed.items()):
        for source in entry.get("made_from", []):
            if source not in inputs:
                faults.append(f"{name}: its input {source} has no entry in the manifest's inputs")
    if arguments.project:
        faults += traced_faults(manifest, arguments.project)
    else:
        print("handoff check: inputs not compared with the project's commit (no --project)")

    for fault in faults:
        print(f"handoff check: {fault}")
    if faults:
        print(f"handoff check: {folder} FAILS ({len(faults)} faults)")
        return 1
    print(f"handoff check: {folder} passes: {len(listed)} files, every SHA-256 as listed")
    return 0


# Inputs inside the project must be the files of the commit that the folder was
# packed from, both those of the views and those that the layout change recorded.
def committed_sha256(project, commit, name, cache):
    if name not in cache:
        result = subprocess.run(["git", "-C", project, "--no-optional-locks", "show", f"{commit}:{name}"],
                                capture_output=True)
        cache[name] = hashlib.sha256(result.stdout).hexdigest() if result.returncode == 0 else None
    return cache[name]


def traced_faults(manifest, project):
    commit = manifest.get("commit", {}).get("commit")
    if not commit:
        return ["the manifest names no commit"]
    recorded = [(f"input {name}", name, entry.get("sha256")) for name, entry in manifest.get("inputs", {}).items()]
    for level, record in manifest.get("levels", {}).items():
        change = record.get("layout_change")
        if change:
            for entry in change["figures"].get("inputs", []):
                recorded.append((f"layout change of {level}: input {entry.get('path')}", entry.get("path"),
                                 entry.get("sha256")))
    faults = []
    cache = {}
    for label, name, digest in recorded:
        if not name or os.path.isabs(name):
            continue
        committed = committed_sha256(project, commit, name, cache)
        if committed is None:
            faults.append(f"{label}: not in commit {commit[:12]}")
        elif committed != digest:
            faults.append(f"{label}: SHA-256 differs from commit {commit[:12]}")
    return faults


# Input hashes of a layout change, added to its record after the change
def record(arguments):
    with open(arguments.record) as stream:
        figures = json.load(stream)
    table = {}
    names = hash_inputs(arguments.paths, arguments.project, table)
    figures["inputs"] = [{"path": name, **table[name]} for name in names]
    temporary = arguments.record + ".new"
    with open(temporary, "w") as stream:
        json.dump(figures, stream, indent=2)
        stream.write("\n")
    os.replace(temporary, arguments.record)
    print(f"{arguments.record}: SHA-256 of {len(names)} inputs")
    return 0


def require(arguments):
    missing = [path for path in arguments.paths if not os.path.isfile(path)]
    for path in missing:
        print(f"handoff: missing input {path}", file=sys.stderr)
    return 1 if missing else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    packer = commands.add_parser("pack")
    packer.add_argument("--out", required=True)
    packer.add_argument("--revision", required=True)
    packer.add_argument("--project", required=True)
    packer.add_argument("--checkout", help="checkout that built the layouts, when it is not the project")
    packer.add_argument("--file", action="append", default=[], help="DESTINATION=SOURCE")
    packer.add_argument("--final", action="append", default=[], help="LEVEL=9_final.json")
    packer.add_argument("--change", action="append", default=[], help="LEVEL=eco.json")
    packer.add_argument("--base-layout", action="append", default=[], help="LEVEL=database the change starts from")
    packer.add_argument("--report", action="append", default=[], help="LEVEL=sign-off report.json")
    packer.add_argument("--made-from", action="append", default=[],
                        help="file of DESTINATION INPUT lines: the scripts and inputs that made each file")

    checker = commands.add_parser("check")
    checker.add_argument("folder")
    checker.add_argument("--project", help="checkout whose commits the inputs are compared with")

    recorder = commands.add_parser("record")
    recorder.add_argument("--record", required=True, help="JSON record of a layout change")
    recorder.add_argument("--project", required=True)
    recorder.add_argument("paths", nargs="+")

    requirer = commands.add_parser("require")
    requirer.add_argument("paths", nargs="*")

    arguments = parser.parse_args()
    if arguments.command == "pack":
        pack(arguments)
        return 0
    if arguments.command == "check":
        return check(arguments)
    if arguments.command == "record":
        return record(arguments)
    return require(arguments)


if __name__ == "__main__":
    sys.exit(main())
