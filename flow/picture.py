# Layout picture for the run records, from a routed GDS or from a placed DEF.
#   klayout -zz -r flow/picture.py -rd layout=FILE -rd out=PNG [-rd lefs="..."] [-rd lyp=FILE]
import re
import pya

width = 800
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def add_layer(name, color, dither):
    properties = pya.LayerPropertiesNode()
    properties.source = name
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


if layout.endswith(".def"):
    # Placed: standard cells grey, macros blue, on the die outline. Cell
    # boxes come from the LEF sizes and the DEF's placements.
    sizes = {}
    for lef in lefs.split():
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]), line)
    text = open(layout).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    drawn = pya.Layout()
    drawn.dbu = 0.001
    top = drawn.create_cell("placed")
    cells = drawn.layer(pya.LayerInfo(1, 0, "cells"))
    macros = drawn.layer(pya.LayerInfo(2, 0, "macros"))
    outline = drawn.layer(pya.LayerInfo(3, 0, "die"))
    top.shapes(outline).insert(pya.DBox(*die))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
        if master not in sizes:
            continue
        w, h, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = float(x) / units, float(y) / units
        box = pya.DBox(x0, y0, x0 + w, y0 + h)
        top.shapes(macros if w > 5 and h > 5 else cells).insert(box)
    view.show_layout(drawn, True)
    add_layer("1/0", 0x909090, 0)
    add_layer("2/0", 0x2050c0, 0)
    add_layer("3/0", 0x000000, 1)
else:
    # Routed: the signal layers M2 to M7, solid, higher layers on top.
    # Devices, M1 and the top's power layers M8 and M9 are hidden, and the
    # SRAMs, whose views have no drawn layers, show as white.
    view.load_layout(layout, True)
    cellview = view.active_cellview()
    cellview.cell = max(cellview.layout().top_cells(), key=lambda cell: cell.dbbox().area())
    view.clear_layers()
    for gds_layer, color in ((20, 0x9db7d6), (30, 0x6fa86f), (40, 0xd9a441), (50, 0xc0504d), (60, 0x7f5fa8), (70, 0x303030)):
        add_layer(f"{gds_layer}/0", color, 0)

view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(out, width, int(width * box.height() / box.width()))
