"""Wires across an upright cut of the layout.

For each x given, prints the nets of the synthesized netlist whose pins lie
on both sides of the cut, by the units at their ends (cells at their placed
centres, buffers added by the flow left out), and the horizontal routes of
the global route across the cut in the central channel, by layer and by kind
of net.

Usage:
  cut_demand.py --netlist-def F --placed-def P --guide G --lef L [--lef L ...]
      --channel Y0 Y1 --cuts X [X ...] [--routed-def R]

The netlist DEF is the floorplan's, whose nets are those of synthesis; the
placed DEF gives the places and must be the one the guides were routed on.
"""

import argparse
import collections
import re
import sys

from route_usage import SEGMENT
from window_congestion import read_def, read_guides, read_lef_sizes, unit_of

GCELL = 6.9
CLOCKS = ("core_clk", "reg_clk", "pix_clk")


def net_kind(name):
    name = name.replace("\\", "")
    if re.match(r"(core|reg|pix)_clk", name):
        return "clock"
    if name.startswith("scan_enable"):
        return "scan enable"
    if re.match(r"net\d", name):
        return "repair buffers"
    if name.startswith("u_"):
        return name.split(".")[0]
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--channel", nargs=2, type=float, required=True)
    parser.add_argument("--cuts", nargs="+", type=float, required=True)
    parser.add_argument("--routed-def")
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    components, ports, _, _ = read_def(arguments.placed_def)
    _, _, _, nets = read_def(arguments.netlist_def)
    guides = read_guides(arguments.guide)
    if not components or not nets or not guides:
        print("error: no placed components, no nets or no guides read")
        return 2
    bottom, top = arguments.channel

    for cut in arguments.cuts:
        pairs = collections.Counter()
        for net, pins in nets.items():
            if net in CLOCKS:
                continue
            west, east = set(), set()
            for owner, pin in pins:
                if owner == "PIN":
                    if pin not in ports:
                        continue
                    x, unit = ports[pin][0], "port"
                elif owner in components:
                    master, x, _, _ = components[owner]
                    x += sizes.get(master, (0.0, 0.0))[0] / 2
                    unit = unit_of(owner)
                else:
                    continue
                (west if x < cut else east).add(unit)
            if west and east:
                pairs[(" ".join(sorted(west)), " ".join(sorted(east)))] += 1
        print("cut x = %.1f um: %d nets of the netlist with pins on both sides" % (cut, sum(pairs.values())))
        for (west, east), count in pairs.most_common(8):
            print("  %5d  %-40s | %s" % (count, west, east))

        boundary = round(cut / GCELL) * GCELL
        crossings = set()
        for net, rects in guides.items():
            for layer, x0, y0, x1, y1 in rects:
                if layer in ("met1", "met3") and x0 < boundary - 0.01 and x1 > boundary + 0.01 \
                        and y0 >= bottom - 0.01 and y1 <= top + GCELL:
                    crossings.add((net, layer, round(y0 / GCELL)))
        by_layer = collections.Counter(layer for _, layer, _ in crossings)
        by_kind = collections.Counter((layer, net_kind(net)) for net, layer, _ in crossings)
        rows = int(round((top - bottom) / GCELL))
        print("  routes across x = %.1f um in the channel (%d gcell rows): %s" % (
            boundary, rows, ", ".join("%s %d" % item for item in sorted(by_layer.items()))))
        for (layer, kind), count in by_kind.most_common(8):
            print("  %5d  %-5s %s" % (count, layer, kind))
        if arguments.routed_def:
            wires = routed_crossings(arguments.routed_def, cut, bottom, top)
            for layer in ("met1", "met3"):
                per_row = collections.Counter(int((y - bottom) // GCELL) for net, y in wires[layer])
                print("  detailed routes across x = %.1f um on %s: %d, %.1f a gcell row, %d at most" % (
                    cut, layer, len(wires[layer]), len(wires[layer]) / rows, max(per_row.values(), default=0)))
    return 0


def routed_crossings(path, cut, bottom, top):
    """{layer: {(net, y)}} of the horizontal wires of a routed DEF that cross x = cut."""
    wires = collections.defaultdict(set)
    units = 1000.0
    net = None
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                for match in SEGMENT.finditer(line):
                    layer, x0, y0, x1, y1 = match.groups()
                    if x1 == "*" or (y1 != "*" and y1 != y0):
                        continue
                    x0, x1, y = int(x0) / units, int(x1) / units, int(y0) / units
                    if min(x0, x1) < cut < max(x0, x1) and bottom < y < top:
                        wires[layer].add((net, y))
    return wires


if __name__ == "__main__":
    sys.exit(main())
