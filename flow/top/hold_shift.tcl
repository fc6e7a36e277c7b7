# Hold repair in scan shift at FF: the scan ports and the chains into and out of the slices

set input_db 4_2_cts_repair.odb
set clock_tree_built 1
set ::MODE shift
source [file dirname [file normalize [info script]]]/load.tcl

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave
# the gated registers out of the repair. The gates are open in shift, so test_mode is left free.
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $flow_dir/figures.tcl
report_figures hold_shift

write_db $build/4_3_hold_shift.odb
