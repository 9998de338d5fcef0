#!/usr/bin/env python3
"""Hold slack drift of each endpoint from a repair stage's estimate to sign-off."""

import argparse
import collections
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("stage", help="endpoint slacks of the stage, written by scripts/hold_slacks.tcl")
parser.add_argument("signoff", help="folder of a sign-off run")
parser.add_argument("--corner", default="FF")
parser.add_argument("--below", type=float, default=60.0, help="endpoints under this stage slack, ps")
args = parser.parse_args()


def fail(message):
    sys.exit(f"error: {message}")


stage = {}
for number, line in enumerate(open(args.stage), 1):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3:
        fail(f"{args.stage}:{number}: line not understood")
    stage[fields[0]] = float(fields[1]) * 1000
if not stage:
    fail(f"{args.stage} holds no endpoint")

# shift mode times the scan inputs, functional mode the rest
signoff = {}
for mode in ("func", "shift"):
    path = Path(args.signoff) / "timing" / mode / args.corner / "sta.tsv"
    if not path.exists():
        fail(f"missing {path}")
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[1] != "min":
            continue
        pin, slack = fields[5], float(fields[4]) * 1000
        signoff[pin] = min(signoff.get(pin, slack), slack)
    if not ended:
        fail(f"{path} has no end record")


def kind(pin):
    if "/" not in pin:
        return "port"
    if pin.endswith("/SI"):
        return "scan input"
    if pin.rsplit("/", 1)[1] in ("D", "SE", "ENA"):
        return "register input"
    return "macro input"


drift = collections.defaultdict(list)
for pin, slack in stage.items():
    if slack < args.below and pin in signoff:
        drift[kind(pin)].append((signoff[pin] - slack, pin, slack, signoff[pin]))

print(f"hold slack at sign-off ({args.signoff}, {args.corner}) less the stage estimate ({args.stage}),")
print(f"endpoints under {args.below:.0f} ps at the stage, in ps")
print(f"{'endpoints':16} {'count':>6} {'median':>7} {'1%':>7} {'0.1%':>7} {'worst':>7}  worst endpoint")
for name in ("register input", "scan input", "macro input", "port"):
    values = sorted(drift[name])
    if not values:
        continue
    count = len(values)
    worst = values[0]
    print(f"{name:16} {count:6d} {values[count // 2][0]:7.1f} {values[int(count * 0.01)][0]:7.1f} "
          f"{values[int(count * 0.001)][0]:7.1f} {worst[0]:7.1f}  {worst[1]} ({worst[2]:.1f} to {worst[3]:.1f})")
