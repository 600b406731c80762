"""Read back the handed-over GDS.

views_gds.py --gds VIEWS.gds --def final.def --config signoff/icecap_me.toml --layout PNR_DIR --top icecap_me
"""

import argparse
import collections
import re
import sys
import tomllib

import klayout.db as kdb

import check_results


# the GDS that sign-off reads, with the layout folder in place of $layout
def signoff_gds(config_path, layout):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    path = config["files"]["gds"]
    return path.replace("$layout", layout)


def def_components(path):
    masters = collections.Counter()
    declared = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                masters[match.group(2)] += 1
    if declared is None:
        raise SystemExit(f"views_gds: no COMPONENTS section in {path}")
    if sum(masters.values()) != declared:
        raise SystemExit(f"views_gds: {path} declares {declared} components, {sum(masters.values())} read")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--top", required=True)
    options = parser.parse_args()

    # the very file of sign-off
    reference = signoff_gds(options.config, options.layout)
    ours = check_results.sha256(options.gds)
    theirs = check_results.sha256(reference)
    check_results.result(ours == theirs, "gds_checksum",
           f"{options.gds} sha256 {ours[:16]}, sign-off's {reference} {theirs[:16]}")

    layout = kdb.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    check_results.result(tops == [options.top], "gds_top", f"top cells {tops}")
    top = layout.cell(options.top)
    if top is None:
        print(f"views_gds: {check_results.failures} failures")
        return 1

    # every cell below the top has shapes of its own or in its children
    called = [layout.cell(index) for index in top.called_cells()]
    ghosts = [cell.name for cell in called if cell.is_ghost_cell()]
    empty = [cell.name for cell in called if cell.bbox().empty()]
    text = f"{len(called)} cells below {options.top}"
    if ghosts:
        text += f", {len(ghosts)} without a layout: {ghosts[:5]}"
    if empty:
        text += f", {len(empty)} with no shapes: {empty[:5]}"
    check_results.result(not ghosts and not empty, "gds_cells", text)

    # each DEF component is an instance of its master at the top
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    components = def_components(options.def_path)
    differ = {name: (count, placed.get(name, 0)) for name, count in components.items()
              if placed.get(name, 0) != count}
    text = f"{sum(components.values())} components of {len(components)} masters"
    if differ:
        sample = list(differ.items())[:5]
        text += f", {len(differ)} masters placed otherwise (DEF, GDS): {sample}"
    check_results.result(not differ, "gds_components", text)

    print(f"views_gds: {check_results.failures} failures")
    return 1 if check_results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
