"""A layout DEF as a PNG, cells coloured by unit, with the router's congestion markers if given.

klayout -zz -r layout_picture.py -rd def=D.def -rd lefs=A.lef,B.lef -rd out=P.png [-rd congestion=C.rpt]
    [-rd window=X0,Y0,X1,Y1] (a part of the die, in microns)
"""

import re
import sys

import pya

UNIT_COLOURS = {
    "u_pixel_fifo": 0x1F77B4,
    "u_line_counter": 0x17BECF,
    "u_decimator": 0x2CA02C,
    "u_reference_reader": 0x98DF8A,
    "u_row_writer": 0xBCBD22,
    "u_coarse": 0xFF7F0E,
    "u_patch_fetch": 0x9467BD,
    "u_refine": 0xD62728,
    "u_ring": 0x8C564B,
    "u_vector_out": 0xE377C2,
    "u_axi_master": 0x7F7F7F,
    "u_registers": 0xC49C94,
}
OTHER_COLOUR = 0x303030
CONGESTION_COLOURS = [(1, 0xFFD700), (4, 0xFF8C00), (10, 0xFF0000)]


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"layout_picture: -rd {name}=... is required")
    return value


def unit_of(name):
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)[./]", name or "")
    return match.group(1) if match else ""


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def congestion_boxes(path):
    boxes = []
    amount = 0
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:([0-9]+)", line)
            if found:
                amount = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if found:
                boxes.append((amount, [float(value) for value in found.groups()]))
    return boxes


def main():
    def_file = setting("def")
    lefs = setting("lefs").split(",")
    out = setting("out")
    width = int(setting("width", "2400"))
    congestion = globals().get("congestion")

    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_regions = True
    config.instance_property_name = 1
    source = pya.Layout()
    source.read(def_file, options)
    top = source.top_cell()
    dbu = source.dbu

    picture = pya.Layout()
    picture.dbu = dbu
    canvas = picture.create_cell(top.name)
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, name))
        return layers[name]

    def frame(name, box, width_um):
        width_dbu = int(width_um / dbu)
        hull = pya.Region(box)
        canvas.shapes(layer(name)).insert(hull - hull.sized(-width_dbu))

    outline = source.layer(pya.LayerInfo("OUTLINE"))
    frame("die", top.bbox_per_layer(outline), 3.0)

    sizes = macro_sizes(lefs)
    for instance in top.each_inst():
        cell = source.cell(instance.cell_index)
        if cell.name not in sizes:
            continue
        width_um, height_um = sizes[cell.name]
        box = instance.dcplx_trans * pya.DBox(0, 0, width_um, height_um)
        box = box.to_itype(dbu)
        if cell.name.startswith("sky130_sram"):
            canvas.shapes(layer("macro")).insert(box)
            continue
        if re.search(r"__(tap|fill|decap)", cell.name):
            continue
        unit = unit_of(instance.property(1))
        canvas.shapes(layer(unit if unit in UNIT_COLOURS else "other")).insert(box)

    for name in ("met5", "met4"):
        index = source.find_layer(pya.LayerInfo(name))
        if index is not None:
            canvas.shapes(layer(f"strap{name[-1]}")).insert(pya.Region(top.begin_shapes_rec(index)))
    index = source.find_layer(pya.LayerInfo("REGIONS"))
    if index is not None:
        for polygon in pya.Region(top.begin_shapes_rec(index)).each():
            frame("region", polygon.bbox(), 2.0)

    if congestion:
        for amount, (x0, y0, x1, y1) in congestion_boxes(congestion):
            level = max(index for index, (least, _) in enumerate(CONGESTION_COLOURS) if amount >= least) \
                if amount >= CONGESTION_COLOURS[0][0] else None
            if level is None:
                continue
            box = pya.DBox(x0, y0, x1, y1).to_itype(dbu)
            canvas.shapes(layer(f"congestion{level}")).insert(box)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.max_hier()

    def style(name, fill, frame, pattern, width_px=1, transparent=False):
        if name not in layers:
            return
        node = pya.LayerPropertiesNode()
        node.source = f"{layers[name] + 1}/0@{index + 1}"
        node.source_layer_index = layers[name]
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width_px
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    faded = congestion is not None
    solid = 0
    sparse = 2
    style("macro", 0xE0E0E0, 0x808080, solid)
    style("strap5", 0xC8C8C8, 0xC8C8C8, solid)
    style("strap4", 0x8090FF, 0x8090FF, solid)
    for unit, colour in UNIT_COLOURS.items():
        style(unit, colour, colour, sparse if faded else solid)
    style("other", OTHER_COLOUR, OTHER_COLOUR, sparse if faded else solid)
    style("region", 0x000000, 0x000000, solid)
    style("die", 0x000000, 0x000000, solid)
    for level, (_, colour) in enumerate(CONGESTION_COLOURS):
        style(f"congestion{level}", colour, colour, solid)

    window = globals().get("window")
    if window:
        values = [float(value) for value in window.split(",")]
        if len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
            sys.exit(f"layout_picture: window '{window}' is not x0,y0,x1,y1 in microns")
        box = pya.DBox(*values)
        view.zoom_box(box)
    else:
        view.zoom_box(canvas.dbbox().enlarged(10, 10))
        box = canvas.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(out, width, height)
    print(f"wrote {out} ({width}x{height})")


main()
