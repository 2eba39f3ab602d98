# Norham-TRSV lane sign-off

include = ["signoff/trsv_lane.limits.toml", "signoff/trsv_lane.budget.toml"]
design = "designs/trsv_lane.json"

# The SpMV run gives the signed-off power; -D power_workload=+test=solve gives the solve's
[vars]
power_workload = "+test=spmv"

[files]
synth = "build/lane/synth/trsv_lane.v"
def = "build/lane/final/trsv_lane.def"
gds = "build/lane/final/trsv_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/trsv_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trsv_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# Power and drop
# The lane is fed over its M6 block pins, the default feed, and powered by one lane's share of the
# tile bench's sparse matrix-vector run.
[power]
mode = "func"
workload = "$power_workload"
