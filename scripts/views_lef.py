"""Read back the abstract with OpenROAD's own LEF reader and hold it against
the routed DEF.

openroad -no_init -no_splash -python views_lef.py --abstract VIEWS.lef --def final.def --lef TECH.lef --lef CELLS.lef ...
"""

import argparse
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_results  # noqa: E402

SUPPLY_LAYER = "met5"
OBSTRUCTED_LAYERS = ["met1", "met2", "met3", "met4"]


def microns(value, dbu):
    return round(value / dbu, 4)


def box_key(box):
    return (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    # the routed layout, technology first
    layout_db = odb.dbDatabase.create()
    for path in options.lef:
        odb.read_lef(layout_db, path)
    chip = odb.read_def(layout_db.getTech(), options.def_path)
    if chip is None:
        print(f"views_lef: {options.def_path} could not be read")
        return 2
    block = chip.getBlock()

    # the abstract beside the technology alone
    abstract_db = odb.dbDatabase.create()
    odb.read_lef(abstract_db, options.lef[0])
    library = odb.read_lef(abstract_db, options.abstract)
    master = abstract_db.findMaster(block.getName()) if library else None
    if master is None:
        print(f"FAIL  read_lef: no macro {block.getName()} in {options.abstract}")
        return 1
    dbu = abstract_db.getTech().getDbUnitsPerMicron()
    if dbu != block.getDbUnitsPerMicron():
        print(f"FAIL  units: {dbu} per micron in the abstract, {block.getDbUnitsPerMicron()} in the DEF")
        return 1
    check_results.result(master.getType() == "BLOCK", "read_lef", f"{master.getName()} of class {master.getType()}")

    die = block.getDieArea()
    size = (master.getWidth(), master.getHeight())
    check_results.result(size == (die.dx(), die.dy()), "size",
           f"{microns(size[0], dbu)} by {microns(size[1], dbu)} um, die {microns(die.dx(), dbu)} by {microns(die.dy(), dbu)}")

    # signal pins: the DEF's ports with the same shapes
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports[bterm.getName()] = sorted(box_key(box) for bpin in bterm.getBPins() for box in bpin.getBoxes())
    pins = {}
    supplies = {}
    for mterm in master.getMTerms():
        shapes = sorted(box_key(box) for mpin in mterm.getMPins() for box in mpin.getGeometry())
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[mterm.getName()] = shapes
        else:
            pins[mterm.getName()] = (mterm, shapes)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    moved = sorted(name for name in set(ports) & set(pins) if ports[name] != pins[name][1])
    text = f"{len(pins)} signal pins, DEF {len(ports)} ports"
    for label, names in (("not in the LEF", missing), ("not in the DEF", extra), ("other shapes", moved)):
        if names:
            text += f", {label}: {names[:5]}"
    check_results.result(not missing and not extra and not moved, "pins", text)

    # antenna data on every signal pin
    no_gate = []
    no_diff = []
    for name, (mterm, shapes) in sorted(pins.items()):
        gate = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        diff = mterm.getDiffArea()
        if mterm.getIoType() == "INPUT" and not any(area > 0 for area, layer in gate):
            no_gate.append(name)
        if mterm.getIoType() == "OUTPUT" and not any(area > 0 for area, layer in diff):
            no_diff.append(name)
    directions = collections.Counter(mterm.getIoType() for mterm, shapes in pins.values())
    text = f"{directions['INPUT']} inputs, {directions['OUTPUT']} outputs"
    if no_gate:
        text += f", no ANTENNAGATEAREA at {len(no_gate)} inputs: {no_gate[:5]}"
    if no_diff:
        text += f", no ANTENNADIFFAREA at {len(no_diff)} outputs: {no_diff[:5]}"
    check_results.result(not no_gate and not no_diff and sum(directions.values()) == len(pins), "antenna", text)

    # obstructions on the signal layers, none on the strap layer
    obstructed = sorted({box.getTechLayer().getName() for box in master.getObstructions()})
    lacking = [layer for layer in OBSTRUCTED_LAYERS if layer not in obstructed]
    text = f"layers {', '.join(obstructed)}"
    if lacking:
        text += f", none on {', '.join(lacking)}"
    check_results.result(not lacking and SUPPLY_LAYER not in obstructed, "obstructions", text)

    # supply straps: the layout's own, at their places and pitch
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        name = net.getName()
        drawn = sorted(box_key(box) for wire in net.getSWires() for box in wire.getWires()
                       if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER)
        abstract = [shape for shape in supplies.get(name, []) if shape[0] == SUPPLY_LAYER]
        if not drawn:
            check_results.result(False, f"straps/{name}", f"no {SUPPLY_LAYER} stripes in {options.def_path}")
            continue
        horizontal = all(x2 - x1 > y2 - y1 for layer, x1, y1, x2, y2 in drawn)
        centres = sorted((y1 + y2) / 2 if horizontal else (x1 + x2) / 2 for layer, x1, y1, x2, y2 in drawn)
        widths = sorted({(y2 - y1) if horizontal else (x2 - x1) for layer, x1, y1, x2, y2 in drawn})
        gaps = collections.Counter(round(b - a) for a, b in zip(centres, centres[1:]))
        pitch, regular = gaps.most_common(1)[0] if gaps else (0, 0)
        text = (f"{len(abstract)} {SUPPLY_LAYER} shapes, layout {len(drawn)}, "
                f"{'horizontal' if horizontal else 'vertical'}, width {[microns(w, dbu) for w in widths]} um, "
                f"pitch {microns(pitch, dbu)} um at {regular} of {len(centres) - 1} gaps, "
                f"centres {microns(centres[0], dbu)} to {microns(centres[-1], dbu)} um")
        lost = [shape for shape in drawn if shape not in abstract]
        added = [shape for shape in abstract if shape not in drawn]
        if lost:
            text += f", not in the LEF: {[tuple(microns(v, dbu) for v in shape[1:]) for shape in lost[:3]]}"
        if added:
            text += f", not in the layout: {[tuple(microns(v, dbu) for v in shape[1:]) for shape in added[:3]]}"
        check_results.result(not lost and not added, f"straps/{name}", text)
    unknown = sorted(set(supplies) - {net.getName() for net in block.getNets()})
    if unknown:
        check_results.result(False, "straps", f"supply pins with no net in the layout: {unknown}")

    print(f"views_lef: {check_results.failures} failures")
    return 1 if check_results.failures else 0


# OpenROAD's interpreter reports a SystemExit as an error, so the status is
# handed straight to the process.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
