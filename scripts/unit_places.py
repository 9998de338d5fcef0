#!/usr/bin/env python3
"""Where the evaluator's units stand in a placed or routed DEF, against the bands of its floorplan."""

import argparse
import json
import statistics
import sys

from defread import Def

# registers and clock gates keep their unit's name after synthesis
UNITS = ["u_pred_store", "u_bi_average", "u_satd_4x4", "u_cost_accumulate", "u_pair_issue",
         "u_rank_three", "u_result_out", "u_res_skid", "u_orig_store"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("floorplan", help="floorplan.json of the layout")
    parser.add_argument("--band", default="evaluator")
    args = parser.parse_args()

    layout = Def(args.def_file)
    plan = json.load(open(args.floorplan))
    bands = {band["band"]: band for band in plan["bands"]}
    if args.band not in bands:
        sys.exit(f"FAIL: no band {args.band} in {args.floorplan}")
    low = bands[args.band]["x"]
    high = low + bands[args.band]["width"]

    print(f"{args.band} band: x {low:.1f} to {high:.1f} um")
    print(f"{'unit':20s} {'cells':>6s} {'median x':>9s} {'median y':>9s} {'x from':>7s} {'x to':>7s} {'in band':>8s}")
    for unit in UNITS:
        cells = [c for name, c in layout.components.items()
                 if name.startswith(unit + ".") and c["x"] is not None and not c["master"].startswith("fakeram")]
        if not cells:
            sys.exit(f"FAIL: no placed cell of {unit}")
        xs = sorted(c["x"] for c in cells)
        ys = [c["y"] for c in cells]
        inside = sum(low <= x <= high for x in xs) / len(xs)
        print(f"{unit:20s} {len(cells):6d} {statistics.median(xs):9.1f} {statistics.median(ys):9.1f} "
              f"{xs[len(xs) // 20]:7.1f} {xs[-1 - len(xs) // 20]:7.1f} {inside:8.0%}")


if __name__ == "__main__":
    main()
