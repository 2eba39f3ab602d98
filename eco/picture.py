# ECO picture of the spine's west end

import os
import re

import klayout.db as db
import klayout.lay as lay

env = os.environ
START = 0xb0b0b0
ADDED = 0xff2f2f
REMOVED = 0x2f7fff
area = [float(value) for value in env["PICTURE_AREA"].split()]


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


# Read the placed cells of a DEF, without fill and taps
def read_cells(path):
    with open(path) as stream:
        text = stream.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        name, master = match[1], match[2]
        if name.startswith("FILLER_") or master.startswith("TAPCELL"):
            continue
        cells[name] = (master, int(match[3]) / scale, int(match[4]) / scale)
    return cells


sizes = read_sizes(env["CELL_LEFS"].split() + env["MACRO_LEFS"].split())
start = read_cells(env["PICTURE_START_DEF"])
final = read_cells(env["PICTURE_DEF"])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trsv_tile_eco")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(("start", "added", "removed"))}


# Draw the cells in the window, the ECO's own in red and the removed ones in blue
def draw(cells, kind, names):
    for name in names:
        master, x, y = cells[name]
        width, height = sizes.get(master, (0.2, 0.27))
        if x + width < area[0] or x > area[2] or y + height < area[1] or y > area[3]:
            continue
        top.shapes(layers[kind]).insert(db.DBox(x + 0.01, y + 0.01, x + width - 0.01, y + height - 0.01))


added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
draw(final, "start", sorted(set(final) & set(start)))
draw(final, "added", added)
draw(start, "removed", removed)
print(f"eco picture: {len(added)} cells added, {len(removed)} removed")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, colour in (("start", START), ("added", ADDED), ("removed", REMOVED)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*area))
width = int(env.get("PICTURE_WIDTH", "1200"))
height = int(width * (area[3] - area[1]) / (area[2] - area[0]))
view.save_image(env["PICTURE_PNG"], width, height)
