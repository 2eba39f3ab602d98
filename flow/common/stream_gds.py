# Stream a routed DEF to GDS

import os

import klayout.db as db

# Stop by an exception, since KLayout ends a script's sys.exit with status 0
env = os.environ
def_file = env["GDS_DEF"]
gds_file = env["GDS_OUT"]
top = env["TOP"]
platform = env["PLATFORM_DIR"]

# Take the platform's layer map, with the project's LEFs and the cell layouts
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
config.macro_layout_files = env["CELL_GDS"].split()
config.macro_resolution_mode = 0

# Leave out placement blockages and regions, which have no layer in the map and would land on a free number
config.produce_placement_blockages = False
config.produce_regions = False
print(f"stream: {def_file} with {len(config.lef_files)} LEF and {len(config.macro_layout_files)} GDS files")

layout = db.Layout()
layout.read(def_file, options)
cell = layout.cell(top)
if cell is None:
    raise RuntimeError(f"stream: no cell {top} in {def_file}")

# Count what the DEF brought, so that lost vias or cells show
masters = {}
for instance in cell.each_inst():
    name = instance.cell.name
    masters[name] = masters.get(name, 0) + 1
boxes = [name for name in masters if name.startswith("fakeram")]
placed = sum(count for name, count in masters.items() if not name.startswith("VIA"))
print(f"stream: {placed} cell instances of {len(masters)} masters, black boxes: {', '.join(sorted(boxes)) or 'none'}")

# Give every top-level pin shape the metal datatype too, so that wires and pins overlap in metal
added = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    region = db.Region(cell.shapes(index))
    missing = region - db.Region(cell.shapes(metal))
    if not missing.is_empty():
        cell.shapes(metal).insert(missing)
        added += missing.count()
print(f"stream: {added} pin shapes copied to the metal datatype")

# Stop if the signal vias did not come through, as happens when the reader misses the LEF's via rules
used = {}
with open(def_file) as text:
    in_nets = False
    for line in text:
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for word in line.split():
                if word.startswith("VIA"):
                    used[word] = used.get(word, 0) + 1
placed = {}
for instance in cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name[4:]] = placed.get(name[4:], 0) + instance.cell_inst.size()
for via, count in sorted(used.items()):
    print(f"stream: {via} {count} in the DEF's nets, {placed.get(via, 0)} in the GDS")
    if placed.get(via, 0) < count:
        raise RuntimeError(f"stream: {via} is missing from the GDS")
if not used:
    raise RuntimeError("stream: the DEF has no routed signal vias")

# Write without timestamps, so that the same DEF always gives the same GDS
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"stream: wrote {gds_file}")
