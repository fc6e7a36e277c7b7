include = "signoff/ibc_slice.limits.toml"
design = "designs/ibc_slice.json"

[files]
synth = "build/slice/1_synth.v"
odb = "build/slice/6_final.odb"
gds = "build/slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = "tests/fakeram_256x128.v"

[[mode]]
name = "func"
sdc = ["constraints/ibc_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/ibc_slice.sdc"]
vars = { MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/ibc_slice.sdc"]
vars = { MODE = "shift" }

# Port budgets, derived from the top floorplan: every slice port is registered
# at its pin, so the spine gets most of each period.

# Other ports: spine registers across a short wire
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Loop: the spine's pick registers drive the slice's
[[timing.port]]
name = "pick_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.650]

# Loop: cross-slice best select into the spine's pick registers
[[timing.port]]
name = "best_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.650]

# Loop: row return into the spine's row FIFO and pred register
[[timing.port]]
name = "row_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "row_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.650]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The clock gates that synthesis infers from load enables take test_mode as
# test enable in the synthesized netlist already. The RTL has only the
# enables, so its registers behind them match only with test_mode at 0.
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "synthesis"
reason = "synthesis puts the test enable of every inferred clock gate on test_mode"

# Every load of return_last_q writes a block height less one (3, 7 or 15), so
# bits 0 and 1 are 1 once loaded. Synthesis ties them to 1 and removes the two
# flops. Bits 2 and 3 stay real state.
[[retimed]]
registers = ["u_search_ctrl.return_last_q[0]", "u_search_ctrl.return_last_q[1]"]
reason = "synthesis replaces bits 0 and 1, which every load sets to 1, by a constant"

# Our own collar proof, seen to fail on a deliberate fault
[[fault]]
name = "collar_extra_logic"
build = "openroad -no_init -exit tests/faults/collar_extra_logic.tcl"
command = "make collar-proof"
says = "2 cells merge the functional and collar paths"
needs = ["build/slice/3_3_place.odb"]

# Release 1.2 spends less power than release 1.1 (run R2: 51.39 mW)
[[goal]]
figure = "power_mw"
max = 51.38
