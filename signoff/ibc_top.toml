include = "signoff/ibc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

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

# Our own checks, each seen to fail on a deliberate fault
[[fault]]
name = "xcheck_skid_count_reset"
patch = "tests/faults/xcheck_skid_count_reset.patch"
command = "make xcheck"
says = "xcheck: FAIL unknown controls"

[[fault]]
name = "scan_enable_cut"
build = "openroad -no_init -exit tests/faults/scan_enable_cut.tcl"
command = "make scan-sim"
says = "scan-sim: FAIL slice chains"
needs = ["build/slice/3_3_place.odb", "build/top/3_4_place.odb"]

[[fault]]
name = "slvt_over_limit"
build = "openroad -no_init -exit tests/faults/targets_slvt_swap.tcl"
command = "make targets-placed"
says = "FAIL slice SLVT share"
needs = ["build/slice/3_3_place.odb", "build/top/3_4_place.odb"]

[[fault]]
name = "scan_in_functional"
build = "openroad -no_init -exit tests/faults/scan_in_functional.tcl"
command = "make scan-in-proof"
says = "which is not a scan data pin"
needs = ["build/slice/6_final.odb"]
