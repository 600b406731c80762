"""Cells of a Liberty file: output pins, area and kind."""

import gzip
import re
from dataclasses import dataclass

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
STATE = re.compile(r"^\s*(ff|latch)\s*\(")


@dataclass
class Cell:
    outputs: int = 0
    area: float = 0.0
    kind: str = "logic"


def liberty_cells(path):
    """Return {name: Cell} of one Liberty file (plain or gzip)."""
    cells = {}
    cell = None
    depth = 0
    cell_depth = None
    pin_depth = None
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as text:
        for line in text:
            match = CELL.match(line)
            if match:
                cell = cells.setdefault(match.group(1), Cell())
                cell_depth = depth
            elif cell is not None:
                if depth == cell_depth + 1:
                    if PIN.match(line):
                        pin_depth = depth
                    elif match := AREA.match(line):
                        cell.area = float(match.group(1))
                    elif match := STATE.match(line):
                        cell.kind = match.group(1)
                elif pin_depth is not None and depth == pin_depth + 1:
                    match = DIRECTION.match(line)
                    if match and match.group(1) == "output":
                        cell.outputs += 1
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    if depth != 0:
        raise ValueError(f"{path}: unbalanced braces")
    if not cells:
        raise ValueError(f"{path}: no cells found")
    return cells
