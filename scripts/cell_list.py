#!/usr/bin/env python3
"""Derive the approved cell list from the kit's Liberty by removal only."""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_reader import liberty_cells  # noqa: E402

SERIES_FOUR = re.compile(r"^(a41|o41|a2111|o2111)(o|oi|a|ai)$")
DELAY = re.compile(r"^(dlygate|dlymetal|clkdlybuf)")
MAX_DRIVE = 8


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def lef_macros(path):
    """Return {macro: layers that its signal pins use}."""
    macros = {}
    macro = pin = None
    signal = False
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = set()
            elif macro and words[0] == "PIN":
                pin = words[1]
                signal = True
            elif pin and words[0] == "USE":
                signal = words[1] in ("SIGNAL", "CLOCK", "ANALOG")
            elif pin and words[0] == "LAYER" and signal:
                macros[macro].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not macros:
        raise ValueError(f"{path}: no macros found")
    return macros


def removal_reason(cell, outputs):
    base = cell.split("__", 1)[-1]
    if base.startswith("lpflow_"):
        return "low-power flow cell"
    name, _, suffix = base.rpartition("_")
    if DELAY.match(name):
        return "delay cell"
    if SERIES_FOUR.match(name):
        return "four transistors in series"
    if outputs and suffix.isdigit() and int(suffix) > MAX_DRIVE:
        return f"drive {suffix} above {MAX_DRIVE}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="cell LEF of the kit")
    parser.add_argument("--forbid-layer", action="append", default=[], help="layer that no signal pin used by the flow may use")
    parser.add_argument("liberty", nargs="+", type=Path, help="Liberty files of every corner")
    args = parser.parse_args()

    try:
        corners = {path: liberty_cells(path) for path in args.liberty}
        macros = {}
        for path in args.lef:
            macros.update(lef_macros(path))
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    # every corner must offer the same cells, so one list serves them all
    first, *others = args.liberty
    for path in others:
        if set(corners[path]) != set(corners[first]):
            missing = sorted(set(corners[first]) ^ set(corners[path]))
            print(f"error: {path} and {first} differ in cells: {' '.join(missing[:8])}", file=sys.stderr)
            return 2

    cells = corners[first]
    approved, removed, unused = [], [], []
    for cell in sorted(cells):
        reason = removal_reason(cell, cells[cell].outputs)
        if reason:
            removed.append((cell, reason))
        else:
            approved.append(cell)

    # approved, but kept out of the flow: their signal pins sit on layers that carry only power here
    for cell in approved:
        above = sorted(macros.get(cell, set()) & set(args.forbid_layer))
        if above:
            unused.append((cell, f"signal pin on {', '.join(above)}"))
    physical = sorted(set(macros) - set(cells))

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "approved.txt").write_text("".join(f"{cell}\n" for cell in approved))
    (args.out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell, _ in removed + unused))
    (args.out / "physical.txt").write_text("".join(f"{cell}\n" for cell in physical))
    (args.out / "removed.tsv").write_text("".join(f"{cell}\t{reason}\n" for cell, reason in removed))
    (args.out / "unused.tsv").write_text("".join(f"{cell}\t{reason}\n" for cell, reason in unused))
    print(f"{len(cells)} cells in Liberty: {len(approved)} approved ({len(unused)} kept out of the flow), {len(removed)} removed; "
          f"{len(physical)} physical cells without Liberty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
