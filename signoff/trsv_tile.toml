# Norham-TRSV tile sign-off, release 1.4

include = "signoff/trsv_tile.limits.toml"
design = "designs/trsv_tile.json"
related_clocks = [["clk", "clk_axi"]]

# Lane views and layout; -D lane_views=build/tile/lane_views takes the tile
# flow's own until the lane flow has written its views
[vars]
lane_views = "build/lane/views"
lane_final = "build/lane/final"
power_workload = "+test=spmv"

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
lef = "$lane_views/trsv_lane.lef"
gds = "$lane_final/trsv_lane.gds"
lib = { slow = "$lane_views/trsv_lane_slow.lib", fast = "$lane_views/trsv_lane_fast.lib", typical = "$lane_views/trsv_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Bumps of the integration notes, 16 x 5 sites at 50 um centred on the die,
# VDD and VSS alternating along both axes. Each bump feeds the M9 straps of
# its rail that lie wholly under its 16 um pad, at the bump's height.
[power]
workload = "$power_workload"
sources.VDD = [
  ["M9", 31.050, 36.080], ["M9", 36.450, 36.080], ["M9", 41.850, 36.080], ["M9", 31.050, 136.080],
  ["M9", 36.450, 136.080], ["M9", 41.850, 136.080], ["M9", 31.050, 236.080], ["M9", 36.450, 236.080],
  ["M9", 41.850, 236.080], ["M9", 79.650, 86.080], ["M9", 85.050, 86.080], ["M9", 90.450, 86.080],
  ["M9", 79.650, 186.080], ["M9", 85.050, 186.080], ["M9", 90.450, 186.080], ["M9", 133.650, 36.080],
  ["M9", 139.050, 36.080], ["M9", 133.650, 136.080], ["M9", 139.050, 136.080], ["M9", 133.650, 236.080],
  ["M9", 139.050, 236.080], ["M9", 182.250, 86.080], ["M9", 187.650, 86.080], ["M9", 193.050, 86.080],
  ["M9", 182.250, 186.080], ["M9", 187.650, 186.080], ["M9", 193.050, 186.080], ["M9", 230.850, 36.080],
  ["M9", 236.250, 36.080], ["M9", 241.650, 36.080], ["M9", 230.850, 136.080], ["M9", 236.250, 136.080],
  ["M9", 241.650, 136.080], ["M9", 230.850, 236.080], ["M9", 236.250, 236.080], ["M9", 241.650, 236.080],
  ["M9", 279.450, 86.080], ["M9", 284.850, 86.080], ["M9", 290.250, 86.080], ["M9", 279.450, 186.080],
  ["M9", 284.850, 186.080], ["M9", 290.250, 186.080], ["M9", 333.450, 36.080], ["M9", 338.850, 36.080],
  ["M9", 333.450, 136.080], ["M9", 338.850, 136.080], ["M9", 333.450, 236.080], ["M9", 338.850, 236.080],
  ["M9", 382.050, 86.080], ["M9", 387.450, 86.080], ["M9", 392.850, 86.080], ["M9", 382.050, 186.080],
  ["M9", 387.450, 186.080], ["M9", 392.850, 186.080], ["M9", 430.650, 36.080], ["M9", 436.050, 36.080],
  ["M9", 441.450, 36.080], ["M9", 430.650, 136.080], ["M9", 436.050, 136.080], ["M9", 441.450, 136.080],
  ["M9", 430.650, 236.080], ["M9", 436.050, 236.080], ["M9", 441.450, 236.080], ["M9", 479.250, 86.080],
  ["M9", 484.650, 86.080], ["M9", 490.050, 86.080], ["M9", 479.250, 186.080], ["M9", 484.650, 186.080],
  ["M9", 490.050, 186.080], ["M9", 533.250, 36.080], ["M9", 538.650, 36.080], ["M9", 533.250, 136.080],
  ["M9", 538.650, 136.080], ["M9", 533.250, 236.080], ["M9", 538.650, 236.080], ["M9", 581.850, 86.080],
  ["M9", 587.250, 86.080], ["M9", 592.650, 86.080], ["M9", 581.850, 186.080], ["M9", 587.250, 186.080],
  ["M9", 592.650, 186.080], ["M9", 630.450, 36.080], ["M9", 635.850, 36.080], ["M9", 641.250, 36.080],
  ["M9", 630.450, 136.080], ["M9", 635.850, 136.080], ["M9", 641.250, 136.080], ["M9", 630.450, 236.080],
  ["M9", 635.850, 236.080], ["M9", 641.250, 236.080], ["M9", 684.450, 86.080], ["M9", 689.850, 86.080],
  ["M9", 684.450, 186.080], ["M9", 689.850, 186.080], ["M9", 733.050, 36.080], ["M9", 738.450, 36.080],
  ["M9", 733.050, 136.080], ["M9", 738.450, 136.080], ["M9", 733.050, 236.080], ["M9", 738.450, 236.080],
  ["M9", 781.650, 86.080], ["M9", 787.050, 86.080], ["M9", 792.450, 86.080], ["M9", 781.650, 186.080],
  ["M9", 787.050, 186.080], ["M9", 792.450, 186.080],
]
sources.VSS = [
  ["M9", 33.750, 86.080], ["M9", 39.150, 86.080], ["M9", 33.750, 186.080], ["M9", 39.150, 186.080],
  ["M9", 82.350, 36.080], ["M9", 87.750, 36.080], ["M9", 93.150, 36.080], ["M9", 82.350, 136.080],
  ["M9", 87.750, 136.080], ["M9", 93.150, 136.080], ["M9", 82.350, 236.080], ["M9", 87.750, 236.080],
  ["M9", 93.150, 236.080], ["M9", 130.950, 86.080], ["M9", 136.350, 86.080], ["M9", 141.750, 86.080],
  ["M9", 130.950, 186.080], ["M9", 136.350, 186.080], ["M9", 141.750, 186.080], ["M9", 179.550, 36.080],
  ["M9", 184.950, 36.080], ["M9", 190.350, 36.080], ["M9", 179.550, 136.080], ["M9", 184.950, 136.080],
  ["M9", 190.350, 136.080], ["M9", 179.550, 236.080], ["M9", 184.950, 236.080], ["M9", 190.350, 236.080],
  ["M9", 233.550, 86.080], ["M9", 238.950, 86.080], ["M9", 233.550, 186.080], ["M9", 238.950, 186.080],
  ["M9", 282.150, 36.080], ["M9", 287.550, 36.080], ["M9", 292.950, 36.080], ["M9", 282.150, 136.080],
  ["M9", 287.550, 136.080], ["M9", 292.950, 136.080], ["M9", 282.150, 236.080], ["M9", 287.550, 236.080],
  ["M9", 292.950, 236.080], ["M9", 330.750, 86.080], ["M9", 336.150, 86.080], ["M9", 341.550, 86.080],
  ["M9", 330.750, 186.080], ["M9", 336.150, 186.080], ["M9", 341.550, 186.080], ["M9", 379.350, 36.080],
  ["M9", 384.750, 36.080], ["M9", 390.150, 36.080], ["M9", 379.350, 136.080], ["M9", 384.750, 136.080],
  ["M9", 390.150, 136.080], ["M9", 379.350, 236.080], ["M9", 384.750, 236.080], ["M9", 390.150, 236.080],
  ["M9", 433.350, 86.080], ["M9", 438.750, 86.080], ["M9", 433.350, 186.080], ["M9", 438.750, 186.080],
  ["M9", 481.950, 36.080], ["M9", 487.350, 36.080], ["M9", 492.750, 36.080], ["M9", 481.950, 136.080],
  ["M9", 487.350, 136.080], ["M9", 492.750, 136.080], ["M9", 481.950, 236.080], ["M9", 487.350, 236.080],
  ["M9", 492.750, 236.080], ["M9", 530.550, 86.080], ["M9", 535.950, 86.080], ["M9", 541.350, 86.080],
  ["M9", 530.550, 186.080], ["M9", 535.950, 186.080], ["M9", 541.350, 186.080], ["M9", 579.150, 36.080],
  ["M9", 584.550, 36.080], ["M9", 589.950, 36.080], ["M9", 579.150, 136.080], ["M9", 584.550, 136.080],
  ["M9", 589.950, 136.080], ["M9", 579.150, 236.080], ["M9", 584.550, 236.080], ["M9", 589.950, 236.080],
  ["M9", 633.150, 86.080], ["M9", 638.550, 86.080], ["M9", 633.150, 186.080], ["M9", 638.550, 186.080],
  ["M9", 681.750, 36.080], ["M9", 687.150, 36.080], ["M9", 692.550, 36.080], ["M9", 681.750, 136.080],
  ["M9", 687.150, 136.080], ["M9", 692.550, 136.080], ["M9", 681.750, 236.080], ["M9", 687.150, 236.080],
  ["M9", 692.550, 236.080], ["M9", 730.350, 86.080], ["M9", 735.750, 86.080], ["M9", 741.150, 86.080],
  ["M9", 730.350, 186.080], ["M9", 735.750, 186.080], ["M9", 741.150, 186.080], ["M9", 784.350, 36.080],
  ["M9", 789.750, 36.080], ["M9", 784.350, 136.080], ["M9", 789.750, 136.080], ["M9", 784.350, 236.080],
  ["M9", 789.750, 236.080],
]

[[coverage.exclude]]
module = "trsv_control"
text = ["return sum[32] ? '1 : sum[31:0];"]
reason = "a 32-bit counter saturates only after about five seconds of traffic, which no simulation of the bench reaches"

# Register write bits without a register
# Only CTRL bits 2:0, START bit 0, STATUS bit 1 and ERROR bit 8 can be written, and every other
# bit of a write is ignored, as the interface's register map gives, so these inputs are unread.
[[allow]]
what = "unread_input"
names = ["axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the register map has writable bits only in byte lanes 0 and 1, at CTRL 2:0, START 0, STATUS 1 and ERROR 8"
