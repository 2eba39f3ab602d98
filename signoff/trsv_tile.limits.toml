# Norham-TRSV tile limits

kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

# tile share of the 2.5% static drop a rail; the lane takes 1.0%
[limits]
ir_drop_pct = 1.5

# signals on M1 to M7, power up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, clk divided by 2
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# nonzero streams from the memory fabric
[[timing.port]]
name = "nz_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# result stream to the memory fabric
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# resets, interrupt and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput for each lane, so that 6 or 7 lanes scale the targets
[[goal]]
figure = "spmv_nnz_per_lane_cycle"
value = "bench_spmv_nnz_per_cycle / bench_lanes"
min = 0.75

[[goal]]
figure = "solve_nnz_per_lane_cycle"
value = "bench_solve_nnz_per_cycle / bench_lanes"
min = 0.5

# and at six nonzeros a row, the bound that the interface states
[[goal]]
figure = "solve6_nnz_per_lane_cycle"
value = "bench_solve6_nnz_per_cycle / bench_lanes"
min = 0.5

# outline from the lane outline, 10.368 um channels and the 95.04 um spine,
# 822.528 x 272.16 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 223860
