#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

CORNER_FILES = {
    "ss": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "tt": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "ff": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_FILE = f"{SRAM_CELL}_TT_1p8V_25C.lib"
LINE_CELLS = ["clkbuf_8", "clkinv_8", "inv_8", "clkinv_4", "inv_4", "bufinv_8"]
LINE_LENGTHS = [250, 500, 750, 1000, 1250, 1500]
EDGES = ("rise", "fall")
OTHER = {"rise": "fall", "fall": "rise"}
TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')
NUMBER = re.compile(r"[0-9.]+(?:[eE][-+]?\d+)?")
PIN_TERM = re.compile(r"(?:(\d+)\*)?(\w+)(?::(\w+))?")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


# liberty reading

@dataclass
class Group:
    kind: str
    args: list
    attrs: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [Group("root", [])]
    i = 0
    while i < len(tokens):
        name = tokens[i]
        if name in ("}", ";"):
            if name == "}":
                stack.pop()
            i += 1
        elif tokens[i + 1] == ":":
            stack[-1].attrs[name] = tokens[i + 2].strip('"')
            i += 3
        elif tokens[i + 1] == "(":
            end = tokens.index(")", i + 2)
            args = [token.strip('"') for token in tokens[i + 2:end] if token != ","]
            i = end + 1
            if i < len(tokens) and tokens[i] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            else:
                stack[-1].attrs[name] = args
        else:
            raise ValueError(f"unexpected Liberty token {name!r} near {' '.join(tokens[i:i + 6])}")
    return stack[0]


def floats(text):
    return [float(value) for value in text.split(",")]


class Table:
    def __init__(self, group, library):
        template = library.templates[group.args[0]]
        index_1 = group.attrs.get("index_1", template.attrs.get("index_1"))
        index_2 = group.attrs.get("index_2", template.attrs.get("index_2"))
        grid = [floats(row) for row in group.attrs["values"]]
        order = (template.attrs.get("variable_1"), template.attrs.get("variable_2"))
        if order == ("input_net_transition", "total_output_net_capacitance"):
            slews, loads = floats(index_1[0]), floats(index_2[0])
        elif order == ("total_output_net_capacitance", "input_net_transition"):
            slews, loads = floats(index_2[0]), floats(index_1[0])
            grid = [list(column) for column in zip(*grid)]
        else:
            raise ValueError(f"template {group.args[0]} has index order {order}")
        self.slews = [value * library.time_unit for value in slews]
        self.loads = [value * library.cap_unit for value in loads]
        self.grid = [[value * library.time_unit for value in row] for row in grid]

    def inside(self, slew, load):
        return (self.slews[0] <= slew <= self.slews[-1]
                and self.loads[0] <= load <= self.loads[-1])

    def lookup(self, slew, load):
        i, u = segment(self.slews, slew)
        j, v = segment(self.loads, load)
        row, below = self.grid[i + 1], self.grid[i]
        return ((1 - u) * (1 - v) * below[j] + (1 - u) * v * below[j + 1]
                + u * (1 - v) * row[j] + u * v * row[j + 1])


def segment(axis, x):
    # the end segments carry on past the table, so edges extrapolate linearly
    k = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return k, (x - axis[k]) / (axis[k + 1] - axis[k])


@dataclass
class Pin:
    cap: float
    max_transition: float
    clock: bool


@dataclass
class Cell:
    name: str
    inputs: dict
    arc_pin: str = None
    inverting: bool = False
    tables: dict = None
    max_capacitance: float = math.inf
    max_transition: float = math.inf


class Library:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        first = re.search(r"^\s*cell\s*\(", self.text, re.M)
        library = parse(self.text[:first.start() if first else len(self.text)]).groups[0]
        self.time_unit = {"1ns": 1.0, "1ps": 1e-3}[library.attrs["time_unit"]]
        value, unit = library.attrs["capacitive_load_unit"]
        self.cap_unit = float(value) * {"pf": 1.0, "ff": 1e-3}[unit.lower()]
        self.default_max_transition = float(library.attrs.get("default_max_transition", "inf"))
        self.templates = {group.args[0]: group for group in library.children("lu_table_template")}
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            self.cells[name] = self.read_cell(name)
        return self.cells[name]

    def read_cell(self, name):
        start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', self.text, re.M)
        if not start:
            raise KeyError(f"{name} not in {self.path}")
        depth = 0
        for brace in re.finditer(r"[{}]", self.text[start.end() - 1:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        group = parse(self.text[start.start():start.end() + brace.start()]).groups[0]
        pins = {pin.args[0]: pin for pin in group.children("pin")}
        cell = Cell(name, {})
        for pin_name, pin in pins.items():
            if pin.attrs.get("direction") != "input":
                continue
            rise, fall = pin.attrs.get("rise_capacitance"), pin.attrs.get("fall_capacitance")
            cap = (float(rise) + float(fall)) / 2 if rise and fall else float(pin.attrs["capacitance"])
            limit = float(pin.attrs.get("max_transition", self.default_max_transition))
            cell.inputs[pin_name] = Pin(cap * self.cap_unit, limit * self.time_unit,
                                        pin.attrs.get("clock") == "true")

        # driving arc, from a clock input where the cell has one
        arcs = [(pin, timing) for pin in pins.values() if pin.attrs.get("direction") == "output"
                for timing in pin.children("timing")
                if timing.attrs.get("timing_type", "combinational") == "combinational"
                and timing.attrs.get("related_pin") in cell.inputs]
        clocked = [arc for arc in arcs if cell.inputs[arc[1].attrs["related_pin"]].clock]
        arcs = clocked or arcs
        if len(arcs) > 1:
            raise ValueError(f"{name}: {len(arcs)} combinational arcs, expected one")
        if arcs:
            pin, timing = arcs[0]
            sense = timing.attrs["timing_sense"]
            if sense not in ("positive_unate", "negative_unate"):
                raise ValueError(f"{name}: arc is {sense}")
            cell.arc_pin = timing.attrs["related_pin"]
            cell.inverting = sense == "negative_unate"
            cell.tables = {table.kind: Table(table, self)
                           for table in timing.groups if table.kind in TABLES}
            if len(cell.tables) != len(TABLES):
                raise ValueError(f"{name}: arc has tables {sorted(cell.tables)}")
            cell.max_capacitance = float(pin.attrs.get("max_capacitance", "inf")) * self.cap_unit
            limit = float(pin.attrs.get("max_transition", self.default_max_transition))
            cell.max_transition = limit * self.time_unit
        return cell


def full_name(name):
    return name if name.startswith("sky130_") else f"sky130_fd_sc_hd__{name}"


# corner set-up

class Corner:
    def __init__(self, name, options):
        lib_dir = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
        self.name = name
        self.library = Library(lib_dir / "sky130_fd_sc_hd/lib" / CORNER_FILES[name])
        r_scale, c_scale = options.scale[name]
        self.r_per_um = options.r_per_um * r_scale
        self.c_per_um = options.c_per_um * c_scale * 1e-3
        self.sram_cap = options.sram_cap
        sram_path = lib_dir / "sky130_sram_macros/lib" / SRAM_FILE
        self.sram = Library(sram_path) if sram_path.exists() else None
        if self.sram is None:
            print(f"note: {sram_path} not found, SRAM clock pins take --sram-cap", file=sys.stderr)

    def driver(self, name):
        cell = self.library.cell(full_name(name))
        if not cell.arc_pin:
            raise ValueError(f"{name} has no combinational arc to drive with")
        return cell

    def pin(self, cell_name, pin_name):
        # the SRAM has a typical view only, so its pin caps serve every corner
        if cell_name == SRAM_CELL and self.sram is None:
            if self.sram_cap is None:
                raise ValueError(f"{SRAM_FILE} not found, give --sram-cap")
            return Pin(self.sram_cap, math.inf, True)
        cell = (self.sram if cell_name == SRAM_CELL else self.library).cell(cell_name)
        if pin_name is None:
            if len(cell.inputs) != 1:
                raise ValueError(f"{cell_name} has inputs {sorted(cell.inputs)}, name one")
            pin_name = next(iter(cell.inputs))
        return cell.inputs[pin_name]

    def pin_load(self, expression):
        total, limit = 0.0, math.inf
        for term in expression.split("+"):
            if NUMBER.fullmatch(term):
                total += float(term)
                continue
            match = PIN_TERM.fullmatch(term)
            if not match:
                raise ValueError(f"cannot read load term {term!r}")
            pin = self.pin(full_name(match.group(2)), match.group(3))
            total += int(match.group(1) or 1) * pin.cap
            limit = min(limit, pin.max_transition)
        return total, limit

    def wire(self, length, pins):
        # pins spread along the wire are lumped at its far end, which overstates the elmore delay
        load = self.c_per_um * length + pins
        elmore = self.r_per_um * length * (self.c_per_um * length / 2 + pins) * 1e-3
        return load, elmore


def drive(cell, edge_in, slew_in, load, elmore):
    edge_out = OTHER[edge_in] if cell.inverting else edge_in
    delay = cell.tables[f"cell_{edge_out}"].lookup(slew_in, load)
    slew = cell.tables[f"{edge_out}_transition"].lookup(slew_in, load)
    # far-end slew by the usual quadrature rule: driver slew and ln(9) times the wire's elmore delay
    far = math.hypot(slew, 2.2 * elmore)
    inside = all(cell.tables[kind].inside(slew_in, load) for kind in cell.tables)
    return edge_out, delay, slew, far, inside


# output

def show(title, header, rows, as_rst):
    rows = [[cell if isinstance(cell, str) else f"{cell:.3f}" for cell in row] for row in rows]
    if as_rst:
        print(f".. list-table:: {title}\n   :header-rows: 1\n")
        for row in [header] + rows:
            for k, cell in enumerate(row):
                print(f"   {'*' if k == 0 else ' '} -" + (f" {cell}" if cell else ""))
        print()
        return
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)).rstrip())
    print()


# repeated lines

def line_stage(corner, name, length, max_slew):
    cell = corner.driver(name)
    pin = cell.inputs[cell.arc_pin]
    load, elmore = corner.wire(length, pin.cap)
    slews = {"rise": 0.1, "fall": 0.1}
    for _ in range(200):
        results = {edge: drive(cell, edge, slews[edge], load, elmore) for edge in EDGES}
        settled = {result[0]: result[3] for result in results.values()}
        if all(abs(settled[edge] - slews[edge]) < 1e-6 for edge in EDGES):
            break
        slews = settled
    else:
        raise RuntimeError(f"{name} at {length} um: input slew does not settle")
    delays = {result[0]: result[1] + elmore for result in results.values()}

    # an inverter line alternates the edges, a buffer line keeps each one
    per_stage = (delays["rise"] + delays["fall"]) / 2 if cell.inverting else max(delays.values())
    slew = max(slews.values())
    flags = []
    if slew > min(pin.max_transition, max_slew):
        flags.append("slew")
    if load > cell.max_capacitance:
        flags.append("max_capacitance")
    if not all(result[4] for result in results.values()):
        flags.append("extrapolated")
    return [name, str(length), load, delays["rise"], delays["fall"], per_stage * 1000 / length,
            slew, ",".join(flags)], flags


def lines(corner, options):
    rows, failed = [], False
    for name in LINE_CELLS:
        for length in LINE_LENGTHS:
            row, flags = line_stage(corner, name, length, options.max_slew)
            rows.append(row)
            failed |= "slew" in flags or "max_capacitance" in flags
    header = ["cell", "segment um", "load pF", "rise ns", "fall ns", "ns/mm", "slew ns", "flags"]
    title = (f"repeated lines at {corner.name}, wire {corner.r_per_um:.4g} ohm/um "
             f"{corner.c_per_um * 1e3:.4g} fF/um")
    show(title, header, rows, options.rst)
    return failed


# stage lists

def read_stages(path):
    stages = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 4 or (stages and stages[-1][1] == "sink"):
            raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
        if fields[1] == "sink":
            stages.append((fields[0], "sink", None, None))
        else:
            stages.append((fields[0], fields[1], float(fields[2]), fields[3]))
    if not stages or stages[0][1] == "sink":
        raise ValueError(f"{path}: no driving stage")
    return stages


def path(corner, stages, options):
    # follow the clock pin's rising and falling edges side by side
    waves = {edge: {"edge": edge, "slew": options.input_slew, "time": 0.0, "rows": []} for edge in EDGES}
    notes, parity = [], 0
    for number, (name, cell_name, length, expression) in enumerate(stages):
        if cell_name == "sink":
            for wave in waves.values():
                wave["rows"].append([name, "sink", "", "", wave["slew"]] + [""] * 4
                                    + [wave["time"], str(parity)])
            break
        cell = corner.driver(cell_name)
        parity += cell.inverting
        pins, pin_limit = corner.pin_load(expression)
        load, elmore = corner.wire(length, pins)
        slews_in, slews_out, fars = [], [], []
        for wave in waves.values():
            edge, delay, slew, far, inside = drive(cell, wave["edge"], wave["slew"], load, elmore)
            if not inside and not any(note.startswith(f"{name}: table") for note in notes):
                notes.append(f"{name}: table extrapolated at {wave['slew']:.3f} ns, {load:.3f} pF")
            slews_in.append(wave["slew"])
            slews_out.append(slew)
            fars.append(far)
            wave["time"] += delay + elmore
            wave["rows"].append([name, cell_name, f"{length:g}", load, wave["slew"], delay, elmore,
                                 far, delay + elmore, wave["time"], str(parity)])
            wave.update(edge=edge, slew=far)

        # limits, on the worse edge
        input_limit = cell.inputs[cell.arc_pin].max_transition
        checks = [
            (max(slews_in), input_limit, "input slew", "input max_transition"),
            (max(slews_out), cell.max_transition, "output slew", "output max_transition"),
            (max(fars), pin_limit, "far-end slew", "load pins' max_transition"),
            (max(fars), options.max_slew, "far-end slew", "--max-slew"),
            (load, cell.max_capacitance, "load", "max_capacitance"),
        ]
        if number == 0:
            checks.append((options.input_slew, options.max_slew, "input slew", "--max-slew"))
        for value, limit, what, against in checks:
            if value > limit:
                notes.append(f"{name}: VIOLATION {what} {value:.3f} over {against} {limit:.3f}")

    source = max(EDGES, key=lambda edge: waves[edge]["time"])
    later, earlier = waves[source], waves[OTHER[source]]
    header = ["stage", "cell", "wire um", "load pF", "in slew", "driver", "wire", "far slew",
              "stage", "sum", "parity"]
    title = (f"{corner.name}: {source} edge at the clock pin, {later['edge']} at the end, "
             f"{later['time']:.3f} ns ({earlier['edge']} at the end {earlier['time']:.3f} ns); "
             f"wire {corner.r_per_um:.4g} ohm/um {corner.c_per_um * 1e3:.4g} fF/um")
    show(title, header, later["rows"], options.rst)
    for note in notes:
        print(note)
    if notes:
        print()
    return any("VIOLATION" in note for note in notes)


def scales(text):
    corner, _, values = text.partition("=")
    r_scale, c_scale = floats(values)
    return corner, (r_scale, c_scale)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay budget from the Liberty tables.")
    parser.add_argument("mode", choices=["lines", "path"])
    parser.add_argument("file", nargs="?", help="stage list (path mode)")
    parser.add_argument("--corner", default="ss", choices=["ss", "tt", "ff", "all"])
    parser.add_argument("--input-slew", type=float, default=0.1, help="ns at the first driver")
    parser.add_argument("--max-slew", type=float, default=1.5, help="design slew limit, ns")
    parser.add_argument("--r-per-um", type=float, default=0.116, help="wire ohm/um")
    parser.add_argument("--c-per-um", type=float, default=0.21, help="wire fF/um")
    parser.add_argument("--scale", type=scales, action="append", default=[],
                        help="CORNER=R,C wire factors (default ss=1,1 tt=1,1 ff=0.56,0.83)")
    parser.add_argument("--sram-cap", type=float, help="SRAM clock pin pF, if its Liberty is missing")
    parser.add_argument("--rst", action="store_true", help="print list-tables")
    options = parser.parse_args()
    options.scale = {"ss": (1.0, 1.0), "tt": (1.0, 1.0), "ff": (0.56, 0.83)} | dict(options.scale)
    if options.mode == "path" and not options.file:
        parser.error("path needs a stage list")
    if "PDK_ROOT" not in os.environ:
        parser.error("PDK_ROOT is not set")

    failed = False
    try:
        stages = read_stages(options.file) if options.mode == "path" else None
        for name in CORNER_FILES if options.corner == "all" else [options.corner]:
            corner = Corner(name, options)
            failed |= lines(corner, options) if stages is None else path(corner, stages, options)
    except (OSError, KeyError, ValueError, RuntimeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
