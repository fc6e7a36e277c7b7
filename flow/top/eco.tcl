# ECO on the routed and filled top: threshold-voltage swaps only, as in the slice's ECO stage.
# An LVT cell and its SLVT twin share outline and pins, so every wire stays as routed. Setup
# misses get LVT to SLVT swaps on their data paths; hold misses get SLVT to LVT swaps on theirs,
# where the cell's own setup slack allows.

set input_db 5_3_fill.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl

# Margins (ps). Sign-off read setup 14 ps worse than this extraction on run T03.
set eco_setup_margin 20
set eco_hold_margin 3
set eco_hold_setup_guard 40
set eco_slew_hold_guard 15

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# The technology LEF gives the cuts no resistance: the platform's via resistance, as in final.tcl
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/5_4_eco.spef
foreach corner $corners {
  read_spef -corner $corner $reports/5_4_eco.spef
}

proc slacks {tag} {
  puts [format "eco %s: setup WNS %.1f ps (%d endpoints below 0), hold WNS %.1f ps (%d endpoints below 0)" $tag \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [sta::endpoint_violation_count max] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min]]
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc twin {master from to} {
  if {![string match *_ASAP7_75t_$from $master]} {
    return ""
  }
  set other [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# the data-path cells of a path, endpoint first, up to its startpoint register or port
proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      break
    }
    lappend cells $inst
  }
  return [lsort -unique $cells]
}

slacks before
set routed_before [routed_nets]
set swaps [dict create]

# setup: LVT to SLVT
for {set round 1} {$round <= 6} {incr round} {
  set made 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $eco_setup_margin] {
    foreach inst [data_cells $path_end] {
      set other [twin [[$inst getMaster] getName] L SL]
      if {$other ne ""} {
        $inst swapMaster $other
        dict set swaps [$inst getName] [$other getName]
        incr made
      }
    }
  }
  puts "eco: setup round $round, $made cells to SLVT"
  if {!$made} {
    break
  }
}

# hold: SLVT to LVT, only on cells with setup to spare
for {set round 1} {$round <= 6} {incr round} {
  set made 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $eco_hold_margin] {
    foreach inst [data_cells $path_end] {
      set other [twin [[$inst getMaster] getName] SL L]
      if {$other eq ""} continue
      set pin [get_pins -quiet [$inst getName]/Y]
      if {![llength $pin] || [get_property $pin slack_max] < $eco_hold_setup_guard} continue
      $inst swapMaster $other
      dict set swaps [$inst getName] [$other getName]
      incr made
    }
  }
  puts "eco: hold round $round, $made cells to LVT"
  if {!$made} {
    break
  }
}

# slew: LVT to SLVT on the drivers of pins over the flow's limit, where hold has room. Routing
# can leave a long net slower than the global route's estimate: T05 read 328 ps at two
# pass-through registers 126 um from their input buffers, against Liberty's 320.
for {set round 1} {$round <= 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set made 0
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set other [twin [[$inst getMaster] getName] L SL]
      if {$other eq "" || [get_property $driver slack_min] < $eco_slew_hold_guard} continue
      $inst swapMaster $other
      dict set swaps [$inst getName] [$other getName]
      incr made
    }
  }
  puts "eco: slew round $round, $made drivers to SLVT"
  if {!$made} {
    break
  }
}

# After the slew report the session's slacks read wrong (setup -1,079 ps with no endpoint
# below 0 on T05, +19.1 ps in a fresh session), so the parasitics are read again.
foreach corner $corners {
  read_spef -corner $corner $reports/5_4_eco.spef
}

if {[routed_nets] != $routed_before} {
  error "eco: [expr {$routed_before - [routed_nets]}] nets lost their wires"
}
dict for {name master} $swaps {
  puts "eco: $name -> $master"
}
puts "eco: [dict size $swaps] cells swapped, no cell added or moved"
slacks after

# Hold endpoints that the swaps left short go to the delay-cell stage, with their setup slack
set short [open $reports/eco_hold_endpoints.tsv w]
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $eco_hold_margin] {
  set pin [[$path_end vertex] pin]
  if {[$pin is_top_level_port]} {
    puts "eco: hold endpoint [get_full_name $pin] is a port, left to the report"
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  puts $short [format "%s\t%s\t%.1f\t%.1f" [$inst getName] [get_property $pin lib_pin_name] \
    [expr {1e12 * [$path_end slack]}] [expr {1e12 * [get_property $pin slack_max]}]]
}
close $short
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $reports/5_4_eco_max.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $reports/5_4_eco_min.rpt

# The swaps go into a fresh copy of the filled database: extraction rewrites the router's
# patch shapes in this session's copy.
set filled [odb::dbDatabase_create]
odb::read_db $filled $build/5_3_fill.odb
set filled_block [[$filled getChip] getBlock]
dict for {name master} $swaps {
  [$filled_block findInst $name] swapMaster [$filled findMaster $master]
}
odb::write_db $filled $build/5_4_eco.odb
