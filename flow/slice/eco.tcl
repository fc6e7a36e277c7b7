# ECO on the routed slice: setup repair on extracted parasitics by
# threshold-voltage swaps, which leave every wire in place. A routed slice
# that already meets both margins passes through unchanged; hold is only
# reported here.
source [file dirname [info script]]/settings.tcl

# Margins of this stage (ps). On run S06 this extraction and sign-off both
# read setup at -9.8 ps on the same endpoint. Hold passed at sign-off.
set eco_setup_margin 8
set eco_hold_margin 0

set ::clock_tree_built 1
open_stage $build_dir/5_2_route.odb $slice_sdc {SS FF}
file mkdir $build_dir/reports
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set_cut_resistance
define_process_corner -ext_model_index 0 X
proc extract {tag} {
  global asap7_dir build_dir
  extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
  write_spef $build_dir/reports/5_3_eco_$tag.spef
  read_spef -corner SS $build_dir/reports/5_3_eco_$tag.spef
  read_spef -corner FF $build_dir/reports/5_3_eco_$tag.spef
}
proc slacks {tag} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts [format "eco %s: setup WNS %.1f ps (%d endpoints below 0), hold WNS %.1f ps (%d endpoints below 0)" \
    $tag $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
  return [list $setup $hold]
}

# Slew: sign-off holds every pin to Liberty's 320 ps at SS, and the flow's estimate can miss a
# routed net by a few ps (run S08: three pins at 322 ps), so this stage keeps 20 ps below it.
set eco_max_slew 300
set eco_slew_hold_guard 15
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return [lsort -unique $pins]
}

extract before
set_max_transition $eco_max_slew [current_design]
lassign [slacks before] setup hold
set slew_pins [slew_violators]
puts "eco before: [llength $slew_pins] pins over $eco_max_slew ps of slew"
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && ![llength $slew_pins]} {
  puts "eco: both margins met, nothing changed"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  exit
}
read_spef -corner SS $build_dir/reports/5_3_eco_before.spef
read_spef -corner FF $build_dir/reports/5_3_eco_before.spef
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $build_dir/reports/5_3_eco_before_max.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $build_dir/reports/5_3_eco_before_min.rpt

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# every cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Threshold-voltage swaps only. An LVT cell and its SLVT twin share their
# outline and pin shapes, so the wires stay as routed and nothing is
# rerouted. Two other ways were tried first: a reroute of the touched nets
# (the router took up every net again from its guides, with 933,656
# violations in its first pass), and the resizer's own swaps (it removed
# the wires of every net on a swapped cell). So the swaps are made here, in
# the database: every LVT gate on the data path of each endpoint below the
# margin, worst first, until the margin is met or nothing is left to swap.
proc slvt_twin {master} {
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
set margin $eco_setup_margin
set routed_before [routed_nets]
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
  set made 0
  foreach path_end $ends {
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isSequential]} {
        break
      }
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        $inst swapMaster $twin
        incr made
      }
    }
  }
  puts "eco: round $round, [llength $ends] endpoints below the margin, $made cells swapped"
  if {$made == 0} {
    break
  }
}

# Slew: LVT to SLVT on the drivers of those pins, where hold has room
for {set round 1} {$round <= 3} {incr round} {
  set made 0
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq "" || [get_property $driver slack_min] < $eco_slew_hold_guard} continue
      $inst swapMaster $twin
      incr made
    }
  }
  puts "eco: slew round $round, $made drivers to SLVT"
  if {$made == 0} {
    break
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: repair added $name"
  }
  lassign [dict get $before $name] master x y
  set now [$inst getMaster]
  if {[$now getName] ne $master} {
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]
        || [string map {_ASAP7_75t_SL _ASAP7_75t_L} [$now getName]] ne [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]} {
      error "eco: $name changed from $master to [$now getName], which is not a threshold-voltage twin"
    }
    incr swapped
    puts "eco: $name $master -> [$now getName]"
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    error "eco: repair moved $name"
  }
}
if {[routed_nets] != $routed_before} {
  error "eco: [expr {$routed_before - [routed_nets]}] nets lost their wires"
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: repair removed cells"
}
puts "eco: $swapped cells swapped to their other threshold voltage, no cell added or moved"

# The wires are unchanged, so the same parasitics stand. They are read again, since the
# session's slacks can read wrong after a slew report (run T05 at the top).
read_spef -corner SS $build_dir/reports/5_3_eco_before.spef
read_spef -corner FF $build_dir/reports/5_3_eco_before.spef
slacks after
puts "eco after: [llength [slew_violators]] pins over $eco_max_slew ps of slew"
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $build_dir/reports/5_3_eco_after_max.rpt

# The swaps go into a fresh copy of the routed database, not into this session's, which holds
# the extraction's RC network: written from here, 11 wires at flop pins were missing from the
# GDS that sign-off's lvs compared with the database (run S07).
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/5_2_route.odb
set routed_block [[$routed getChip] getBlock]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before [$inst getName]] 0] ne $master} {
    [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
  }
}
odb::write_db $routed $build_dir/5_3_eco.odb
