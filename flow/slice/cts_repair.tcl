# Setup and hold repair on the built tree, SS and FF in one session
source [file dirname [info script]]/settings.tcl

# The SDC is read with the tree built, so clocks are propagated and port
# delays count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
open_stage $build_dir/4_1_cts.odb $slice_sdc {SS FF}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20 -verbose
set_dont_use [get_lib_cells $hold_cells]

global_connect
detailed_placement
check_placement

estimate_parasitics -placement

# setup at SS, hold at FF
foreach {corner side} {SS max FF min} {
  set scene [sta::find_scene $corner]
  puts [format "%s: %s WNS %.1f ps, TNS %.1f ps at %s" cts_repair [expr {$side eq "max" ? "setup" : "hold"}] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] $corner]
}

write_db $build_dir/4_2_repair.odb
