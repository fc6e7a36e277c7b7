# Global route, repair on its parasitics, and antennas
source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/4_3_shift.odb $slice_sdc {SS FF}
file mkdir $build_dir/reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Capacity held back on each layer. At 0.25 the route after repair overflowed
# by 28 along the spine edge, where the port registers and their hold
# buffers crowd, with a third of the capacity in use.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.15

# global_route stops on overflow it cannot resolve, so a database written
# here has none.
pin_access
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on route parasitics, then route again from scratch. The incremental
# route after repair ran for over 25 minutes without ending, where a whole
# global route takes about one.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Power recovery: cells on paths with slack are sized down. Recovery keeps
# neither the slew limit nor the setup margin: release run R5 signed off 10
# data pins in u_template over 320 ps at SS (348.5 ps at most) behind
# drivers that it had sized down, and on run R3's database it left 4.6 ps of
# setup where repair had left 9.1. So slew and setup are repaired again after
# it. With the workload's activity it took 0.2 mW off the combinational
# power (run P2).
repair_timing -recover_power 100 -verbose
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose
set_dont_use [get_lib_cells $hold_cells]
global_connect
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless
# they are added.
if {[check_antennas -report_file $build_dir/reports/5_1_antennas.rpt]} {
  repair_antennas -iterations 3
  check_antennas -report_file $build_dir/reports/5_1_antennas.rpt
}

estimate_parasitics -global_routing

# setup at SS, hold at FF
foreach {corner side} {SS max FF min} {
  set scene [sta::find_scene $corner]
  puts [format "%s: %s WNS %.1f ps, TNS %.1f ps at %s" global_route [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] $corner]
}

write_db $build_dir/5_1_grt.odb
