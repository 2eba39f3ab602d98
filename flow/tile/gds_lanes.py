# Tile GDS lane check

import os
import sys

import klayout.db as db

env = os.environ
count = int(env["LANE_COUNT"])

# Read the lane's outline from its abstract
size = None
for line in open(env["LANE_LEF"]):
    words = line.split()
    if words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
if size is None:
    sys.exit("gds lanes: FAIL no SIZE in " + env["LANE_LEF"])

layout = db.Layout()
layout.read(env["GDS_IN"])
top = layout.top_cell()
lane = layout.cell("trsv_lane")
if lane is None:
    sys.exit("gds lanes: FAIL no trsv_lane cell in " + env["GDS_IN"])

# Count the lane instances in the tile
placed = sum(1 for instance in top.each_inst() if instance.cell_index == lane.cell_index())
print(f"gds lanes: {placed} instances of trsv_lane in {top.name}")

# Check that each instance carries the lane's own layout, not its abstract
children = sum(1 for _ in lane.each_inst())
box = lane.dbbox()
print(f"gds lanes: trsv_lane holds {children} cell instances, {box.width():.3f} x {box.height():.3f} um")
failed = []
if placed != count:
    failed.append(f"{placed} lanes placed, not {count}")
if not env.get("LANE_GDS", "").strip():
    failed.append("no lane GDS to merge yet")
if children == 0:
    failed.append("the lane cell holds no layout")
if abs(box.width() - size[0]) > 0.01 or abs(box.height() - size[1]) > 0.01:
    failed.append(f"the lane layout is {box.width():.3f} x {box.height():.3f} um, its abstract {size[0]} x {size[1]} um")
for reason in failed:
    print("gds lanes: FAIL " + reason)
sys.exit(1 if failed else 0)
