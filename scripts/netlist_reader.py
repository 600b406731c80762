"""Instances of gate netlists in structural Verilog and DEF."""

import gzip
import re

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{}#;:,.=+\-*/~&|^!?<>@])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as text:
            return text.read()
    return path.read_text()


def strip_comments(text):
    """Blank out comments and attributes, keeping line numbers."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    pattern = re.compile(r'"(?:[^"\\\n]|\\.)*"|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)', re.DOTALL)
    return pattern.sub(lambda match: match.group(0) if match.group(0).startswith('"') else blank(match), text)


def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind not in ("space", "directive"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def verilog_instances(path):
    """Return (modules defined, [(cell, instance, line)])."""
    stream = list(tokens(strip_comments(read_text(path)), path))
    defined, instances = set(), []
    index = 0
    module = None

    def skip_to(symbol, start):
        depth = 0
        for at in range(start, len(stream)):
            value = stream[at][1]
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == symbol and depth == 0:
                return at
        raise NetlistError(f"{path}:{stream[start][2]}: no closing '{symbol}'")

    def skip_group(start):
        if stream[start][1] != "(":
            raise NetlistError(f"{path}:{stream[start][2]}: expected '('")
        depth = 0
        for at in range(start, len(stream)):
            value = stream[at][1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return at + 1
        raise NetlistError(f"{path}:{stream[start][2]}: unbalanced parentheses")

    while index < len(stream):
        kind, value, line = stream[index]
        if module is None:
            if value in ("module", "macromodule") and index + 1 < len(stream):
                module = stream[index + 1][1].lstrip("\\")
                defined.add(module)
                index = skip_to(";", index) + 1
                continue
            raise NetlistError(f"{path}:{line}: expected a module, found {value!r}")
        if value == "endmodule":
            module = None
            index += 1
            continue
        if value in DECLARATIONS:
            index = skip_to(";", index) + 1
            continue
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{path}:{line}: cannot read statement at {value!r}")
        cell = value.lstrip("\\")
        at = index + 1
        if at < len(stream) and stream[at][1] == "#":
            at = skip_group(at + 1)
        if at >= len(stream) or stream[at][0] not in ("name", "escaped"):
            raise NetlistError(f"{path}:{line}: cannot read statement at {value!r}")
        while True:
            name = stream[at][1].lstrip("\\")
            at += 1
            if at < len(stream) and stream[at][1] == "[":
                at = skip_to("]", at) + 1
            at = skip_group(at)
            instances.append((cell, f"{module}/{name}", line))
            if at < len(stream) and stream[at][1] == ",":
                at += 1
                continue
            break
        if at >= len(stream) or stream[at][1] != ";":
            raise NetlistError(f"{path}:{line}: instance {name} does not end with ';'")
        index = at + 1
    if module is not None:
        raise NetlistError(f"{path}: module {module} has no endmodule")
    if not defined:
        raise NetlistError(f"{path}: no module found")
    return defined, instances


def def_instances(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.DOTALL | re.MULTILINE)
    if not section:
        raise NetlistError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    instances = []
    line = text[:section.start(2)].count("\n") + 1
    for statement in section.group(2).split(";"):
        words = statement.split()
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"{path}:{start}: cannot read component {' '.join(words[:4])!r}")
        instances.append((words[2], words[1].replace("\\", ""), start))
    if len(instances) != declared:
        raise NetlistError(f"{path}: COMPONENTS says {declared}, found {len(instances)}")
    return set(), instances
