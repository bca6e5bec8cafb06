#!/usr/bin/env python3
"""Runs the continuous-integration checks in order and prints one line per check."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"
LEVELS = ("tsf_slice", "tsf_fabric", "tsf_top")


def signoff(level, only, out):
    return f"signoff run signoff/{level}.toml --only {only} --out build/ci/{out}"


def early(level, layout):
    return f"signoff run signoff/{level}.toml --early {layout} --out build/ci/{level}-early"


CHECKS = [
    ("lock", "signoff lock"),
    ("model-tests", "python3 -m pytest -q -p no:cacheprovider model/test_tsf_model.py"),
    ("vectors-current", "make -s vectors >/dev/null && git diff --exit-code --stat -- tb/vectors"),
    ("fabric-bench", "make -s fabric-bench"),
    ("fabric-bench-rejects-bad-input", "make -s fabric-bench-bad"),
    ("bench-rejects-bad-input", "make -s bench-bad"),
    ("respin-bench", "make -s respin-bench"),
    ("spares-check-rejects-bad-input", "make -s target-spares-bad"),
    ("xor-rejects-bad-input", "make -s eco-xor-bad"),
    *[(f"function-{level}", signoff(level, "lock,design,bench,mutants,coverage", f"{level}-function")) for level in LEVELS],
    *[(f"place-{level}", f"make -s place-{level}") for level in LEVELS],
    ("equiv-tsf_slice-placed", "make -s equiv-placed-tsf_slice"),
    ("floorplan-check-tsf_slice", "make -s check-floorplan-tsf_slice"),
    ("floorplan-check-rejects-bad-input", "make -s check-floorplan-bad"),
    *[(f"early-{level}", early(level, f"build/{level}/4_placed.def")) for level in LEVELS],
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of checks to run")
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)
    passed, failed = [], []
    for name, command in CHECKS:
        if args.only and name not in args.only:
            continue
        log = LOGS / f"{name}.log"
        start = time.time()
        with log.open("w") as out:
            code = subprocess.call(["bash", "-o", "pipefail", "-c", command], cwd=ROOT, stdout=out,
                                   stderr=subprocess.STDOUT)
        seconds = time.time() - start
        verdict = "PASS" if code == 0 else "FAIL"
        (passed if code == 0 else failed).append(name)
        print(f"{verdict} {name} ({seconds:.0f} s)", flush=True)
        if code != 0:
            tail = log.read_text(errors="replace").splitlines()[-15:]
            print("\n".join("    " + line for line in tail), flush=True)
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
