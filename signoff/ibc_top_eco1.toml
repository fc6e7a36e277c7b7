include = "signoff/ibc_top_eco1.limits.toml"
design = "eco/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# ECO 1 is made on release 1.2's routed top: new gates in free sites, a few
# reconnected pins, and only the touched nets routed again
[frozen]
start = "build/top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[macro]]
name = "fakeram_256x128"
model = "tests/fakeram_256x128.v"

[[macro]]
name = "ibc_slice"
lef = "build/slice/views/ibc_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "build/slice/views/ibc_slice_ss.lib", fast = "build/slice/views/ibc_slice_ff.lib", typical = "build/slice/views/ibc_slice_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ibc_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/ibc_top.sdc"]
vars = { MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/ibc_top.sdc"]
vars = { MODE = "shift" }

# The scan flops and chains are new at layout. Clock gates get their test
# enable on test_mode in synthesis, except those in units without a
# test_mode port, which the scan_replace stage moves.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock gates in units without a test_mode port get their test enable tied low in
# synthesis, and the scan_replace stage moves it to test_mode. The RTL has only the
# enables, so the registers behind those gates match only with test_mode at 0.
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "the layout puts the test enable of every clock gate on test_mode"

# Synthesis removes register bits that have no partner in the netlist: bits that every
# load sets to the same value (the fallback limits are 176, 184 or 188, and every
# response code has its top bit set) or to the value of another register.
[[retimed]]
registers = ["u_best_select.fallback_limit_x[4]", "u_best_select.fallback_limit_x[5]",
  "u_best_select.fallback_limit_x[7]", "u_best_select.fallback_limit_y[4]",
  "u_best_select.fallback_limit_y[5]", "u_best_select.fallback_sum_x[10]",
  "u_best_select.fallback_sum_y[8]", "job_data[90]", "job_data[100]", "job_data[141]",
  "job_data[152]", "job_data[192]", "job_data[202]", "job_data[203]", "bist_result[17]",
  "rsp_data[31]"]
reason = "synthesis removes register bits that every load sets to a constant or to another register's value"

# Bits [191:130] of a window word are reserved and unread (interface, window words).
[[allow]]
what = "unread_input"
names = ["rec_data[130]", "rec_data[131]", "rec_data[132]", "rec_data[133]", "rec_data[134]", "rec_data[135]", "rec_data[136]", "rec_data[137]", "rec_data[138]", "rec_data[139]", "rec_data[140]", "rec_data[141]", "rec_data[142]", "rec_data[143]", "rec_data[144]", "rec_data[145]", "rec_data[146]", "rec_data[147]", "rec_data[148]", "rec_data[149]", "rec_data[150]", "rec_data[151]", "rec_data[152]", "rec_data[153]", "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]", "rec_data[159]", "rec_data[160]", "rec_data[161]", "rec_data[162]", "rec_data[163]", "rec_data[164]", "rec_data[165]", "rec_data[166]", "rec_data[167]", "rec_data[168]", "rec_data[169]", "rec_data[170]", "rec_data[171]", "rec_data[172]", "rec_data[173]", "rec_data[174]", "rec_data[175]", "rec_data[176]", "rec_data[177]", "rec_data[178]", "rec_data[179]", "rec_data[180]", "rec_data[181]", "rec_data[182]", "rec_data[183]", "rec_data[184]", "rec_data[185]", "rec_data[186]", "rec_data[187]", "rec_data[188]", "rec_data[189]", "rec_data[190]", "rec_data[191]"]
reason = "bits 191 to 130 of a window word are reserved and ignored"

# Every response code (0x9, 0xA, 0xE) has its top bit set.
[[allow]]
what = "constant_output"
names = ["rsp_data[31]"]
reason = "the top bit of every response code is 1"

# ECO 1 spends at most 0.1% more power than release 1.2 (run R8: 218.48 mW with the slices)
[[goal]]
figure = "power_mw"
max = 218.70
