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
# A little over the machine's 15 cores, since no check keeps all of its cores busy throughout
CORES = 18

# Cores per sign-off run, set so that the long function check of the top starts at once
# and the layout checks fill the rest of the machine
FUNCTION_CORES = {"tsf_top": 7, "tsf_slice": 4, "tsf_fabric": 3}
EARLY_CORES = 4
FLOW_CORES = 6
FUNCTION = "lock,design,bench,mutants,coverage"


def function(level):
    return (f"signoff run signoff/{level}.toml --only {FUNCTION} -j {FUNCTION_CORES[level]} "
            f"--out build/ci/{level}-function")


def early(level):
    return (f"signoff run signoff/{level}.toml --early build/{level}/4_placed.def -j {EARLY_CORES} "
            f"--out build/ci/{level}-early")


# Name, command, checks it needs, cores. Checks start in this order as cores come free.
# The placements run one make at a time, since the levels share their synthesis
# prerequisites, and everything else waits for the vectors, which the second check rewrites.
CHECKS = [
    ("lock", "signoff lock", [], 1),
    ("vectors-current", "make -s vectors >/dev/null && git diff --exit-code --stat -- tb/vectors", [], 1),
    ("function-tsf_top", function("tsf_top"), ["vectors-current"], FUNCTION_CORES["tsf_top"]),
    ("place-tsf_slice", "make -s place-tsf_slice", ["vectors-current"], FLOW_CORES),
    ("place-tsf_fabric", "make -s place-tsf_fabric", ["place-tsf_slice"], FLOW_CORES),
    ("place-tsf_top", "make -s place-tsf_top", ["place-tsf_fabric"], FLOW_CORES),
    ("early-tsf_slice", early("tsf_slice"), ["place-tsf_slice"], EARLY_CORES),
    ("early-tsf_fabric", early("tsf_fabric"), ["place-tsf_fabric"], EARLY_CORES),
    ("early-tsf_top", early("tsf_top"), ["place-tsf_top"], EARLY_CORES),
    ("equiv-tsf_slice-placed", "make -s equiv-placed-tsf_slice", ["place-tsf_slice"], 2),
    ("floorplan-check-tsf_slice", "make -s check-floorplan-tsf_slice", ["place-tsf_slice"], 1),
    ("floorplan-check-rejects-bad-input", "make -s check-floorplan-bad", ["place-tsf_slice"], 1),
    ("function-tsf_slice", function("tsf_slice"), ["vectors-current"], FUNCTION_CORES["tsf_slice"]),
    ("function-tsf_fabric", function("tsf_fabric"), ["vectors-current"], FUNCTION_CORES["tsf_fabric"]),
    ("model-tests", "python3 -m pytest -q -p no:cacheprovider model/test_tsf_model.py", [], 1),
    ("respin-bench", "make -s respin-bench", ["vectors-current"], 2),
    ("fabric-bench", "make -s fabric-bench", ["vectors-current"], 2),
    ("fabric-bench-rejects-bad-input", "make -s fabric-bench-bad", ["fabric-bench"], 2),
    ("bench-rejects-bad-input", "make -s bench-bad", ["vectors-current"], 2),
    ("spares-check-rejects-bad-input", "make -s target-spares-bad", [], 1),
    ("xor-rejects-bad-input", "make -s eco-xor-bad", [], 1),
]

NAMES = [name for name, _, _, _ in CHECKS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", choices=NAMES, help="names of checks to run")
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)
    wanted = [check for check in CHECKS if not args.only or check[0] in args.only]
    names = {name for name, _, _, _ in wanted}
    verdicts = {}
    running = {}
    lock = threading.Condition()
    start = time.time()

    def run(name, command):
        log = LOGS / f"{name}.log"
        began = time.time()
        with log.open("w") as out:
            code = subprocess.call(["bash", "-o", "pipefail", "-c", command], cwd=ROOT, stdout=out,
                                   stderr=subprocess.STDOUT)
        with lock:
            verdicts[name] = code == 0
            del running[name]
            print(f"{'PASS' if code == 0 else 'FAIL'} {name} ({time.time() - began:.0f} s)", flush=True)
            if code != 0:
                tail = log.read_text(errors="replace").splitlines()[-15:]
                print("\n".join("    " + line for line in tail), flush=True)
            lock.notify_all()

    waiting = list(wanted)
    with lock:
        while waiting or running:
            for check in list(waiting):
                name, command, needs, cores = check
                needs = [need for need in needs if need in names]
                if any(need in verdicts and not verdicts[need] for need in needs):
                    waiting.remove(check)
                    verdicts[name] = False
                    print(f"FAIL {name} (not run: {', '.join(n for n in needs if not verdicts.get(n, True))} "
                          f"failed)", flush=True)
                    continue
                if not all(verdicts.get(need) for need in needs):
                    continue
                used = sum(running.values())
                if running and used + cores > CORES:
                    continue
                waiting.remove(check)
                running[name] = cores
                threading.Thread(target=run, args=(name, command)).start()
            if waiting or running:
                lock.wait(timeout=5)

    passed = [name for name in NAMES if verdicts.get(name)]
    failed = [name for name in NAMES if name in verdicts and not verdicts[name]]
    print(f"{len(passed)} passed, {len(failed)} failed in {time.time() - start:.0f} s")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
