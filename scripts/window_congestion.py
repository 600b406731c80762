"""Routing demand and capacity of one window of the layout, gcell by gcell.

Reads a placed DEF, the global route's guides for the same netlist, the cell
and macro LEFs and optionally the router's congestion report, and prints for
the window:

- the cells that stand in it, by unit, with their area
- for each gcell column and each upright layer, the tracks, the tracks that
  the supply shapes take, the capacity left after the layer adjustment, and
  the nets whose guides cross each gcell edge across the column
- the nets whose guides cross the window's top edge, by the units and places
  of their ends
- the supply shapes, macro pins and read data cells in the window

Usage:
  window_congestion.py --def D --guide G --lef L [--lef L ...]
      --window X0 Y0 X1 Y1 [--report R] [--places NAME=X0,Y0,X1,Y1 ...]
"""

import argparse
import collections
import re
import sys

GCELL = 6.9
# upright routing layers: track offset, pitch, width and spacing (um), and
# the route's adjustment, which removes that share of a gcell edge's tracks
LAYERS = {
    "met2": (0.23, 0.46, 0.14, 0.14, 0.25),
    "met4": (0.46, 0.92, 0.30, 0.30, 0.0),
}


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("u_"):
        return name.split(".")[0].split("/")[0]
    for prefix in ("core_clk", "reg_clk", "pix_clk", "scan_enable", "scan_lockup", "scan_out", "hold",
                   "pin_buffer", "input", "output", "antenna", "test_mode", "net", "place", "rebuffer",
                   "split", "load_slew", "wire", "max_length", "TAP", "PHY"):
        if name.startswith(prefix):
            return "(" + prefix + ")"
    return "(other)"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components, ports, supply rectangles by layer, and net pins."""
    units = 1000.0
    components = {}
    ports = {}
    vias = {}
    supply = collections.defaultdict(list)
    nets = {}
    section = None
    current_via = None
    current_net = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
                continue
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    current_via = words[1]
                    vias[current_via] = []
                for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    layer = match.group(1)
                    box = [int(v) / units for v in match.groups()[1:]]
                    vias[current_via].append((layer, box))
            elif section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x) / units, int(y) / units, orient)
                    statement = ""
            elif section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if match:
                        ports[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
                    statement = ""
            elif section == "SPECIALNETS":
                for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) "
                                         r"(?:\( (\*|-?\d+) (\*|-?\d+) \)|(\S+))", line):
                    layer, width, x, y, x2, y2, via = match.groups()
                    x, y, width = int(x) / units, int(y) / units, int(width) / units
                    if via:
                        for via_layer, (a, b, c, d) in vias.get(via, []):
                            supply[via_layer].append((x + a, y + b, x + c, y + d))
                    else:
                        x2 = x if x2 == "*" else int(x2) / units
                        y2 = y if y2 == "*" else int(y2) / units
                        half = width / 2
                        if x == x2:
                            supply[layer].append((x - half, min(y, y2), x + half, max(y, y2)))
                        else:
                            supply[layer].append((min(x, x2), y - half, max(x, x2), y + half))
            elif section == "NETS":
                if words[0] == "-":
                    current_net = words[1]
                    nets[current_net] = []
                if current_net is not None:
                    for match in re.finditer(r"\( (\S+) (\S+) \)", line):
                        owner, pin = match.groups()
                        if not re.match(r"-?\d+$", owner):
                            nets[current_net].append((owner, pin))
                if words[-1] == ";":
                    current_net = None
    return components, ports, supply, nets


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(v) / 1000.0 for v in words[:4])
                guides[net].append((words[4], x0, y0, x1, y1))
    return guides


def read_report(path):
    entries = []
    if not path:
        return entries
    kind = None
    load = None
    with open(path) as text:
        for line in text:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                load = (int(match.group(1)), int(match.group(2)))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                entries.append((kind, [float(v) for v in match.groups()], load))
    return entries


def place_of(x, y, places):
    for name, (x0, y0, x1, y1) in places:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return "elsewhere"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--report")
    parser.add_argument("--places", nargs="*", default=[])
    arguments = parser.parse_args()
    wx0, wy0, wx1, wy1 = arguments.window
    places = []
    for item in arguments.places:
        name, box = item.split("=")
        places.append((name, [float(v) for v in box.split(",")]))
    places.insert(0, ("window", [wx0, wy0, wx1, wy1]))

    sizes = read_lef_sizes(arguments.lef)
    components, ports, supply, nets = read_def(arguments.def_path)
    guides = read_guides(arguments.guide)
    if not components or not guides:
        print("error: no components or no guides read")
        return 2
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        print("error: no LEF size for %d masters, such as %s" % (len(missing), missing[0]))
        return 2

    # cells in the window
    print("cells in the window (%.1f, %.1f) - (%.1f, %.1f) um" % (wx0, wy0, wx1, wy1))
    cells = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, x, y, _) in components.items():
        width, height = sizes[master]
        if sizes[master][0] > 100 or "tapvpwrvgnd" in master or "fill" in master:
            continue
        if wx0 <= x + width / 2 < wx1 and wy0 <= y + height / 2 < wy1:
            cells[unit_of(name)][0] += 1
            cells[unit_of(name)][1] += width * height
    free_area = (wx1 - wx0) * (wy1 - wy0)
    for unit, (count, area) in sorted(cells.items(), key=lambda item: -item[1][1]):
        print("  %-24s %6d cells %10.0f um2" % (unit, count, area))
    total = sum(area for _, area in cells.values())
    print("  %-24s %6d cells %10.0f um2 of %.0f um2 (%.0f%%)" % (
        "all", sum(count for count, _ in cells.values()), total, free_area, 100.0 * total / free_area))

    # supply shapes and their tracks, column by column
    first = int(wx0 // GCELL + 1e-6)
    last = int((wx1 - 1e-6) // GCELL)
    rows = [GCELL * row for row in range(int(wy0 // GCELL) + 1, int(wy1 // GCELL) + 1)]
    print()
    print("upright tracks per gcell column: all, taken by supply shapes at the worst edge, capacity after the "
          "adjustment; demand = nets whose guides cross the edge on the layer (most, and mean over the window's "
          "edges)")
    crossing = collections.defaultdict(lambda: collections.defaultdict(int))
    for net, rects in guides.items():
        for layer, x0, y0, x1, y1 in rects:
            if layer not in LAYERS or x1 <= wx0 or x0 >= wx1 or y1 <= wy0 or y0 >= wy1:
                continue
            for column in range(max(first, round(x0 / GCELL)), min(last, round(x1 / GCELL) - 1) + 1):
                for boundary in rows:
                    if y0 < boundary - 1e-6 and y1 > boundary + 1e-6:
                        crossing[(column, boundary)][layer] += 1
    header = "  %-16s" % "column (um)"
    for layer in LAYERS:
        header += " %5s %5s %5s %5s %5s" % (layer, "taken", "cap", "most", "mean")
    header += " %6s %6s" % ("cap", "most")
    print(header)
    edge_table = {}
    for column in range(first, last + 1):
        cx0, cx1 = column * GCELL, (column + 1) * GCELL
        line = "  %6.1f-%-9.1f" % (cx0, cx1)
        capacity_sum = 0
        for layer, (offset, pitch, width, spacing, adjustment) in LAYERS.items():
            tracks = [offset + pitch * k for k in range(int((cx0 - offset) // pitch), int((cx1 - offset) // pitch) + 2)
                      if cx0 <= offset + pitch * k < cx1]
            worst_taken = 0
            for boundary in rows:
                taken = 0
                for track in tracks:
                    reach = width / 2 + spacing
                    for sx0, sy0, sx1, sy1 in supply.get(layer, ()):
                        if sx0 < track + reach and sx1 > track - reach and sy0 < boundary + GCELL / 2 \
                                and sy1 > boundary - GCELL / 2:
                            taken += 1
                            break
                worst_taken = max(worst_taken, taken)
                edge_table.setdefault((column, boundary), {})[layer] = (len(tracks), taken)
            capacity = int((len(tracks) - worst_taken) * (1 - adjustment))
            capacity_sum += capacity
            demands = [crossing[(column, boundary)][layer] for boundary in rows]
            line += " %5d %5d %5d %5d %5.1f" % (len(tracks), worst_taken, capacity, max(demands),
                                                sum(demands) / len(demands))
        most = max(sum(crossing[(column, boundary)].values()) for boundary in rows)
        line += " %6d %6d" % (capacity_sum, most)
        print(line)

    # the router's overflowing edges with the layers' share
    entries = [entry for entry in read_report(arguments.report)
               if wx0 <= entry[1][0] < wx1 and wy0 <= entry[1][1] < wy1]
    if arguments.report:
        print()
        print("router's congested gcells in the window: %d" % len(entries))
        print("  %-22s %-22s %5s %5s   %s" % ("gcell (um)", "kind", "cap", "use", "guides crossing its north "
                                                                            "edge by layer"))
        for kind, box, load in sorted(entries, key=lambda entry: (entry[1][0], entry[1][1])):
            column = round(box[0] / GCELL)
            boundary = box[3]
            layers = crossing.get((column, min(rows, key=lambda row: abs(row - boundary))), {})
            print("  (%7.1f, %6.1f)     %-22s %5d %5d   %s" % (
                box[0], box[1], kind, load[0], load[1],
                " ".join("%s %d" % (layer, layers.get(layer, 0)) for layer in LAYERS)))

    # nets across the window's top edge, by their ends
    print()
    top = max(row for row in rows)
    ends = collections.Counter()
    across = 0
    for net, rects in guides.items():
        crosses = any(layer in LAYERS and x1 > wx0 and x0 < wx1 and y0 < top - 1e-6 and y1 > top + 1e-6
                      for layer, x0, y0, x1, y1 in rects)
        if not crosses:
            continue
        across += 1
        inside = set()
        outside = set()
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                x, y = ports.get(pin, (0.0, 0.0))
                label = "port " + re.sub(r"\[\d+\]", "", pin)
            elif owner in components:
                master, x, y, _ = components[owner]
                width, height = sizes.get(master, (0.0, 0.0))
                x += width / 2
                y += height / 2
                label = unit_of(owner)
                if width > 100:
                    label = "SRAM " + owner.split(".")[-1].split("/")[0]
            else:
                continue
            place = place_of(x, y, places)
            (inside if place == "window" else outside).add(label + " @" + place)
        key = (" + ".join(sorted(inside)) or "-", " + ".join(sorted(outside)) or "-")
        ends[key] += 1
    print("nets whose guides cross the window's top edge (y %.1f um) on %s: %d" % (top, "/".join(LAYERS), across))
    print("  %5s  %-60s %s" % ("nets", "ends in the window", "ends outside"))
    for (inside, outside), count in ends.most_common(40):
        print("  %5d  %-60s %s" % (count, inside[:60], outside))
    if len(ends) > 40:
        print("  %5d  (other combinations)" % sum(count for _, count in ends.most_common()[40:]))

    # supply shapes in the window
    print()
    print("supply shapes in the window by layer (count, area um2)")
    for layer in sorted(supply):
        inside = [(x0, y0, x1, y1) for x0, y0, x1, y1 in supply[layer]
                  if x1 > wx0 and x0 < wx1 and y1 > wy0 and y0 < wy1]
        area = sum((min(x1, wx1) - max(x0, wx0)) * (min(y1, wy1) - max(y0, wy0)) for x0, y0, x1, y1 in inside)
        print("  %-6s %6d %10.1f" % (layer, len(inside), area))
    return 0


if __name__ == "__main__":
    sys.exit(main())
