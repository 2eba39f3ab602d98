# Tile picture of the spine's cells, units and grid

import os
import re

import klayout.db as db
import klayout.lay as lay

env = os.environ

# Units by the names of their registers, with their colours
# Most logic cells carry flat names, so a unit shows by its registers.
UNITS = [
    ("nonzero stations", r"^g_nz", 0x2f7fff),
    ("result stations", r"^g_rs", 0xff9f1f),
    ("crossbar", r"^u_xbar", 0xff2f5f),
    ("level sequencer and control", r"^(u_level_seq|u_control|u_reset|g_cfg)", 0x3fdf3f),
    ("result merge", r"^u_merge", 0xdf3fdf),
    ("AXI registers", r"^u_axi_regs", 0xffff3f),
    ("lane chain ends", r"^(lane_scan_in|scan_out_q)", 0x00ffff),
]
CELLS = 0xb0b0b0
LANES = 0x606060
GRID = {"M7": 0x7f5f2f, "M8": 0x3f5f7f}


# Read the masters' sizes
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                if match := re.match(r"\s*MACRO\s+(\S+)", line):
                    name = match[1]
                elif name and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                    sizes[name] = (float(match[1]), float(match[2]))
    return sizes


sizes = read_sizes(env["CELL_LEFS"].split() + env["MACRO_LEFS"].split())

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trsv_tile")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


# Draw the cells, each unit's registers, the lanes and the M7 and M8 straps
units = 0
with open(env["PICTURE_DEF"]) as stream:
    text = stream.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name, master, x, y, orient = match[1].replace("\\", ""), match[2], int(match[3]), int(match[4]), match[5]
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = (round(size * scale) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master == "trsv_lane":
        top.shapes(layer("lanes")).insert(box)
        continue
    unit = next((unit for unit, pattern, _ in UNITS if re.search(pattern, name)), None)
    top.shapes(layer(unit or "cells")).insert(box)
    units += unit is not None
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
for match in re.finditer(r"(M7|M8) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", special):
    metal, width, x1, y1 = match[1], int(match[2]), int(match[3]), int(match[4])
    x2 = x1 if match[5] == "*" else int(match[5])
    y2 = y1 if match[6] == "*" else int(match[6])
    top.shapes(layer(metal)).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], width))
print(f"picture: {units} registers in {len(UNITS)} units")

# Colour the layers, units over cells over the straps' outlines over the lanes
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()


def paint(name, colour, dither):
    if name not in layers:
        return
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
paint("lanes", LANES, 0)
for metal, colour in GRID.items():
    paint(metal, colour, 1)
paint("cells", CELLS, 0)
for unit, _, colour in UNITS:
    paint(unit, colour, 0)
view.zoom_box(db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))
view.save_image(env["PICTURE_PNG"], int(env.get("PICTURE_WIDTH", "1600")),
                int(int(env.get("PICTURE_WIDTH", "1600")) * (die[3] - die[1]) / (die[2] - die[0])))
print(f"picture: wrote {env['PICTURE_PNG']}")
