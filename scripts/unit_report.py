#!/usr/bin/env python3
"""Cells, flip-flops, latches, macros and area of a flat gate netlist by unit.

A unit is the first level of an instance name (u_refine.x.y belongs to u_refine);
cells without one belong to the top.
"""

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_reader import liberty_cells  # noqa: E402
from netlist_reader import NetlistError, verilog_instances  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", required=True, type=Path, help="Liberty of the cells and macros")
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    try:
        library = {}
        for path in args.lib:
            for cell, entry in liberty_cells(path).items():
                library.setdefault(cell, entry)
        defined, instances = verilog_instances(args.netlist)
    except (OSError, ValueError, NetlistError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    if len(defined) != 1:
        print(f"error: {args.netlist} is not flat ({len(defined)} modules)", file=sys.stderr)
        return 2

    totals = collections.defaultdict(lambda: collections.Counter())
    unknown = collections.Counter()
    for cell, instance, _ in instances:
        name = instance.split("/", 1)[1]
        unit = name.split(".", 1)[0] if "." in name else "(top)"
        if cell not in library:
            unknown[cell] += 1
            continue
        entry = library[cell]
        row = totals[unit]
        row["cells"] += 1
        row["area"] += entry.area
        if entry.kind == "ff":
            row["flops"] += 1
        elif entry.kind == "latch":
            row["latches"] += 1
        if "sram" in cell:
            row["macros"] += 1
    if unknown:
        print(f"error: cells without Liberty: {', '.join(sorted(unknown))}", file=sys.stderr)
        return 2

    columns = ("cells", "flops", "latches", "macros", "area")
    print(f"{'unit':<22}" + "".join(f"{column:>12}" for column in columns))
    total = collections.Counter()
    for unit in sorted(totals):
        row = totals[unit]
        total.update(row)
        print(f"{unit:<22}" + "".join(f"{row[column]:>12.0f}" for column in columns))
    print(f"{'total':<22}" + "".join(f"{total[column]:>12.0f}" for column in columns))
    print("area in square micrometres, macros included")
    return 0


if __name__ == "__main__":
    sys.exit(main())
