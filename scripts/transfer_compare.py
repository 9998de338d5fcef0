#!/usr/bin/env python3
"""Compares the port records of the bench runs on two RTL versions.

Each record is written by tests/transfer_probe.sv: one line of levels per
clk cycle, one line per transfer with its data, and one line per ring clock.
A run passes only if both records are complete, every line parses, both
bench runs passed and the two records are equal line for line.
"""

import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(
    r"^(begin"
    r"|c \d+ [01xz]{2} [01xz]{2} [01xz]{2} [01xz]{2} [01xz]{2} [01xz] [0-9a-fxzXZ]{4}"
    r"|t \d+ win [0-9a-fxzXZ]{3} [0-9a-fxzXZ]{30}"
    r"|t \d+ cand [0-9a-fxzXZ]{16}"
    r"|t \d+ orig [0-9a-fxzXZ]{40}"
    r"|t \d+ res [0-9a-fxzXZ]{16}"
    r"|r \d+ \d+ [0-9a-fxzXZ]{2} [0-9a-fxzXZ]{2}"
    r"|end \d+ \d+)$"
)


def bench_runs(design):
    return json.loads(Path(design).read_text())["bench"]["plusargs"]


def run_name(plusargs):
    words = [word.lstrip("+").split("=", 1)[-1] for word in plusargs.split()]
    return "_".join(words)


def read_record(folder, index):
    """Lines of one record, or None, and what keeps the run from passing."""
    record = folder / f"run_{index}.rec"
    log = folder / f"run_{index}.log"
    status = folder / f"run_{index}.status"
    problems = []
    if not status.exists() or not log.exists():
        return None, ["not run"]
    code = status.read_text().strip()
    if code != "0":
        problems.append(f"the simulator exited {code or 'without status'}")
    if "BENCH PASS" not in log.read_text(errors="replace"):
        problems.append("no BENCH PASS in the log")
    if not record.exists():
        return None, problems + ["no record"]
    lines = record.read_text(errors="replace").splitlines()
    if not lines or lines[0] != "begin":
        return None, problems + ["record without its first line"]
    if not lines[-1].startswith("end "):
        return None, problems + ["record cut off before the end of the run"]
    for number, line in enumerate(lines, 1):
        if not LINE.match(line):
            return None, problems + [f"line {number} does not parse: {line[:60]}"]
    return lines, problems


def first_difference(reference_lines, candidate_lines):
    for number, (ref_line, cand_line) in enumerate(zip(reference_lines, candidate_lines), 1):
        if ref_line != cand_line:
            return number, ref_line, cand_line
    number = min(len(reference_lines), len(candidate_lines)) + 1
    ref_line = reference_lines[number - 1] if number <= len(reference_lines) else "(none)"
    cand_line = candidate_lines[number - 1] if number <= len(candidate_lines) else "(none)"
    return number, ref_line, cand_line


def counts(lines):
    transfers = sum(1 for line in lines if line.startswith("t "))
    cycles = sum(1 for line in lines if line.startswith("c "))
    ring = sum(1 for line in lines if line.startswith("r "))
    return f"{cycles} cycles, {transfers} transfers, {ring} ring bytes"


def compare(args):
    runs = bench_runs(args.design)
    reference = Path(args.reference)
    candidate = Path(args.candidate)
    failed = 0
    for index, plusargs in enumerate(runs):
        name = run_name(plusargs)
        reference_lines, reference_problems = read_record(reference, index)
        candidate_lines, candidate_problems = read_record(candidate, index)
        problems = [f"{reference.name}: {text}" for text in reference_problems]
        problems += [f"{candidate.name}: {text}" for text in candidate_problems]
        equal = reference_lines is not None and reference_lines == candidate_lines
        if equal and not problems:
            print(f"PASS  {name:22s} {counts(reference_lines)} equal")
            continue
        failed += 1
        print(f"FAIL  {name:22s} {'; '.join(problems) if problems else 'records differ'}")
        if reference_lines is not None and candidate_lines is not None and not equal:
            number, ref_line, cand_line = first_difference(reference_lines, candidate_lines)
            print(f"      first difference at line {number}")
            print(f"      {reference.name}: {ref_line[:100]}")
            print(f"      {candidate.name}: {cand_line[:100]}")

    verdict = "FAIL" if failed else "PASS"
    print(f"TRANSFER COMPARE {verdict}: {len(runs) - failed} of {len(runs)} runs equal "
          f"({reference.name} against {candidate.name})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("runs", help="indices of the bench runs")
    listing.add_argument("design")
    plusargs = commands.add_parser("plusargs", help="plusargs of one bench run")
    plusargs.add_argument("design")
    plusargs.add_argument("index", type=int)
    comparing = commands.add_parser("compare")
    comparing.add_argument("design", help="design file whose bench list names the runs")
    comparing.add_argument("reference")
    comparing.add_argument("candidate")
    args = parser.parse_args()

    if args.command == "runs":
        print(" ".join(str(index) for index in range(len(bench_runs(args.design)))))
        return 0
    if args.command == "plusargs":
        print(bench_runs(args.design)[args.index])
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
