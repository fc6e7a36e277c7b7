# Doonerak-IBC top level after ECO 1: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Commands and configuration packets
[[timing.port]]
name = "cmd_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Reconstructed samples
[[timing.port]]
name = "rec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Predicted rows
[[timing.port]]
name = "pred_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Final vectors
[[timing.port]]
name = "bv_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Register and BIST responses
[[timing.port]]
name = "rsp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Reference-return pass-through
[[timing.port]]
name = "ref_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ref_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.470]
load_ff = 10.0

# Reset, clock and scan ports in the functional modes
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_block16_cycles"
max = 480

[[goal]]
figure = "bench_bist_cycles"
max = 3000

# Outline at RTL freeze: four slices sized at 53% utilization, the spine and
# one channel, about 1.3:1
[[goal]]
figure = "die_area_um2"
max = 92500
