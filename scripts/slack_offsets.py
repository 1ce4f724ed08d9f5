#!/usr/bin/env python3
"""Per-endpoint slack offset between two timers' runs, or two databases.

A run is either a file written by scripts/endpoint_slacks.tcl (corner in its first column) or
sign-off's timing folder for one mode (CORNER/sta.tsv under it). The offset is the second run's
slack minus the first's, over the worst endpoints of either run at each corner and check. With
--same-cells, both runs are endpoint_slacks.tcl files with their .cells lists, and only endpoints
whose launch and capture paths hold the same cells and masters in both are counted.
"""
import argparse
import math
import os
import statistics

CORNERS = ("ss", "tt", "ff")
CHECKS = {"max": "setup", "min": "hold"}


def load(path, corners):
    runs = {}
    if os.path.isdir(path):
        for corner in corners:
            name = os.path.join(path, corner.upper(), "sta.tsv")
            with open(name) as handle:
                for line in handle:
                    if not line.startswith("slack\t"):
                        continue
                    _, side, role, _, slack, pin, _ = line.rstrip("\n").split("\t")
                    runs.setdefault((corner, side), {})[(role, pin)] = float(slack) * 1000
    else:
        with open(path) as handle:
            for line in handle:
                corner, side, role, slack, pin, _ = line.rstrip("\n").split("\t")
                runs.setdefault((corner, side), {})[(role, pin)] = float(slack) * 1000
    for key in [(corner, side) for corner in corners for side in CHECKS]:
        if key not in runs or not runs[key]:
            raise SystemExit(f"{path}: no {key[1]} slacks at {key[0]}")
    return runs


def load_cells(path):
    cells = {}
    with open(path + ".cells") as handle:
        for line in handle:
            corner, side, role, pin, names = line.rstrip("\n").split("\t")
            cells[(corner, side, role, pin)] = names
    return cells


def worst(slacks, count):
    return sorted(slacks, key=slacks.get)[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--label", default="")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--same-cells", action="store_true")
    parser.add_argument("--show", type=int, default=3, help="endpoints with the most negative offsets to list")
    args = parser.parse_args()
    corners = args.corners.split(",")
    first, second = load(args.first, corners), load(args.second, corners)
    if args.same_cells:
        first_cells, second_cells = load_cells(args.first), load_cells(args.second)
    print(f"# {args.label} second minus first, ps, worst {args.count} endpoints of each run")
    print("corner check endpoints missing mean_ps std_ps most_negative_ps most_positive_ps first_worst_ps second_worst_ps")
    for corner in corners:
        for side, check in CHECKS.items():
            a, b = first[(corner, side)], second[(corner, side)]
            keys = set(worst(a, args.count)) | set(worst(b, args.count))
            both = [key for key in keys if key in a and key in b]
            if args.same_cells:
                both = [key for key in both
                        if first_cells.get((corner, side) + key) is not None
                        and first_cells.get((corner, side) + key) == second_cells.get((corner, side) + key)]
            missing = len(keys) - len(both)
            offsets = {key: b[key] - a[key] for key in both}
            values = list(offsets.values())
            if len(values) < 2:
                raise SystemExit(f"{corner} {check}: fewer than two endpoints in both runs")
            print(f"{corner} {check} {len(both)} {missing} {statistics.mean(values):.2f} {statistics.stdev(values):.2f} "
                  f"{min(values):.2f} {max(values):.2f} {min(a.values()):.2f} {min(b.values()):.2f}")
            for key in sorted(offsets, key=offsets.get)[:args.show]:
                print(f"    {offsets[key]:+.2f} {key[0]} {key[1]} ({a[key]:.2f} -> {b[key]:.2f})")


if __name__ == "__main__":
    main()
