"""Copy a GDS with every shape of one cell taken out, so that the cell stays
only as a reference.

views_gds_bad_case.py IN.gds CELL OUT.gds
"""

import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    source, name, target = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(source)
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        print(f"views_gds_bad_case: no cell {name} with shapes in {source}", file=sys.stderr)
        return 2
    cell.clear_shapes()
    layout.write(target)
    print(f"views_gds_bad_case: {name} emptied in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
