# Slice report of one stage in one mode: setup at SS, hold at FF, area, cells and picture
source [file dirname [info script]]/settings.tcl
set stage $::env(REPORT_STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}]

# From the clock tree on, clocks are propagated. Parasitics are estimated
# from placement, then from global routes, and extracted once routed.
set step [string index $stage 0]
if {$step >= 4} {
  set ::clock_tree_built 1
}
open_stage $build_dir/$stage.odb $slice_sdc {SS FF}
if {$mode eq "shift"} {
  # clock gates open, as in shift_hold.tcl
  unset_case_analysis [get_ports test_mode]
}
if {$step >= 4} {
  set_wire_rc -clock -layer $clock_wire_layer
}
if {$step >= 6 || $stage eq "5_2_route"} {
  # through a SPEF file, as in views.tcl
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
  write_spef $build_dir/reports/$stage.spef
  read_spef $build_dir/reports/$stage.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $build_dir/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]

# timing
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
proc slack {corner side} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
lassign [slack SS max] wns tns
lassign [slack FF min] hold hold_tns
set line [format "report %s %s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
  $stage $mode $wns $tns $hold $hold_tns]
puts $line
set file [open $report a]
puts $file $line
close $file

if {$mode ne "flow"} {
  exit
}

# area and cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set counts [dict create cells 0 flops 0 gates 0 slvt 0 buffers 0 taps 0]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[string match FILLER* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}

set summary [open $build_dir/reports/${stage}_summary.txt w]
foreach channel [list $summary stdout] {
  puts $channel [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / 1000.0}] \
    [expr {[$core dy] / 1000.0}] $core_area]
  puts $channel [format "standard cells %d (flops %d, clock gates %d, buffers %d), %.1f um2" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] \
    [dict get $counts buffers] $cell_area]
  puts $channel [format "utilization %.1f %% of the core less SRAMs" \
    [expr {100.0 * $cell_area / ($core_area - $sram_area)}]]
  puts $channel [format "SLVT share %.1f %% of cells" \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  puts $channel [format "flow mode: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $wns $tns $hold]
}
close $summary

# picture without the supply grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/${stage}.png
