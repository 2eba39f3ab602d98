# Norham-TRSV lane port budget

# One set for all eight lanes in both orientations, counted from the mean clock arrival at the
# lane's registers. The floorplan document derives it port by port.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# Scan shift at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"
