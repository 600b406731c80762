#!/usr/bin/env python3
"""Fail on any instance in a gate netlist (Verilog or DEF) whose cell is off the approved list.

Exit 0: every instance is approved. Exit 1: off-list instances were found.
Exit 2: the check could not run (a missing list or netlist, a line it could not read).
"""

import argparse
import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_reader import NetlistError, def_instances, verilog_instances  # noqa: E402

def read_list(path):
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not names:
        raise NetlistError(f"{path}: empty list")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--approved", required=True, type=Path)
    parser.add_argument("--physical", required=True, type=Path, help="cells with a layout and no Liberty view")
    parser.add_argument("--macro", action="append", default=[], help="macro cell allowed beside the list")
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()

    try:
        allowed = read_list(args.approved) | read_list(args.physical) | set(args.macro)
        failed = False
        for path in args.netlists:
            if path.name.endswith((".def", ".def.gz")):
                defined, instances = def_instances(path)
            else:
                defined, instances = verilog_instances(path)
            if not instances:
                raise NetlistError(f"{path}: no instances")
            offenders = collections.defaultdict(list)
            for cell, instance, line in instances:
                if cell not in allowed and cell not in defined:
                    offenders[cell].append((instance, line))
            if offenders:
                failed = True
                count = sum(map(len, offenders.values()))
                print(f"{path}: {count} of {len(instances)} instances use cells off the approved list")
                for cell, places in sorted(offenders.items()):
                    instance, line = places[0]
                    print(f"  {cell}: {len(places)}, first {instance} (line {line})")
            else:
                print(f"{path}: all {len(instances)} instances approved")
    except (OSError, NetlistError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
