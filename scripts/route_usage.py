"""Tracks that the detailed routes use across each global-route gcell.

Reads the signal wires of a routed DEF and counts, for every gcell, the
tracks of the horizontal layers whose wires cross its vertical centre line
and the tracks of the vertical layers whose wires cross its horizontal
centre line. With a
congestion report of the global route, it prints each overflowing gcell's
global capacity and demand beside the detailed routes' use, and the
distribution of the ratio of use to capacity.
"""

import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(?:\+ \w+ \S+ )?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
REPORT_BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
REPORT_LOAD = re.compile(r"capacity:(\d+) usage:(\d+)")


def wire_crossings(path, gcell, horizontal, vertical):
    """{(direction, column, row): {layer: tracks}} from the NETS section."""
    tracks = collections.defaultdict(lambda: collections.defaultdict(set))
    units = 1000
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = SEGMENT.search(line)
                if not match:
                    continue
                layer = match.group(1)
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                step = gcell * units
                if layer in horizontal and y1 == y2 and x1 != x2:
                    row = int(y1 // step)
                    low, high = sorted((x1, x2))
                    first = int((low - step / 2) // step) + 1
                    for column in range(first, int((high - step / 2) // step) + 1):
                        tracks[("h", column, row)][layer].add(y1)
                elif layer in vertical and x1 == x2 and y1 != y2:
                    column = int(x1 // step)
                    low, high = sorted((y1, y2))
                    first = int((low - step / 2) // step) + 1
                    for row in range(first, int((high - step / 2) // step) + 1):
                        tracks[("v", column, row)][layer].add(x1)
    if not tracks:
        sys.exit(f"error: no routed wires read from {path}")
    return {key: collections.Counter({layer: len(used) for layer, used in layers.items()})
            for key, layers in tracks.items()}


def congested_gcells(path, gcell):
    """[(direction, column, row, capacity, demand)] of a congestion report."""
    cells = []
    direction = None
    load = None
    with open(path) as text:
        for line in text:
            if line.startswith("violation type:"):
                direction = "h" if "Horizontal" in line else "v"
                load = None
            elif match := REPORT_LOAD.search(line):
                load = (int(match.group(1)), int(match.group(2)))
            elif match := REPORT_BOX.search(line):
                if direction is None or load is None:
                    sys.exit(f"error: unparsed entry in {path}: {line.strip()}")
                column = round(float(match.group(1)) / gcell)
                row = round(float(match.group(2)) / gcell)
                cells.append((direction, column, row) + load)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("congestion_report")
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--horizontal", default="met1,met3")
    parser.add_argument("--vertical", default="met2,met4")
    args = parser.parse_args()
    horizontal = args.horizontal.split(",")
    vertical = args.vertical.split(",")
    counts = wire_crossings(args.def_file, args.gcell, horizontal, vertical)
    cells = congested_gcells(args.congestion_report, args.gcell)
    if not cells:
        print("no overflowing gcell in the report")
        return
    ratios = []
    over = 0
    print(f"{'gcell (um)':>20} {'dir':>3} {'capacity':>8} {'demand':>6} {'routed':>6} by layer")
    for direction, column, row, capacity, demand in sorted(cells, key=lambda cell: cell[4] - cell[3], reverse=True):
        layers = counts.get((direction, column, row), collections.Counter())
        routed = sum(layers.values())
        ratios.append(routed / capacity)
        over += routed > capacity
        if len(ratios) <= 25:
            detail = " ".join(f"{layer} {layers[layer]}" for layer in (horizontal if direction == "h" else vertical))
            print(f"{column * args.gcell:9.1f} {row * args.gcell:9.1f} {direction:>3} {capacity:8d} {demand:6d} {routed:6d} {detail}")
    for layer in horizontal + vertical:
        direction = "h" if layer in horizontal else "v"
        values = [counts.get((d, c, r), {}).get(layer, 0) for d, c, r, _, _ in cells if d == direction]
        if values:
            values.sort()
            print(f"{layer}: routed across an overflowing gcell, median {values[len(values) // 2]}, "
                  f"nine tenths at most {values[int(0.9 * len(values))]}, most {values[-1]}")
    ratios.sort()
    print(f"overflowing gcells {len(cells)}, routed above the global capacity in {over}")
    for share in (0.5, 0.9, 0.99, 1.0):
        print(f"routed / global capacity, {share:.0%} of gcells at most {ratios[min(len(ratios) - 1, int(share * len(ratios)))]:.2f}")


if __name__ == "__main__":
    main()
