# Repair and detailed placement of the stitched slice
source [file dirname [info script]]/settings.tcl
open_stage $build_dir/3_2_stitch.odb $slice_sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

# slew, capacitance and fanout (scan_en and the chains included), then setup
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -repair_tns 100

# supplies of the new buffers
global_connect

detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/3_3_place.odb
