#!/usr/bin/env python3
"""Runs the continuous-integration steps and prints one line per step.

A step that fails fails the run, unless signoff/pending lists it under the
step's own key (a key without a colon); it is then reported as open with the
reason given there, like an open item of the sign-off command.
"""

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# steps in groups; the groups run side by side, the steps of a group in order
LAYOUT_STEPS = ("flowcheck", "place", "scan_shift", "loop_report", "equiv", "early")
GROUPS = [
    [
        ("model_tests", "python3 model/test_model.py"),
        ("cases_generated", "python3 model/make_cases.py --check"),
        ("cases_model", "python3 model/bipred_model.py tests/cases/*"),
        ("signoff_function",
         "signoff run signoff/bipred_eval.toml --only lock,design,bench,coverage,mutants -j 6 "
         "--out build/ci/signoff_function"),
        ("xcheck", "make xcheck"),
        ("wrap_proof", "make wrap_proof"),
        ("transfer_compare", "make transfer_compare"),
        ("pred_store_proof", "make pred_store_proof"),
        ("assert_proof", "make assert_proof THREADS=4"),
    ],
    # release 2.0's two outlines share one netlist, so they run one after
    # the other; the variant with two 256x256 prediction macros has its own
    [
        (f"{step}_{outline}", f"make {step} OUTLINE={outline}")
        for outline in ("5x1", "3x1")
        for step in LAYOUT_STEPS
    ],
    [(f"{step}_256x256", f"make {step} OUTLINE=256x256") for step in LAYOUT_STEPS]
    + [("signoff_function_256x256",
        "signoff run signoff/bipred_eval_256x256.toml --only lock,design,bench,coverage,mutants -j 4 "
        "--out build/ci/signoff_function_256x256")],
    # the documents' links and sections, apart so that a fault there leaves
    # the other steps running
    [
        ("doc_check", "python3 scripts/check_docs.py"),
        ("doc_check_fault", "python3 tests/faults/doc_link_broken.py"),
    ],
]


def pending_rows():
    rows = {}
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def verdict_ok(name, log_text):
    # the sign-off command passes a partial run only without a failed check
    if name.startswith("signoff"):
        last = [line for line in log_text.splitlines() if line.startswith("SIGNOFF")]
        return bool(last) and last[-1].startswith(("SIGNOFF PARTIAL", "SIGNOFF PASS", "SIGNOFF OPEN"))
    return True


def run_group(steps, pending):
    results = []
    failed = False
    for name, command in steps:
        log = LOGS / f"{name}.log"
        if failed:
            results.append((name, "not run", 0.0, log))
            continue
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        ok = status == 0 and verdict_ok(name, log.read_text(errors="replace"))
        results.append((name, "pass" if ok else "fail", seconds, log))
        failed = failed or (not ok and name not in pending)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated step names")
    args = parser.parse_args()

    LOGS.mkdir(parents=True, exist_ok=True)
    groups = GROUPS
    if args.only:
        wanted = set(args.only.split(","))
        groups = [[step for step in group if step[0] in wanted] for group in GROUPS]
        groups = [group for group in groups if group]

    pending = pending_rows()
    with ThreadPoolExecutor(max_workers=len(groups)) as pool:
        outcomes = list(pool.map(lambda group: run_group(group, pending), groups))

    passed = failed = opened = 0
    for results in outcomes:
        for name, status, seconds, log in results:
            if status == "pass":
                passed += 1
                print(f"PASS  {name:22s} {seconds:7.0f} s")
                continue
            if name in pending:
                opened += 1
                print(f"OPEN  {name:22s} {seconds:7.0f} s  {pending[name]}")
                continue
            failed += 1
            print(f"FAIL  {name:22s} {seconds:7.0f} s  see {log.relative_to(ROOT)}")
            if log.exists():
                for line in log.read_text(errors="replace").splitlines()[-15:]:
                    print(f"      {line}")
    if opened:
        print(f"{opened} open, listed in signoff/pending")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
