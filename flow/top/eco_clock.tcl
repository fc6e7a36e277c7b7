# ECO on the routed top, clock tree and hold cells: threshold-voltage swaps on clock buffers, and
# the list of hold cells that the extracted timing no longer needs, which the trim stage takes out.
#
# - A slice clk pin later than its budget less a guard gets the LVT buffers on its clock path
#   swapped to SLVT, from the pin back, until it is within. The specification's clock insertion
#   budget puts every slice clk pin at most 210 ps after the top's clk port at SS.
# - A clock net with a sink pin over the slew limit at SS gets its driver swapped to SLVT. Flat
#   timing holds every tree pin to 60 ps at TT, and SS reads higher than TT on these nets. The
#   tree's drivers on such nets are BUFx24 already, the largest buffer, so the swap is the one
#   step stronger that keeps every wire.
# - Hold repair works on placement and global-route estimates and never takes a cell out
#   again, so a cell that it added can be left with far more hold slack than its margin once
#   the nets are routed: on R10's routed top, eight of u_rec_bcast's input-to-skid cells had 83
#   to 87 ps of hold slack at FF through a cell of about 31 ps. A hold cell (hold<N>) whose worst
#   hold slack at FF through its output, less its own delay, is at least the trim margin is
#   listed for the trim stage. This session times func only, and input hold has read 9 to 15
#   ps short of the flow's estimates at sign-off, so cells on scan paths (into a scan input, a
#   slice pin or a port) and cells fed from an input port or its buffer are kept.
#
# An LVT cell and its SLVT twin share outline and pins, so the swaps move no wire. As in the
# threshold-voltage ECO stage, extraction rewrites the router's patch shapes in this session's
# copy, so the swaps go into a fresh copy of the input database.

set input_db 5_5_eco_hold.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl

# Slice clk pin budget and its guard (ps). The final stage extracts the same wires again; the
# guard covers the rounding of the figures and nothing else.
set eco_slice_clk_budget 210.0
set eco_slice_clk_guard 2.0
# Clock slew limit at SS (ps)
set eco_clock_slew_limit 60.0
# Hold slack that a trimmed cell must leave at FF (ps): the flow's hold margin, the 4 to 6 ps by
# which flat timing reads hold worse than a level alone, and as much again, so that a trimmed
# path ends with more hold slack than any path that the repair left as it was
set eco_trim_margin [expr {$hold_margin + 25.0}]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/5_6_eco_clock.spef
foreach corner $corners {
  read_spef -corner $corner $reports/5_6_eco_clock.spef
}
set_propagated_clock [all_clocks]

proc slacks {tag} {
  puts [format "eco_clock %s: setup WNS %.1f ps (%d endpoints below 0), hold WNS %.1f ps (%d endpoints below 0)" $tag \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [sta::endpoint_violation_count max] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min]]
}

proc slvt_twin {master} {
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  set other [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# Clock arrival (ps, SS, late) of a pin
proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

slacks before
set swaps [dict create]
proc swap {inst why} {
  upvar swaps swaps
  set other [slvt_twin [[$inst getMaster] getName]]
  if {$other eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [$other getName]
  dict set swaps [$inst getName] [$other getName]
  puts "eco_clock: [$inst getName] to [$other getName], $why"
  return 1
}

# Slice clk pins
set clk_limit [expr {$eco_slice_clk_budget - $eco_slice_clk_guard}]
foreach pin [get_pins u_slice_*/clk] {
  set arrival [late_arrival $pin]
  puts [format "eco_clock: %s at %.1f ps" [get_full_name $pin] $arrival]
  # The clock path's buffers, the pin's own driver first, back to the clk port
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      error "eco_clock: [$inst getName] on the clock path of [get_full_name $pin] is not a buffer"
    }
    lappend buffers $inst
    set net [$input getNet]
  }
  foreach inst $buffers {
    if {$arrival <= $clk_limit} break
    if {[swap $inst [format "slice pin %s at %.1f ps" [get_full_name $pin] $arrival]]} {
      set arrival [late_arrival $pin]
    }
  }
  if {$arrival > $clk_limit} {
    error [format "eco_clock: %s still at %.1f ps" [get_full_name $pin] $arrival]
  }
}

# Clock nets with a sink over the slew limit at SS
proc sta_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {![llength $found]} {
    error "eco_clock: no timing net for [$net getName]"
  }
  return $found
}
set slew_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} continue
  set worst 0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects [sta_net $net] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst <= $eco_clock_slew_limit} continue
  incr slew_nets
  if {[dict exists $swaps [$inst getName]]} continue
  swap $inst [format "%s at %.1f ps at SS" $worst_pin $worst]
}
puts "eco_clock: $slew_nets clock nets with a sink over $eco_clock_slew_limit ps at SS"
slacks "after swaps"

# Hold cells that the extracted timing no longer needs
proc hold_cell_name {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}
# The first driver ahead of a chain of hold cells: port, or the instance name
proc hold_chain_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![hold_cell_name $inst]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
  }
}
# Whether a chain of hold cells from this net ends on a scan input, a slice pin or a port
proc hold_chain_scan {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[hold_cell_name $inst] && [hold_chain_scan [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}
set trim [open $reports/eco_trim_cells.tsv w]
set hold_count 0
set trimmed 0
foreach inst [$block getInsts] {
  if {![hold_cell_name $inst]} continue
  incr hold_count
  set source [hold_chain_source [$inst findITerm A]]
  if {$source eq "port" || [regexp {(^|/)input\d+$} $source]} continue
  if {[hold_chain_scan [[$inst findITerm Y] getNet]]} continue
  set cell [get_cells [$inst getName]]
  set in [get_pins -of_objects $cell -filter "direction == input"]
  set out [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $in] != 1 || [llength $out] != 1} {
    error "eco_clock: hold cell [$inst getName] has [llength $in] inputs and [llength $out] outputs"
  }
  set slack [get_property $out slack_min]
  if {![string is double -strict $slack]} continue
  set delay 1e30
  foreach edge {rise fall} {
    set delay [expr {min($delay, [get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge])}]
  }
  set left [expr {$slack - $delay}]
  if {$left < $eco_trim_margin} continue
  puts $trim [format "%s\t%.1f\t%.1f\t%.1f" [$inst getName] $slack $delay $left]
  puts [format "eco_clock: %s to be trimmed, hold slack %.1f ps at FF, own delay %.1f ps, %.1f ps left" \
    [get_full_name $cell] $slack $delay $left]
  incr trimmed
}
close $trim
puts "eco_clock: $trimmed of $hold_count hold cells to be trimmed"

report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/5_6_eco_clock_max.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/5_6_eco_clock_min.rpt
foreach pin [get_pins u_slice_*/clk] {
  puts [format "eco_clock: %s now at %.1f ps" [get_full_name $pin] [late_arrival $pin]]
}

# The swaps go into a fresh copy of the input database
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $build/$input_db
set fresh_block [[$fresh getChip] getBlock]
dict for {name master} $swaps {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
puts "eco_clock: [dict size $swaps] clock buffers swapped to SLVT"
odb::write_db $fresh $build/5_6_eco_clock.odb
