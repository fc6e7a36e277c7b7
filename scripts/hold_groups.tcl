# Hold endpoints by group, read on a database after the clock tree and before hold repair.
# Sourced into a stage session that has the design, the SDC at FF and placement parasitics
# loaded; prints one line per group (count of endpoints under the margin, worst slack, mean
# clock arrival at the launch and capture ends) and a few typical paths of each group.
#   hold_groups <margin ps> <paths per group>

# The clock gate that a register's clock pin sits behind, or "free"
proc hg_clock_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      break
    }
  }
  if {![info exists net] || $net eq "NULL"} {
    return none
  }
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return [[$driver getInst] getName]
    }
    if {[$master isBlock]} {
      return free
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

# The clock pin of the instance behind a data pin: CLK on the kit's registers and clock gates, clk on the SRAM
proc hg_clock_pin {data_pin} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $data_pin]] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  return ""
}

proc hg_arrival {pin} {
  if {$pin eq ""} {
    return 0.0
  }
  return [get_property $pin arrival_min_rise]
}

proc hold_groups {margin per_group} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  array set count {}
  array set worst {}
  array set launch {}
  array set capture {}
  array set examples {}
  # Path ends go stale once another query runs, so their pins are read first.
  set ends {}
  foreach path $paths {
    lappend ends [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
  }
  foreach entry $ends {
    lassign $entry start end slack
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [expr {[get_property $start is_port]}]
    set end_port [expr {[get_property $end is_port]}]
    set launch_pin ""
    set capture_pin ""
    set start_gate port
    set end_gate port
    if {!$start_port} {
      set start_inst [[sta::sta_to_db_pin $start] getInst]
      set start_gate [hg_clock_gate $start_inst]
      set launch_pin $start
    }
    if {!$end_port} {
      set end_iterm [sta::sta_to_db_pin $end]
      set end_inst [$end_iterm getInst]
      set end_gate [hg_clock_gate $end_inst]
      set capture_pin [hg_clock_pin $end]
      set end_pin_name [[$end_iterm getMTerm] getName]
    }
    # group
    if {$end_port} {
      set group "register to output port"
    } elseif {[[$end_inst getMaster] isBlock]} {
      set group [expr {$start_port ? "input port to SRAM" : "register to SRAM"}]
    } elseif {[string match ICG* [[$end_inst getMaster] getName]]} {
      set group [expr {$start_port ? "input port to clock gate" : "register to clock gate"}]
    } elseif {$start_port} {
      set group "input port to register"
    } elseif {[[$start_inst getMaster] isBlock]} {
      set group "SRAM to register"
    } elseif {$end_pin_name in {SI SE}} {
      set group "register to scan input"
    } else {
      set sg [expr {$start_gate eq "free" ? "free" : "gated"}]
      set eg [expr {$end_gate eq "free" ? "free" : "gated"}]
      if {$start_gate eq $end_gate} {
        set group "register to register, same branch ($sg)"
      } else {
        set group "register to register, $sg to $eg"
      }
    }
    set l [hg_arrival $launch_pin]
    set c [hg_arrival $capture_pin]
    if {![info exists count($group)]} {
      set count($group) 0
      set worst($group) $slack
      set launch($group) 0.0
      set capture($group) 0.0
      set examples($group) {}
    }
    incr count($group)
    set worst($group) [expr {min($worst($group), $slack)}]
    set launch($group) [expr {$launch($group) + $l}]
    set capture($group) [expr {$capture($group) + $c}]
    if {[llength $examples($group)] < $per_group && ([llength $examples($group)] == 0 || rand() < 0.05)} {
      lappend examples($group) [format "%s -> %s slack %.1f launch clock %.1f capture clock %.1f (%s -> %s)" \
        $start_name $end_name $slack $l $c $start_gate $end_gate]
    }
  }
  puts [format "hold_groups: %d endpoints under %.0f ps" [llength $ends] $margin]
  foreach group [lsort [array names count]] {
    puts [format "group %-45s %6d endpoints, worst %7.1f ps, mean launch clock %6.1f ps, mean capture clock %6.1f ps" \
      "\"$group\"" $count($group) $worst($group) \
      [expr {$launch($group) / $count($group)}] [expr {$capture($group) / $count($group)}]]
    foreach line $examples($group) {
      puts "  example $line"
    }
  }
}

# Run on its own: HOLD_LEVEL slice or top, HOLD_DB the database after the clock
# tree (4_1_cts.odb), in the level's stage environment (SLICE_BUILD and
# SLICE_SDC, or TOP_BUILD and SLICE_VIEWS), timed at SS and FF as hold repair is.
if {[info exists ::env(HOLD_LEVEL)]} {
  set project [file dirname [file dirname [file normalize [info script]]]]
  set clock_tree_built 1
  if {$::env(HOLD_LEVEL) eq "slice"} {
    source $project/flow/slice/settings.tcl
    open_stage $::env(HOLD_DB) $slice_sdc {SS FF}
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    set_wire_rc -clock -layer $clock_wire_layer
  } elseif {$::env(HOLD_LEVEL) eq "top"} {
    set input_db [file tail $::env(HOLD_DB)]
    source $project/flow/top/load.tcl
  } else {
    error "hold_groups: HOLD_LEVEL is slice or top, not $::env(HOLD_LEVEL)"
  }
  estimate_parasitics -placement
  hold_groups 15 4
}
