#!/usr/bin/env python3
"""Compare hold at the lanes' inputs on the views against flat timing."""
import argparse
import sys


def read_report(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"lane_inputs: unparsed line in {path}: {line.rstrip()}")
            lane, group, slack, _pin = fields
            slacks[(lane, group)] = None if slack == "none" else float(slack)
    if not slacks:
        raise SystemExit(f"lane_inputs: {path} is empty")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--margin", type=float, required=True,
                        help="the hold the top's repair adds at the lane pins beyond the SDC's")
    args = parser.parse_args()
    failures = []
    print(f"{'corner':6} {'lane':8} {'group':7} {'views_ps':>9} {'flat_ps':>9} {'views-flat':>10}")
    for corner in ("SS", "FF"):
        views = read_report(f"{args.reports}/lane_inputs_views_{corner}.txt")
        flat = read_report(f"{args.reports}/lane_inputs_flat_{corner}.txt")
        if views.keys() != flat.keys():
            failures.append(f"{corner}: the two reports list different groups")
            continue
        for key in sorted(views):
            view_slack, flat_slack = views[key], flat[key]
            if (view_slack is None) != (flat_slack is None):
                failures.append(f"{corner} {key[0]} {key[1]}: timed on one side only")
                continue
            if view_slack is None:
                continue
            gap = view_slack - flat_slack
            print(f"{corner:6} {key[0]:8} {key[1]:7} {view_slack:9.1f} {flat_slack:9.1f} {gap:10.1f}")
            if flat_slack < 0:
                failures.append(f"{corner} {key[0]} {key[1]}: flat hold {flat_slack:.1f} ps")
            if gap > args.margin:
                failures.append(f"{corner} {key[0]} {key[1]}: views overstate hold by {gap:.1f} ps, over the {args.margin:.0f} ps margin")
    for failure in failures:
        print(f"lane_inputs: failed: {failure}")
    print("lane_inputs: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
