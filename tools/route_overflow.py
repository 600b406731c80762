#!/usr/bin/env python3
"""Global-route overflow tables held to the router's own count (GRT-9010).

The flow prints a marker ahead of each route; no GRT-9010 line in a route's
part of the log means that it ended without overflow.
"""
import argparse
import re
import sys

MARKERS = ("global route: after the tree", "global route: after repair", "global route: end")
FIGURE = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def log_figures(path):
    lines = open(path).read().splitlines()
    places = []
    for marker in MARKERS:
        found = [index for index, line in enumerate(lines) if line.strip() == marker]
        if len(found) != 1:
            raise ValueError(f"{path}: marker '{marker}' found {len(found)} times")
        places.append(found[0])
    if places != sorted(places):
        raise ValueError(f"{path}: markers out of order")
    figures = []
    for start, end in zip(places, places[1:]):
        matches = [FIGURE.search(line) for line in lines[start:end]]
        matches = [match for match in matches if match]
        if len(matches) > 1:
            raise ValueError(f"{path}: {len(matches)} overflow lines after '{lines[start].strip()}'")
        figures.append(int(matches[0].group(2)) if matches else 0)
    return figures


def table_total(path):
    rows = open(path).read().splitlines()
    if not rows or rows[0].split() != ["area", "overflow", "edges"]:
        raise ValueError(f"{path}: no overflow table")
    total = 0
    for row in rows[1:]:
        fields = row.split()
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path}: unreadable row '{row}'")
        total += int(fields[1])
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--tree", required=True, help="table of the route after the tree")
    parser.add_argument("--repaired", required=True, help="table of the route after repair")
    args = parser.parse_args()
    try:
        figures = log_figures(args.log)
        totals = [table_total(args.tree), table_total(args.repaired)]
    except (OSError, ValueError) as error:
        print(f"FAIL  overflow: {error}")
        return 1
    status = 0
    for name, figure, total in zip(("after the tree", "after repair"), figures, totals):
        verdict = "pass" if figure == total else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict}  overflow {name}: the router counts {figure} tracks, the table {total}")
    return status


if __name__ == "__main__":
    sys.exit(main())
