# Holds the placed top and the flow settings to the floorplan and scan targets of the specification.
# Run from the project root: TOP_BUILD=build/top openroad -exit -no_init scripts/check_floorplan_top.tcl

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/top/settings.tcl
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_4_place.odb"}]
read_db $::env(TOP_BUILD)/$check_db

set block [ord::get_db_block]
set failed 0
set passed 0

proc result {name ok detail} {
  global failed passed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Targets
set target_ratio 1.3
set ratio_tolerance 0.05
set max_channel 12.0
set required_orientation {u_slice_ne R0 u_slice_nw MY u_slice_se MX u_slice_sw R180}
set top_signal_layer M7
set power_layers {M8 M9}
set west_ports {clk scan_en test_mode scan_in scan_out}

# Outline
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - $target_ratio) <= $ratio_tolerance}] \
  [format "%.3f x %.3f um, ratio %.3f (%.2f +- %.2f)" [um [$die dx]] [um [$die dy]] $ratio $target_ratio $ratio_tolerance]

# Slices: orientation, quadrant and pins on the spine edge
set box {}
dict for {name orientation} $required_orientation {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result "slice $name" 0 "missing"
    continue
  }
  set bbox [$inst getBBox]
  dict set box $name [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  result "orientation $name" [expr {[$inst getOrient] eq $orientation && [$inst isFixed]}] \
    "[$inst getOrient] [$inst getPlacementStatus], required $orientation and fixed"
}
if {[dict size $box] == 4} {
  lassign [dict get $box u_slice_nw] nw_x0 nw_y0 nw_x1 nw_y1
  lassign [dict get $box u_slice_ne] ne_x0 ne_y0 ne_x1 ne_y1
  lassign [dict get $box u_slice_sw] sw_x0 sw_y0 sw_x1 sw_y1
  lassign [dict get $box u_slice_se] se_x0 se_y0 se_x1 se_y1
  set spine_x0 [expr {max($nw_x1, $sw_x1)}]
  set spine_x1 [expr {min($ne_x0, $se_x0)}]
  set channel_y0 [expr {max($sw_y1, $se_y1)}]
  set channel_y1 [expr {min($nw_y0, $ne_y0)}]
  result quadrants [expr {$spine_x1 > $spine_x0 && $channel_y1 > $channel_y0}] \
    [format "spine %.3f um wide, channel %.3f um high" [um [expr {$spine_x1 - $spine_x0}]] [um [expr {$channel_y1 - $channel_y0}]]]
  foreach {upper lower} {u_slice_nw u_slice_sw u_slice_ne u_slice_se} {
    set gap [um [expr {[lindex [dict get $box $upper] 1] - [lindex [dict get $box $lower] 3]}]]
    result "channel $upper-$lower" [expr {$gap > 0 && $gap <= $max_channel}] [format "%.3f um (at most %.1f)" $gap $max_channel]
  }
  foreach name [dict keys $box] {
    set inst [$block findInst $name]
    lassign [dict get $box $name] x0 y0 x1 y1
    set edge [expr {$x1 <= $spine_x0 ? $x1 : $x0}]
    set off 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      incr count
      set pin [$iterm getBBox]
      if {abs([$pin xMin] - $edge) > 1000 && abs([$pin xMax] - $edge) > 1000} {
        incr off
      }
    }
    result "pins on spine edge $name" [expr {$off == 0 && $count > 0}] "$off of $count signal pins away from the spine edge"
  }
}

# Top pins: inputs north and outputs south over the spine, clock and scan west in the channel
set misplaced {}
set sides {north 0 south 0 west 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set shape [$pin getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  regsub {\[.*} $name "" base
  if {$base in $west_ports} {
    set side west
    set ok [expr {[$shape xMin] == [$die xMin] && $y > $channel_y0 && $y < $channel_y1}]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    set side north
    set ok [expr {[$shape yMax] == [$die yMax] && $x > $spine_x0 && $x < $spine_x1}]
  } else {
    set side south
    set ok [expr {[$shape yMin] == [$die yMin] && $x > $spine_x0 && $x < $spine_x1}]
  }
  dict incr sides $side
  if {!$ok} {
    lappend misplaced $name
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] \
  "north [dict get $sides north], south [dict get $sides south], west [dict get $sides west]; misplaced: [lrange $misplaced 0 9]"

# Routing layers: signals up to M7, M8 and M9 for the supply only
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_number} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires {}
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      if {!$supply && [$layer getRoutingLevel] > $top_number} {
        lappend high_wires [$net getName]
      }
      if {$supply && [$layer getName] in $power_layers} {
        dict set supply_layers [$layer getName] [$net getName] 1
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    set routed 1
  }
}

# Routed signal wires are read from the DEF written beside the database, since a net's wire
# gives no shapes in Tcl: every layer and via name above the top signal layer counts.
if {[info exists routed]} {
  set def [file rootname $::env(TOP_BUILD)/$check_db].def
  if {![file readable $def]} {
    error "check: routed database without its DEF $def"
  }
  set above {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_number} {
      lappend above [$layer getName]
    }
  }
  set handle [open $def]
  set in_nets 0
  set net_name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets} {
      regexp {^- (\S+)} $line -> net_name
      foreach name $above {
        if {[regexp "\\m$name\\M" $line]} {
          lappend high_wires $net_name
        }
      }
    }
  }
  close $handle
}
set grid_ok 1
foreach layer $power_layers {
  if {![dict exists $supply_layers $layer] || [dict size [dict get $supply_layers $layer]] < 2} {
    set grid_ok 0
  }
}
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
result "routing layers" \
  [expr {$signal_top eq $top_signal_layer && $clock_top eq $top_signal_layer && $supply_only_layers eq $power_layers
         && [llength $high_pins] == 0 && [llength [lsort -unique $high_wires]] == 0}] \
  "signal $signal_layers, clock $clock_layers, supply only $supply_only_layers; pins above $top_signal_layer: [llength $high_pins]; signal wires above: [llength [lsort -unique $high_wires]]"
result "supply layers" $grid_ok "VDD and VSS straps on $power_layers"

# Scan chains: trace each spine chain from its scan_in port through buffers to its scan_out port.
# The gate that holds a scan_out port low outside shift (an AND with scan_en and a port buffer,
# scan_stitch.tcl) is followed from its chain input A like a buffer.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set scan_gate [expr {[string match scan_out_gate_* [$inst getName]] && [string match AND2* $master]
                         && [[$iterm getMTerm] getName] eq "A"}]
    if {[regexp {^(BUF|HB)} $master] || $scan_gate} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set on_chain {}
set chain_faults {}
set lengths {}
for {set i 0} {$i < $spine_scan_chains} {incr i} {
  set port [expr {$spine_scan_port_base + $i}]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set kinds {}
  set end ""
  while {$net ne "NULL"} {
    set next ""
    foreach sink [sinks $net] {
      if {[string match "*dbBTerm*" $sink]} {
        set end [$sink getName]
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        set next [$sink getInst]
      }
    }
    if {$next eq "" || $end ne ""} break
    if {[dict exists $on_chain [$next getName]]} {
      lappend chain_faults "scan_in\[$port\] loops at [$next getName]"
      break
    }
    dict set on_chain [$next getName] $port
    dict set kinds [expr {[string match $passthru_pattern [$next getName]] ? "passthru" : "spine"}] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if {$end ne "scan_out\[$port\]"} {
    lappend chain_faults "scan_in\[$port\] ends at '$end' after $length flops"
  }
  if {$length > $max_chain_length} {
    lappend chain_faults "scan_in\[$port\] holds $length flops"
  }
  if {[dict size $kinds] > 1} {
    lappend chain_faults "scan_in\[$port\] mixes pass-through and other flops"
  }
}
set unstitched 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    incr unstitched
  }
}
result "spine chains" [expr {[llength $chain_faults] == 0 && $unstitched == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] (at most $max_chain_length), $unstitched unstitched; [lrange $chain_faults 0 4]"

# Slice chains pass straight from the top's ports to the slice pins
proc endpoint {sink} {
  if {[string match "*dbBTerm*" $sink]} {
    return [$sink getName]
  }
  return "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
}

set slice_index {u_slice_nw 0 u_slice_ne 1 u_slice_sw 2 u_slice_se 3}
set through_faults {}
set through_count 0
dict for {name k} $slice_index {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $pin -> direction bit]} continue
    incr through_count
    set port "scan_${direction}\[[expr {20 * $k + $bit}]\]"
    set net [$iterm getNet]
    if {$direction eq "out"} {
      set ends [lmap sink [expr {$net eq "NULL" ? {} : [sinks $net]}] {endpoint $sink}]
      set ok [expr {$ends eq [list $port]}]
    } else {
      set bterm [$block findBTerm $port]
      set ends [lmap sink [sinks [$bterm getNet]] {endpoint $sink}]
      set ok [expr {$ends eq [list $name/$pin]}]
    }
    if {!$ok} {
      lappend through_faults "$name/$pin: $ends"
    }
  }
}
result "slice chains" [expr {[llength $through_faults] == 0 && $through_count == 160}] \
  "$through_count slice scan pins, [llength $through_faults] not joined to their own port [lrange $through_faults 0 4]"

# Keep-out: no standard cell inside a slice or its halo
set halo [ord::microns_to_dbu $slice_halo]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  dict for {name rect} $box {
    lassign $rect x0 y0 x1 y1
    if {[$cell xMax] > $x0 - $halo && [$cell xMin] < $x1 + $halo && [$cell yMax] > $y0 - $halo && [$cell yMin] < $y1 + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
result "slice keep-out" [expr {[llength $intruders] == 0}] \
  [format "%d cells within %.2f um of a slice %s" [llength $intruders] $slice_halo [lrange $intruders 0 4]]

puts "check_floorplan_top: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
