#!/usr/bin/env python3
"""Judge the supply current of every segment of the sign-off IR run against the DC current density limits."""

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

import check_results

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location"]
LEF_TOKEN = re.compile(r'"[^"]*"|#|[^\s;#"]+|;')
PLACED = ("PLACED", "FIXED", "COVER")
BUCKET = 1000
STRETCH = 50000
VIA_GRID = 20000

# A via segment goes to the nearest via whose cuts both its nodes reach
# within 10 um, since the IR model merges a via's nodes into those of the
# wires nearby, up to its node pitch of some 10 um away. Two vias about as
# near leave the segment unjudged.
VIA_REACH = 10.0
VIA_TIE = 1.0


class CheckError(Exception):
    pass


def lef_statements(path):
    pending = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = LEF_TOKEN.findall(line)
            if "#" in words:
                words = words[:words.index("#")]
            if not pending and words and ";" not in words:
                yield number, words, False
                continue
            for word in words:
                if word == ";":
                    yield number, pending, True
                    pending = []
                else:
                    pending.append(word)


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# A macro's size puts the lower left corner of its turned outline on the point.
def place_rect(rect, orient, at, size=None):
    x0, y0 = turn(rect[0], rect[1], orient)
    x1, y1 = turn(rect[2], rect[3], orient)
    shift_x, shift_y = at
    if size:
        corners = [turn(0, 0, orient), turn(size[0], size[1], orient)]
        shift_x -= min(corner[0] for corner in corners)
        shift_y -= min(corner[1] for corner in corners)
    return (min(x0, x1) + shift_x, min(y0, y1) + shift_y, max(x0, x1) + shift_x, max(y0, y1) + shift_y)


def add_shape(layers, layer, rect, label):
    x0, y0, x1, y1 = rect
    index = layers.get(layer)
    if index is None or x0 >= x1 or y0 >= y1:
        return
    if x1 - x0 >= y1 - y0:
        for across in range(y0 // BUCKET, y1 // BUCKET + 1):
            for along in range(x0 // STRETCH, x1 // STRETCH + 1):
                index[("h", across, along)].append((x0, y0, x1, y1, label))
    else:
        for across in range(x0 // BUCKET, x1 // BUCKET + 1):
            for along in range(y0 // STRETCH, y1 // STRETCH + 1):
                index[("v", across, along)].append((x0, y0, x1, y1, label))


# The widest shape that holds the whole segment sets its width, since
# overlapping shapes are one piece of metal. On a tie a wire or pin names the
# metal rather than a via's enclosure.
def widest_shape(index, start, end):
    middle_x, middle_y = (start[0] + end[0]) // 2, (start[1] + end[1]) // 2
    candidates = index.get(("h", middle_y // BUCKET, middle_x // STRETCH), []) \
        + index.get(("v", middle_x // BUCKET, middle_y // STRETCH), [])
    best = None
    for x0, y0, x1, y1, label in candidates:
        if not (x0 <= min(start[0], end[0]) and max(start[0], end[0]) <= x1
                and y0 <= min(start[1], end[1]) and max(start[1], end[1]) <= y1):
            continue
        across = y1 - y0 if start[1] == end[1] else x1 - x0
        rank = (across, not label.endswith("enclosure"))
        if best is None or rank > best[0]:
            best = (rank, label)
    return best and (best[0][0], best[1])


def nearest_via(index, start, end, units):
    reaches = []
    for via in index.get((start[0] // VIA_GRID, start[1] // VIA_GRID), []):
        x0, y0, x1, y1 = via["box"]
        reach = [math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1)) / units for x, y in (start, end)]
        if max(reach) <= VIA_REACH:
            reaches.append((sum(reach), id(via), via))
    reaches.sort()
    if not reaches:
        return None, f"no via within {VIA_REACH:g} um of both nodes"
    if len(reaches) > 1 and reaches[1][0] - reaches[0][0] < VIA_TIE:
        first, second = reaches[0][2], reaches[1][2]
        return None, f"{first['name']} and {second['name']} at {first['at']} and {second['at']} equally near"
    return reaches[0][2], None


def via_rects(statement):
    name, rects, options, at = statement[1], collections.defaultdict(list), {}, 2
    while at < len(statement):
        key = statement[at + 1] if statement[at] == "+" else None
        if key == "RECT":
            x0, y0, x1, y1 = (int(statement[at + k]) for k in (4, 5, 8, 9))
            rects[statement[at + 2]].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            at += 11
            continue
        if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            raise CheckError(f"via {name}: cannot read {' '.join(statement[at:at + 3])}")
        end = at + 2
        while end < len(statement) and statement[end] != "+":
            end += 1
        options[key] = [int(value) if value.lstrip("-").isdigit() else value for value in statement[at + 2:end]]
        at = end
    if "VIARULE" not in options:
        return rects

    # generated cut array
    bottom, cut, top = options["LAYERS"]
    cut_x, cut_y = options["CUTSIZE"]
    space_x, space_y = options["CUTSPACING"]
    rows, columns = options.get("ROWCOL", [1, 1])
    origin_x, origin_y = options.get("ORIGIN", [0, 0])
    offset = options.get("OFFSET", [0, 0, 0, 0])
    enclose = options["ENCLOSURE"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    for row in range(rows):
        for column in range(columns):
            x, y = left + column * (cut_x + space_x), low + row * (cut_y + space_y)
            rects[cut].append((x, y, x + cut_x, y + cut_y))
    for layer, k in ((bottom, 0), (top, 2)):
        rects[layer].append((left - enclose[k] + offset[k], low - enclose[k + 1] + offset[k + 1],
                             left + width + enclose[k] + offset[k], low + height + enclose[k + 1] + offset[k + 1]))
    return rects


def read_wire(net, wire, definitions):
    layer, width, label, at = wire[0], int(wire[1]), "wire", 2
    while at < len(wire) and wire[at] == "+":
        if wire[at + 1] == "SHAPE":
            label = {"FOLLOWPIN": "rail", "STRIPE": "strap", "DRCFILL": "fill"}.get(wire[at + 2], wire[at + 2].lower())
        elif wire[at + 1] != "MASK":
            raise CheckError(f"special net {net}: {' '.join(wire)}: cannot read {wire[at + 1]}")
        at += 3
    points, via = [], None
    while at < len(wire):
        if wire[at] == "(" and not via:
            x = points[-1][0] if wire[at + 1] == "*" else int(wire[at + 1])
            y = points[-1][1] if wire[at + 2] == "*" else int(wire[at + 2])
            points.append((x, y))
            at = wire.index(")", at) + 1
        elif wire[at] in definitions and points and at == len(wire) - 1:
            via = wire[at]
            at += 1
        else:
            raise CheckError(f"special net {net}: {' '.join(wire)}: cannot read {wire[at]}")

    # path segments end flush
    rects, half = [], width // 2
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if y0 == y1:
            rects.append((min(x0, x1), y0 - half, max(x0, x1), y0 + width - half))
        elif x0 == x1:
            rects.append((x0 - half, min(y0, y1), x0 + width - half, max(y0, y1)))
        else:
            raise CheckError(f"special net {net}: {' '.join(wire)}: a diagonal path")
    return layer, label, rects, via and (via, points[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path, help="macro or cell LEF")
    parser.add_argument("currents", nargs="+", type=Path, help="NET.current.csv of the IR run")
    args = parser.parse_args()

    try:
        for path in [args.def_path, args.tech_lef, *args.lef, *args.currents]:
            if not path.is_file():
                raise CheckError(f"{path}: no such file")
        nets = {}
        for path in args.currents:
            if not path.name.endswith(".current.csv"):
                raise CheckError(f"{path}: not named NET.current.csv")
            nets[path.name[:-len(".current.csv")]] = path

        # layer limits
        order, kinds, limits, problems = [], {}, {}, {}
        layer = None
        for number, words, closed in lef_statements(args.tech_lef):
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2 and not closed:
                    layer = words[1]
                    order.append(layer)
            elif words == ["END", layer]:
                layer = None
            elif words[0] == "TYPE":
                kinds[layer] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) == 3 and words[1] == "AVERAGE":
                    limits[layer] = float(words[2])
                else:
                    problems[layer] = f"{args.tech_lef}:{number}: DCCURRENTDENSITY of {layer} is not a single value"
        routing = [name for name in order if kinds.get(name) == "ROUTING"]
        if not routing:
            raise CheckError(f"{args.tech_lef}: no routing layers")

        # macro and cell supply pins
        macros = {}
        for path in args.lef:
            macro = pin = layer = None
            for number, words, closed in lef_statements(path):
                if macro is None:
                    if words[0] == "MACRO":
                        macro, size, origin, pins = words[1], None, (0.0, 0.0), collections.defaultdict(list)
                elif words == ["END", macro]:
                    if size is None:
                        raise CheckError(f"{path}: macro {macro} has no SIZE")
                    macros[macro] = (size, pins)
                    macro = pin = None
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin, layer = words[1], None
                elif words[0] == "OBS" or (pin and words == ["END", pin]):
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and layer and words[0] == "RECT":
                    x0, y0, x1, y1 = (float(word) for word in words[-4:])
                    pins[pin].append((layer, (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])))
                elif pin and layer and words[0] == "POLYGON":
                    pins[pin].append((layer, f"{path}:{number}"))

        # layout
        shapes = {net: {layer: collections.defaultdict(list) for layer in routing} for net in nets}
        vias = {net: collections.defaultdict(lambda: collections.defaultdict(list)) for net in nets}
        via_list = {net: [] for net in nets}
        units = 1000
        definitions, components, connected = {}, {}, {}
        section, pending = None, []
        with open(args.def_path) as text:
            for line in text:
                fields = line.split()
                if section is None:
                    if fields[:1] == ["UNITS"]:
                        units = int(fields[3])
                    elif fields[:1] in (["VIAS"], ["COMPONENTS"], ["PINS"], ["SPECIALNETS"]):
                        section = fields[0]
                    continue
                if fields == ["END", section]:
                    section = None
                    continue
                for field in fields:
                    if field != ";":
                        pending.append(field)
                        continue
                    statement, pending = pending, []

                    # via definitions
                    if section == "VIAS":
                        definitions[statement[1]] = via_rects(statement)

                    # placed instances
                    elif section == "COMPONENTS":
                        at = next((at for at, word in enumerate(statement) if word in PLACED), None)
                        if at is not None:
                            components[statement[1]] = (statement[2], (int(statement[at + 2]), int(statement[at + 3])),
                                                        statement[at + 5])

                    # block pins
                    elif section == "PINS" and "NET" in statement and statement[statement.index("NET") + 1] in nets:
                        net = statement[statement.index("NET") + 1]
                        port = []
                        for at, word in enumerate(statement[:-1]):
                            key = statement[at + 1] if word == "+" else None
                            if key == "LAYER":
                                first = statement.index("(", at)
                                port.append((statement[at + 2], tuple(int(statement[first + k]) for k in (1, 2, 5, 6))))
                            elif key in PLACED:
                                place = (int(statement[at + 3]), int(statement[at + 4]))
                                for layer, rect in port:
                                    add_shape(shapes[net], layer, place_rect(rect, statement[at + 6], place),
                                              f"block pin {statement[1]}")
                                port = []
                            elif key in ("POLYGON", "VIA"):
                                raise CheckError(f"pin {statement[1]}: {key} is not read by this check")
                        if port:
                            raise CheckError(f"pin {statement[1]} of {net} is not placed")

                    # special wiring
                    elif section == "SPECIALNETS" and statement[1] in nets:
                        net, at, wires = statement[1], 2, []
                        while at < len(statement) and statement[at] == "(":
                            connected.setdefault(statement[at + 2], {})[statement[at + 1]] = net
                            at = statement.index(")", at) + 1
                        while at < len(statement):
                            if statement[at] == "+" and statement[at + 1] in ("ROUTED", "FIXED", "COVER"):
                                wires.append([])
                                at += 2
                            elif statement[at] == "NEW" and wires:
                                wires.append([])
                                at += 1
                            elif statement[at] == "+" and not (wires and wires[-1]):
                                at += 3 if statement[at + 1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN") else 2
                            elif wires:
                                wires[-1].append(statement[at])
                                at += 1
                            else:
                                raise CheckError(f"special net {net}: cannot read {' '.join(statement[at:at + 4])}")
                        for wire in wires:
                            layer, label, rects, via = read_wire(net, wire, definitions)
                            for rect in rects:
                                add_shape(shapes[net], layer, rect, label)
                            if not via:
                                continue

                            # via cuts and enclosures
                            name, (x, y) = via
                            for via_layer, rects in definitions[name].items():
                                placed = [(x0 + x, y0 + y, x1 + x, y1 + y) for x0, y0, x1, y1 in rects]
                                if kinds.get(via_layer) != "CUT":
                                    for rect in placed:
                                        add_shape(shapes[net], via_layer, rect, f"{name} enclosure")
                                    continue
                                box = (min(rect[0] for rect in placed), min(rect[1] for rect in placed),
                                       max(rect[2] for rect in placed), max(rect[3] for rect in placed))
                                entry = {"name": name, "cut": via_layer, "at": f"({x / units:.3f}, {y / units:.3f})",
                                         "box": box, "cuts": len(placed), "segments": []}
                                via_list[net].append(entry)
                                reach = math.ceil(VIA_REACH * units)
                                for gx in range((box[0] - reach) // VIA_GRID, (box[2] + reach) // VIA_GRID + 1):
                                    for gy in range((box[1] - reach) // VIA_GRID, (box[3] + reach) // VIA_GRID + 1):
                                        vias[net][via_layer][(gx, gy)].append(entry)

        # placed macro and cell pins
        turned = {}
        for instance, (master, at, orient) in components.items():
            if master not in macros:
                continue
            if (master, orient) not in turned:
                size, pins = macros[master]
                turned[(master, orient)] = []
                outline = (round(size[0] * units), round(size[1] * units))
                for pin in set(pins) & set(connected):
                    for layer, rect in pins[pin]:
                        if isinstance(rect, str):
                            raise CheckError(f"{rect}: polygon of supply pin {master}/{pin} is not read by this check")
                        rect = tuple(round(value * units) for value in rect)
                        turned[(master, orient)].append((pin, layer, place_rect(rect, orient, (0, 0), outline)))
            for pin, layer, (x0, y0, x1, y1) in turned[(master, orient)]:
                net = connected[pin].get(instance) or connected[pin].get("*")
                if net:
                    add_shape(shapes[net], layer, (x0 + at[0], y0 + at[1], x1 + at[0], y1 + at[1]),
                              f"{instance} pin {pin}")

        for net in nets:
            if not via_list[net] and not any(shapes[net].values()):
                raise CheckError(f"{args.def_path}: no special wiring of {net}")
    except (OSError, CheckError, ValueError, IndexError, KeyError) as error:
        text = error if isinstance(error, (OSError, CheckError)) else repr(error)
        check_results.result(False, "current density", f"cannot run: {text}")
        return 2

    unjudged = 0
    for net, path in nets.items():
        segments, links, errors, count = [], [], [], 0
        try:
            with open(path, newline="") as text:
                rows = csv.reader(text)
                header = next(rows, None)
                if not header or len(header) != 7 or [field.strip() for field in header[:6]] != HEADER \
                        or not header[6].strip().startswith("Current"):
                    raise CheckError(f"{path}: header {header} is not that of a current file")
                for number, row in enumerate(rows, 2):
                    count += 1
                    try:
                        layers = (row[0], row[3])
                        start = (round(float(row[1]) * units), round(float(row[2]) * units))
                        end = (round(float(row[4]) * units), round(float(row[5]) * units))
                        current = abs(float(row[6])) * 1000
                        if len(row) != 7 or not math.isfinite(current) or any(name not in routing for name in layers):
                            raise ValueError
                    except (ValueError, IndexError):
                        errors.append(f"line {number}: cannot read {','.join(row)}")
                        continue
                    place = f"({start[0] / units:.3f}, {start[1] / units:.3f})"
                    if start != end:
                        place += f"-({end[0] / units:.3f}, {end[1] / units:.3f})"
                    segment = {"line": number, "layers": layers, "start": start, "end": end, "current": current,
                               "place": place}

                    # Zero-length links are counted apart and not judged:
                    # they join a pin to its node and have no metal.
                    if layers[0] == layers[1] and start == end:
                        links.append(segment)
                        continue

                    # wire segment
                    if layers[0] == layers[1]:
                        layer = layers[0]
                        if layer not in limits:
                            errors.append(problems.get(layer, f"{layer} has no DCCURRENTDENSITY AVERAGE"))
                            continue
                        if start[0] != end[0] and start[1] != end[1]:
                            errors.append(f"line {number}: {layer} segment {place} is neither horizontal nor vertical")
                            continue
                        found = widest_shape(shapes[net][layer], start, end)
                        if found is None:
                            errors.append(f"line {number}: {layer} segment {place} lies on no {net} shape")
                            continue
                        width, label = found
                        segment.update(kind=layer, limit=limits[layer] * width / units,
                                       metal=f"{width / units:g} um {label}")
                        segments.append(segment)
                        continue

                    # via or stack
                    low, high = sorted(order.index(name) for name in layers)
                    cuts = [name for name in order[low + 1:high] if kinds.get(name) == "CUT"]
                    missing = [cut for cut in cuts if cut not in limits]
                    if missing:
                        errors.extend(problems.get(cut, f"{cut} has no DCCURRENTDENSITY AVERAGE") for cut in missing)
                        continue
                    found = [nearest_via(vias[net][cut], start, end, units) for cut in cuts]
                    problem = next((f"{cut}: {problem}" for cut, (via, problem) in zip(cuts, found) if problem), None)
                    if problem:
                        errors.append(f"line {number}: {'-'.join(layers)} segment {place}: {problem}")
                        continue
                    for via, _ in found:
                        via["segments"].append(segment)
                    segment["kind"] = "+".join(cuts)
                    segments.append(segment)
        except (OSError, CheckError) as error:
            check_results.result(False, net, f"cannot run: {error}")
            unjudged += 1
            continue

        # A via split into several segments holds each of them to a single
        # cut, since the current file does not say how many cuts of the array
        # each one stands for.
        shared = 0
        for via in via_list[net]:
            for segment in via["segments"]:
                held = 1 if len(via["segments"]) > 1 else via["cuts"]
                shared += held < via["cuts"]
                limit = held * limits[via["cut"]]
                if "limit" not in segment or limit < segment["limit"]:
                    segment.update(limit=limit, metal=f"{held} of {via['cuts']} cuts of {via['name']}")
        for segment in segments:
            segment["ratio"] = segment["current"] / segment["limit"] if segment["limit"] else math.inf

        # table by layer
        print(f"{net}: {count} segments in {path}: {len(segments)} judged, {len(links)} zero-length links, "
              f"{len(errors)} not judged")
        print(f"  {'layer':<8} {'segments':>8} {'worst mA':>9} {'its limit':>9} {'worst ratio':>11}  at the worst ratio")
        groups = collections.defaultdict(list)
        for segment in segments:
            groups[segment["kind"]].append(segment)
        for kind in sorted(groups, key=lambda name: order.index(name.split("+")[0])):
            group = groups[kind]
            strongest = max(group, key=lambda segment: segment["current"])
            worst = max(group, key=lambda segment: segment["ratio"])
            print(f"  {kind:<8} {len(group):>8} {strongest['current']:>9.3g} {strongest['limit']:>9.4g} "
                  f"{worst['ratio']:>11.3g}  {worst['place']} {worst['current']:.3g} mA, {worst['metal']}")
        if links:
            strongest = max(links, key=lambda segment: segment["current"])
            print(f"  {'links':<8} {len(links):>8} {strongest['current']:>9.3g} {'-':>9} {'-':>11}  "
                  f"{strongest['place']} on {strongest['layers'][0]}")
        if shared:
            print(f"  {shared} via segments share a cut array with others and are judged as one cut each")

        # verdict
        over = sorted((segment for segment in segments if segment["ratio"] > 1), key=lambda segment: -segment["ratio"])
        for segment in over[:10]:
            print(f"  over: line {segment['line']}, {segment['kind']} {segment['place']} {segment['current']:.4g} mA "
                  f"against {segment['limit']:.4g} mA, {segment['metal']}")
        for error in list(dict.fromkeys(errors))[:10]:
            print(f"  not judged: {error}")
        if errors:
            check_results.result(False, net, f"{len(errors)} of {count} segments cannot be judged")
            unjudged += 1
        elif not segments:
            check_results.result(False, net, "no segments to judge")
            unjudged += 1
        elif over:
            check_results.result(False, net, f"{len(over)} of {len(segments)} segments over their limit, "
                                 f"worst ratio {over[0]['ratio']:.3f} at {over[0]['kind']} {over[0]['place']}")
        else:
            worst = max(segments, key=lambda segment: segment["ratio"])
            check_results.result(True, net, f"{len(segments)} segments within their limits, worst ratio "
                                 f"{worst['ratio']:.3f} at {worst['kind']} {worst['place']}")

    print(f"current density: {'pass' if not check_results.failures else 'FAIL'}")
    if unjudged:
        return 2
    return 1 if check_results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
