#!/usr/bin/env python3
"""Runs the continuous-integration checks and prints one line per check."""

import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"
LEVELS = ("tsf_slice", "tsf_fabric", "tsf_top")

# Cores per sign-off run; the lanes below add up to the machine's 15
SIGNOFF_CORES = {"tsf_slice": 4, "tsf_fabric": 2, "tsf_top": 6}
EARLY_CORES = 3


def signoff(level, only, out):
    return f"signoff run signoff/{level}.toml --only {only} -j {SIGNOFF_CORES[level]} --out build/ci/{out}"


def early(level, layout):
    return f"signoff run signoff/{level}.toml --early {layout} -j {EARLY_CORES} --out build/ci/{level}-early"


# The vectors are rewritten by the first check, so it runs before the lanes start.
FIRST = [
    ("lock", "signoff lock"),
    ("vectors-current", "make -s vectors >/dev/null && git diff --exit-code --stat -- tb/vectors"),
]

# Each lane runs its checks in order; the lanes run side by side. The layout lane
# keeps one make at a time, since the levels share their synthesis prerequisites.
FUNCTION = "lock,design,bench,mutants,coverage"
LANES = [
    [("function-tsf_top", signoff("tsf_top", FUNCTION, "tsf_top-function"))],
    [(f"function-{level}", signoff(level, FUNCTION, f"{level}-function")) for level in ("tsf_slice", "tsf_fabric")],
    [
        *[(f"place-{level}", f"make -s place-{level}") for level in LEVELS],
        ("equiv-tsf_slice-placed", "make -s equiv-placed-tsf_slice"),
        ("floorplan-check-tsf_slice", "make -s check-floorplan-tsf_slice"),
        ("floorplan-check-rejects-bad-input", "make -s check-floorplan-bad"),
        *[(f"early-{level}", early(level, f"build/{level}/4_placed.def")) for level in LEVELS],
    ],
    [
        ("model-tests", "python3 -m pytest -q -p no:cacheprovider model/test_tsf_model.py"),
        ("handoff-manifest-tests", "python3 -m pytest -q -p no:cacheprovider tests/handoff/test_handoff.py"),
        ("fabric-bench", "make -s fabric-bench"),
        ("fabric-bench-rejects-bad-input", "make -s fabric-bench-bad"),
        ("bench-rejects-bad-input", "make -s bench-bad"),
        ("respin-bench", "make -s respin-bench"),
        ("spares-check-rejects-bad-input", "make -s target-spares-bad"),
        ("xor-rejects-bad-input", "make -s eco-xor-bad"),
    ],
]

ALL = [name for name, _ in FIRST] + [name for lane in LANES for name, _ in lane]


class Results:
    def __init__(self):
        self.lock = threading.Lock()
        self.passed = []
        self.failed = []

    def run(self, name, command):
        log = LOGS / f"{name}.log"
        start = time.time()
        with log.open("w") as out:
            code = subprocess.call(["bash", "-o", "pipefail", "-c", command], cwd=ROOT, stdout=out,
                                   stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with self.lock:
            (self.passed if code == 0 else self.failed).append(name)
            print(f"{'PASS' if code == 0 else 'FAIL'} {name} ({seconds:.0f} s)", flush=True)
            if code != 0:
                tail = log.read_text(errors="replace").splitlines()[-15:]
                print("\n".join("    " + line for line in tail), flush=True)
        return code == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", choices=ALL, help="names of checks to run")
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)
    wanted = set(args.only or ALL)
    results = Results()
    start = time.time()

    for name, command in FIRST:
        if name in wanted:
            results.run(name, command)

    # A failed placement stops the rest of its lane, which reads the placed layouts
    def lane_worker(lane):
        for index, (name, command) in enumerate(lane):
            if name not in wanted:
                continue
            if not results.run(name, command) and name.startswith("place-"):
                with results.lock:
                    for later, _ in lane[index + 1:]:
                        if later in wanted:
                            results.failed.append(later)
                            print(f"FAIL {later} (not run: {name} failed)", flush=True)
                return

    threads = [threading.Thread(target=lane_worker, args=(lane,)) for lane in LANES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    print(f"{len(results.passed)} passed, {len(results.failed)} failed in {time.time() - start:.0f} s")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
