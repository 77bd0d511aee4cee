#!/usr/bin/env python3
"""Compare clock to output on the views against flat timing."""
import argparse
import sys


def read_report(path):
    groups = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 7:
                raise SystemExit(f"view_outputs: unparsed line in {path}: {line.rstrip()}")
            instance, group, clock, early, late, _early_pin, _late_pin = fields
            groups[(instance, group, clock)] = (float(early), float(late))
    if not groups:
        raise SystemExit(f"view_outputs: {path} is empty")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps by which a view may read kinder than flat")
    args = parser.parse_args()
    failures = []
    print(f"{'corner':6} {'level':8} {'group':7} {'clock':5} "
          f"{'early_views':>11} {'early_flat':>10} {'hold_excess':>11} "
          f"{'late_views':>10} {'late_flat':>9} {'setup_excess':>12}")
    for corner in ("SS", "FF"):
        views = read_report(f"{args.reports}/view_outputs_views_{corner}.txt")
        flat = read_report(f"{args.reports}/view_outputs_flat_{corner}.txt")
        if views.keys() != flat.keys():
            failures.append(f"{corner}: the two reports list different groups")
            continue
        for key in sorted(views):
            (view_early, view_late), (flat_early, flat_late) = views[key], flat[key]
            hold_excess = view_early - flat_early
            setup_excess = flat_late - view_late
            print(f"{corner:6} {key[0]:8} {key[1]:7} {key[2]:5} "
                  f"{view_early:11.1f} {flat_early:10.1f} {hold_excess:11.1f} "
                  f"{view_late:10.1f} {flat_late:9.1f} {setup_excess:12.1f}")
            name = f"{corner} {key[0]} {key[1]} ({key[2]})"
            if hold_excess > args.tolerance:
                failures.append(f"{name}: the view's earliest output is {hold_excess:.1f} ps later than flat")
            if setup_excess > args.tolerance:
                failures.append(f"{name}: the view's latest output is {setup_excess:.1f} ps earlier than flat")
    for failure in failures:
        print(f"view_outputs: failed: {failure}")
    print("view_outputs: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
