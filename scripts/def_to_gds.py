"""Stream a routed DEF to GDS with the cells' and macros' own layouts.

klayout -zz -r def_to_gds.py -rd def=D.def -rd lefs=T.lef,C.lef -rd gds=C.gds,M.gds -rd map=M.map -rd out=O.gds
"""

import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
ROUTING_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def setting(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"def_to_gds: -rd {name}=... is required")
    return value


def main():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = setting("lefs").split(",")
    config.read_lef_with_def = False
    config.map_file = setting("map")
    config.dbu = 0.001
    layout = pya.Layout()
    layout.read(setting("def"), options)
    top = layout.top_cell()

    # the DEF leaves each cell and macro empty; their own layouts fill them
    for path in setting("gds").split(","):
        layout.read(path)
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.is_ghost_cell()
             and not cell.name.startswith("VIA")]
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        sys.exit(f"def_to_gds: no layout for {len(ghosts)} cells, such as {ghosts[:5]}")
    if empty:
        print(f"def_to_gds: note: {len(empty)} empty cells, such as {empty[:5]}")

    # pin shapes of the block also drawn on the routing layers, so that wires
    # from above reach them
    copied = 0
    for name, number in ROUTING_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1

    # a stray cell at the top would be taken for a second design
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        for cell in layout.top_cells():
            if cell.cell_index() != top.cell_index():
                cell.prune_cell()

    layout.write(setting("out"))
    print(f"def_to_gds: {top.name} written to {setting('out')}, {copied} pin shapes drawn, "
          f"{layout.cells()} cells")


main()
