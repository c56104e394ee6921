#!/usr/bin/env python3
# Usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.def|LAYOUT.odb OUT.png LEF...
import os
import re
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_picture.py LAYOUT.def|LAYOUT.odb OUT.png LEF...")
source, png = sys.argv[1], sys.argv[2]
work = tempfile.mkdtemp()
def_file = source

# DEF from a database
if source.endswith(".odb"):
    def_file = os.path.join(work, "layout.def")
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{source}}}\nwrite_def {{{def_file}}}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)

# master sizes and classes
masters = {}
for lef in sys.argv[3:]:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            masters[name] = [0.0, 0.0, ""]
        elif words[:1] == ["SIZE"] and name:
            masters[name][:2] = float(words[1]), float(words[3])
        elif words[:1] == ["CLASS"] and name:
            masters[name][2] = words[1]


def kind(name, master):
    if name.startswith("spare_"):
        return "spare"
    if masters[master][2] == "BLOCK":
        return "macro"
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        return "fill"
    if master.startswith("ICG") or re.match(r"(clkbuf|clkload|delaybuf)", name):
        return "clock"
    if master.startswith("HB") or name.startswith("hold"):
        return "hold"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "flop"
    return "logic"


# placement sections, up to the nets
units = 1000.0
die = None
rows = []
cells = []
channels = []
section = None
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] in ("NETS", "SPECIALNETS"):
        break
    if words[0] in ("COMPONENTS", "BLOCKAGES"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
        die = db.DBox(*numbers)
    elif words[0] == "ROW":
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        rows.append(db.DBox(x, y, x + count * step, y).transformed(db.DCplxTrans(1 / units)))
    elif section == "COMPONENTS" and words[0] == "-":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", line)
        if not placed:
            continue
        if words[2] not in masters:
            sys.exit(f"layout_picture: {words[2]} of {words[1]} is in none of the LEF files")
        cell_width, cell_height, _ = masters[words[2]]
        if placed.group(4) in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x, y = float(placed.group(2)) / units, float(placed.group(3)) / units
        name = words[1].replace("\\", "")
        cells.append((name, kind(name, words[2]), db.DBox(x, y, x + cell_width, y + cell_height)))
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
        channels.append(db.DBox(*numbers[-4:]))
shutil.rmtree(work)
if die is None or not cells:
    sys.exit(f"layout_picture: no die area or no placed cells in {source}")

# drawing layers, later ones on top
styles = [
    ("fill", 0xe4e4e4, 0, "fill and taps"),
    ("channel", 0x7fa7d9, 5, "placement blockage"),
    ("logic", 0x8fb98b, 0, "logic"),
    ("flop", 0x3d7bc4, 0, "flops"),
    ("hold", 0xe39a2d, 0, "hold and delay cells"),
    ("clock", 0xb83dba, 0, "clock buffers and gates"),
    ("macro", 0x5c5c5c, 0, "SRAM macros"),
    ("spare", 0xe0101c, 0, "spare cells"),
    ("ring", 0xe0101c, 1, "spare group"),
    ("outline", 0x000000, 1, None),
    ("label", 0xffffff, 1, None),
    ("legend", 0x000000, 1, None),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer = {key: layout.layer(index + 1, 0) for index, (key, *_) in enumerate(styles)}

for name, group, box in cells:
    top.shapes(layer[group]).insert(box)
for box in channels:
    top.shapes(layer["channel"]).insert(box)

# die and core outline
core = db.DBox()
for row in rows:
    core += row
core.top += 0.27
top.shapes(layer["outline"]).insert(die)
top.shapes(layer["outline"]).insert(core)

# macro labels without the wrapper levels
for name, group, box in cells:
    if group != "macro":
        continue
    levels = [level.removeprefix("u_") for level in name.split(".") if level not in ("ram", "u_macro")]
    text = db.DText(levels[0] + "\n" + ".".join(levels[1:]), db.DTrans(db.DTrans.R90, db.DVector(box.right - 1.0, box.bottom + 1.0)))
    text.size = 1.4
    text.font = 2
    top.shapes(layer["label"]).insert(text)

# one ring around each spare group
groups = {}
for name, group, box in cells:
    if group == "spare":
        key = re.match(r"spare_g\d+", name)
        key = key.group(0) if key else name
        groups[key] = groups.get(key, db.DBox()) + box
for box in groups.values():
    top.shapes(layer["ring"]).insert(box.enlarged(1.5, 1.5))

# legend in a band below the die
present = {group for _, group, _ in cells}
if channels:
    present.add("channel")
if groups:
    present.add("ring")
entries = [(key, label) for key, _, _, label in styles if label and key in present]
column = die.width() / 4
for index, (key, label) in enumerate(entries):
    x = die.left + (index % 4) * column
    y = die.bottom - 6.0 - (index // 4) * 5.0
    top.shapes(layer[key]).insert(db.DBox(x, y, x + 3.0, y + 3.0))
    text = db.DText(label, db.DTrans(db.DVector(x + 4.5, y + 1.5)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layer["legend"]).insert(text)
spares = sum(group == "spare" for _, group, _ in cells)
caption = f"{os.path.basename(source)}, {spares} spare cells in {len(groups)} groups"
y = die.bottom - 6.0 - ((len(entries) + 3) // 4) * 5.0
text = db.DText(caption, db.DTrans(db.DVector(die.left, y + 1.5)))
text.valign = db.VAlign.VAlignCenter
top.shapes(layer["legend"]).insert(text)
frame = db.DBox(die.left - 2.0, y - 1.5, die.right + 2.0, die.top + 2.0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, (key, color, dither, _) in enumerate(styles):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.fill_color = node.frame_color = node.text_color = color
    if key == "macro":
        node.frame_color = 0xffffff
    node.dither_pattern = dither
    node.width = 2 if key in ("spare", "ring", "outline", "macro") else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(frame)
width = 1000
view.save_image(png, width, int(width * frame.height() / frame.width()))
print(f"layout_picture: {png}, {len(cells)} cells, {len(groups)} spare groups")
