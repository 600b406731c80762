#!/usr/bin/env python3
"""Global-route overflow tables held to the router's own count (GRT-9010).

The flow prints a marker ahead of each route; no GRT-9010 line in a route's
part of the log means that it ended without overflow, unless the router
warned there that gcell edges have more wires than free tracks (GRT-9014):
it then prints no total, and the check fails with that count. The routes of the
layer relief, each behind its own marker, follow the route after repair; the
table of the routes kept for detailed routing is held to the last of them.
"""
import argparse
import re
import sys

TREE, REPAIR, RELIEF, END = ("global route: after the tree", "global route: after repair",
                             "global route: relief", "global route: end")
FIGURE = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")
SHORT = re.compile(r"GRT-9014\] (\d+) gcell edges have more wires than free tracks")


def log_figures(path):
    """Overflow of each route in the log: the route after the tree, the route
    after repair, and each relief route, in order."""
    lines = open(path).read().splitlines()
    places = [(index, line.strip()) for index, line in enumerate(lines)
              if line.strip() in (TREE, REPAIR, RELIEF, END)]
    names = [name for _, name in places]
    if names[:2] != [TREE, REPAIR] or names[-1:] != [END] or any(name != RELIEF for name in names[2:-1]):
        raise ValueError(f"{path}: markers {names}, not the tree's, the repair's, any relief and the end")
    figures = []
    for (start, name), (end, _) in zip(places, places[1:]):
        matches = [FIGURE.search(line) for line in lines[start:end]]
        matches = [match for match in matches if match]
        if len(matches) > 1:
            raise ValueError(f"{path}: {len(matches)} overflow lines after '{name}' at line {start + 1}")
        short = [SHORT.search(line) for line in lines[start:end]]
        short = [match for match in short if match]
        if short and not matches:
            raise ValueError(f"{path}: the route after '{name}' left {short[-1].group(1)} gcell edges with more "
                             "wires than free tracks (GRT-9014) and the router gave no overflow total")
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
    parser.add_argument("--repaired", required=True, help="table of the routes kept for detailed routing")
    args = parser.parse_args()
    try:
        figures = log_figures(args.log)
        totals = [table_total(args.tree), table_total(args.repaired)]
    except (OSError, ValueError) as error:
        print(f"FAIL  overflow: {error}")
        return 1
    for number, figure in enumerate(figures[1:-1], start=0):
        label = "after repair" if number == 0 else f"after relief round {number}"
        print(f"note  overflow {label}: the router counts {figure} tracks")
    status = 0
    last = "after repair" if len(figures) == 2 else f"after relief round {len(figures) - 2}"
    kept = f"kept for detailed routing ({last})"
    for name, figure, total in zip(("after the tree", kept), (figures[0], figures[-1]), totals):
        verdict = "pass" if figure == total else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict}  overflow {name}: the router counts {figure} tracks, the table {total}")
    return status


if __name__ == "__main__":
    sys.exit(main())
