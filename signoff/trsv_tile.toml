# Norham-TRSV tile sign-off

include = "signoff/trsv_tile.limits.toml"
design = "designs/trsv_tile.json"
related_clocks = [["clk", "clk_axi"]]

[files]
synth = "build/tile/synth/trsv_tile.v"
def = "build/tile/final/trsv_tile.def"
gds = "build/tile/final/trsv_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/trsv_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trsv_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "trsv_lane"
lef = "build/lane/views/trsv_lane.lef"
gds = "build/lane/final/trsv_lane.gds"
lib = { slow = "build/lane/views/trsv_lane_slow.lib", fast = "build/lane/views/trsv_lane_fast.lib", typical = "build/lane/views/trsv_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"
