# Global route to M7, with repair on the routed parasitics; M8 and M9 stay for the supply grid

set input_db 4_3_hold_shift.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl

set reports $build/reports
file mkdir $reports

# Routing. global_route stops on any overflow, since we leave out -allow_congestion.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global-route parasitics, each step followed by legal placement and a reroute of the moved nets
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

# The kit's technology LEF has no antenna rules, so this only has to stay clean.
if {[check_antennas -report_file $reports/grt_antennas.rpt]} {
  error "groute: antenna violations after global route"
}

estimate_parasitics -global_routing
source $flow_dir/figures.tcl
report_figures groute

write_db $build/5_1_grt.odb
