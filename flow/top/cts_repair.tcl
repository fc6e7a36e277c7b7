# Repair against the built tree: design rules, setup at SS, then hold at FF with a margin

set input_db 4_1_cts.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $flow_dir/figures.tcl
report_figures cts_repair

write_db $build/4_2_cts_repair.odb
