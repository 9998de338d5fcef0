#!/usr/bin/env python3
"""Worst setup and hold slacks of the hand-off views (ps) against sign-off's (ns)."""

import argparse
import hashlib
import json
import pathlib
import sys

CHECKS = ("setup", "hold")


def read_views(folder, modes, corners):
    """{(view, mode, corner, check): ps} from the sessions' lines "VIEW MODE CORNER CHECK PS"."""
    expected = []
    for mode in modes:
        expected.append((folder / f"{mode}.slack", "sdc", mode, corners))
        expected.append((folder / f"read_views_{mode}.slack", "read_back", mode, corners))
        for corner in corners:
            expected.append((folder / f"{mode}_{corner.lower()}.slack", "liberty", mode, [corner]))
    figures, problems = {}, []
    for path, view, mode, wanted in expected:
        if not path.is_file():
            problems.append(f"missing {path}")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) >= 5 and fields[3].startswith("origin_"):
                continue
            if len(fields) != 5 or fields[3] not in CHECKS:
                problems.append(f"{path}:{number}: cannot read '{line}'")
                continue
            try:
                figures[tuple(fields[:4])] = float(fields[4])
            except ValueError:
                problems.append(f"{path}:{number}: no number in '{line}'")
        for corner in wanted:
            for check in CHECKS:
                if (view, mode, corner, check) not in figures:
                    problems.append(f"{path}: no {check} slack of {view} {mode} {corner}")
    return figures, problems


def read_signoff(folder, modes, corners):
    """{(mode, corner, check): ps} from report.json, else from timing/MODE/CORNER/sta.tsv."""
    report_path = folder / "report.json"
    report = json.loads(report_path.read_text()) if report_path.is_file() else {}
    figures, problems = {}, []
    for mode in modes:
        for corner in corners:
            table = folder / "timing" / mode / corner / "sta.tsv"
            worst = {}
            if table.is_file():
                for line in table.read_text().splitlines():
                    fields = line.split("\t")
                    if fields[0] == "worst" and len(fields) == 3:
                        worst["setup" if fields[1] == "max" else "hold"] = float(fields[2])
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                value = report.get("figures", {}).get(key, worst.get(check))
                if value is None:
                    problems.append(f"sign-off gives no {key} in {report_path} or {table}")
                else:
                    figures[(mode, corner, check)] = value * 1000.0
    return figures, report, problems


def same_layout(report, gds):
    """Sign-off's figures count only for the GDS that it was given."""
    hashes = [value for name, value in report.get("inputs", {}).items() if name.endswith(".gds")]
    if len(hashes) != 1:
        return [f"sign-off's report names {len(hashes)} GDS files, so its layout cannot be checked"]
    digest = hashlib.sha256(gds.read_bytes()).hexdigest()
    if digest != hashes[0]:
        return [f"sign-off timed another layout: its GDS is {hashes[0][:12]}, {gds} is {digest[:12]}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of the sessions' .slack files")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off run folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--gds", type=pathlib.Path, help="hand-off GDS, to match against sign-off's")
    parser.add_argument("--out", type=pathlib.Path, help="file for the table as well")
    args = parser.parse_args()

    views, problems = read_views(args.views, args.modes, args.corners)
    signoff, report, signoff_problems = read_signoff(args.signoff, args.modes, args.corners)
    problems += signoff_problems
    if args.gds:
        if not args.gds.is_file():
            problems.append(f"missing {args.gds}")
        elif not report:
            problems.append(f"no {args.signoff / 'report.json'}, so sign-off's layout cannot be checked")
        else:
            problems += same_layout(report, args.gds)

    lines = [f"{'view':10} {'mode':6} {'corner':6} {'check':6} {'view ps':>9} {'sign-off ps':>11} {'delta ps':>9}"]
    for (view, mode, corner, check), slack in sorted(views.items()):
        reference = signoff.get((mode, corner, check))
        if reference is None:
            continue
        lines.append(f"{view:10} {mode:6} {corner:6} {check:6} {slack:9.3f} {reference:11.3f} {slack - reference:9.3f}")
        if slack < 0 <= reference:
            problems.append(f"{view} {mode} {corner} {check}: {slack:.3f} ps, where sign-off has {reference:.3f} ps")
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append("FAIL" if problems else "PASS: no view shows a negative slack that sign-off does not")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
