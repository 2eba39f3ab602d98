# Norham-TRSV lane port budget

# One set for all eight lanes in both orientations, counted from the mean clock arrival at the
# lane's registers. Each port's budget is the worst flat figure over the eight lanes with 20 ps
# to spare, and 5 ps on a negative minimum. The lane floorplan document gives the table.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.635]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "nz_valid"
modes = ["func"]
input_ns = [0.0, 0.690]

[[timing.port]]
name = "nz_data*"
modes = ["func"]
input_ns = [0.0, 0.690]

[[timing.port]]
name = "rs_ready"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "gq_credit"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "gs_valid*"
modes = ["func"]
input_ns = [0.0, 0.745]

[[timing.port]]
name = "gs_addr*"
modes = ["func"]
input_ns = [0.0, 0.745]

[[timing.port]]
name = "gr_valid"
modes = ["func"]
input_ns = [0.0, 0.760]

[[timing.port]]
name = "gr_tag*"
modes = ["func"]
input_ns = [0.0, 0.760]

[[timing.port]]
name = "gr_data*"
modes = ["func"]
input_ns = [0.0, 0.760]

[[timing.port]]
name = "lv_release"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "lv_finish"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "cfg_start"
modes = ["func"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = "cfg_mode"
modes = ["func"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "nz_ready"
modes = ["func"]
output_ns = [0.000, 0.705]

[[timing.port]]
name = "rs_valid"
modes = ["func"]
output_ns = [-0.025, 0.740]

[[timing.port]]
name = "rs_data*"
modes = ["func"]
output_ns = [-0.025, 0.740]

[[timing.port]]
name = "gq_valid"
modes = ["func"]
output_ns = [0.000, 0.765]

[[timing.port]]
name = "gq_lane*"
modes = ["func"]
output_ns = [0.000, 0.765]

[[timing.port]]
name = "gq_bank"
modes = ["func"]
output_ns = [0.000, 0.765]

[[timing.port]]
name = "gq_addr*"
modes = ["func"]
output_ns = [0.000, 0.765]

[[timing.port]]
name = "gq_tag*"
modes = ["func"]
output_ns = [0.000, 0.765]

[[timing.port]]
name = "gs_data*"
modes = ["func"]
output_ns = [0.000, 0.745]

[[timing.port]]
name = "gs_write_wait*"
modes = ["func"]
output_ns = [0.000, 0.745]

[[timing.port]]
name = "st_error*"
modes = ["func"]
output_ns = [-0.015, 0.645]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.055, 0.730]

# Scan shift at 10 ns
# scan_en crosses the spine unregistered to every lane, and the outputs with a negative minimum
# keep the functional one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.715]

[[timing.port]]
name = "rs_valid"
modes = ["shift"]
output_ns = [-0.025, 4.0]

[[timing.port]]
name = "rs_data*"
modes = ["shift"]
output_ns = [-0.025, 4.0]

[[timing.port]]
name = "st_error*"
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.055, 4.0]
