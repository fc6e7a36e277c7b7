# Flat timing and clock tree slew of the routed top in one mode at one corner, with every slice copy as its own netlist and SPEF.
# Run from the project root in sta or openroad: make flat-timing (FLAT_MODE, FLAT_CORNER, FLAT_* files, FLAT_OUT).

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/libs.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set stitched_spef $::env(FLAT_STITCHED_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}
set tag ${mode}_[string tolower $corner]

# A missing input would leave a partial design that still times, so every file must be there.
foreach file [list $top_netlist $stitched_spef $slice_netlist $slice_spef] {
  if {![file readable $file] || [file size $file] == 0} {
    error "flat_timing: cannot read $file"
  }
}
file mkdir $out

# Netlists. The slice's Liberty view is not read, so each copy links to the slice's own netlist.
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design ibc_top
foreach slice $slices {
  set cell [get_cells $slice]
  if {[get_property $cell ref_name] ne "ibc_slice" || [get_property $cell is_hierarchical] != 1} {
    error "flat_timing: $slice did not link to the slice netlist"
  }
}
set leaf_count [llength [get_cells -hierarchical -filter "is_hierarchical == 0"]]
puts "flat_timing: $leaf_count leaf instances"

# Parasitics: the slice's SPEF under each instance path, then the top's with the slice port nets
# joined in (scripts/stitch_spef.py). The reader files a network under the top net, so a plain top
# SPEF read last would replace the slice part of every boundary net and drop its slice driver.
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
read_spef $stitched_spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  error "flat_timing: no parasitic annotation summary"
}
set listed {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (\S+)} $line -> section]} continue
  if {[string trim $line] eq ""} continue
  if {$section eq "unannotated"} {
    lappend listed [string trim $line]
  } elseif {$section eq "partially" && [regexp {^ (\S+)$} $line -> driver]} {
    lappend partial [string map {\\ ""} $driver]
  }
}
if {[llength $partial] != $partial_count} {
  error "flat_timing: $partial_count partially annotated drivers counted, [llength $partial] listed"
}

# Drivers without a load (unread inputs, the tree builder's dummy loads) have no wire to annotate.
set unannotated {}
foreach name $listed {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "flat_timing: [llength $unannotated] loaded drivers without parasitics, [lrange $unannotated 0 4]"
}
puts "flat_timing: parasitics on every loaded driver ($count unloaded drivers without)"

# Boundary sample: the wire seen from the driver of each copy's clock and of a few outputs and inputs.
# Every driver must reach all its loads through the network, the slice's own loads included. The
# annotation report escapes the dividers in flat names and report_net does not, so both are compared bare.
set boundary_ports {clk row_data[0] row_data[72] row_data[167] best_cost[0] best_vec[22] wr_data[0] job_data[50]}
set boundary_failed {}
set sample [open $out/${tag}_boundary_nets.rpt w]
puts $sample [format "%-28s %-44s %10s" net driver "wire fF"]
foreach slice $slices {
  foreach port $boundary_ports {
    sta::redirect_string_begin
    report_net -digits 4 $slice/$port
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> wire_low wire_high]
        || ![regexp {Driver pins\n (\S+) } $report -> driver]} {
      close $sample
      error "flat_timing: no wire capacitance or driver in report_net of $slice/$port"
    }
    set wire_cap [expr {max($wire_low, $wire_high eq "" ? 0.0 : $wire_high)}]
    puts $sample [format "%-28s %-44s %10.4f" $slice/$port $driver $wire_cap]
    if {$wire_cap <= 0.0 || $driver in $partial} {
      lappend boundary_failed "$slice/$port ($driver, $wire_cap fF)"
    }
  }
}
close $sample
if {[llength $boundary_failed]} {
  puts "flat_timing: [llength $boundary_failed] of [expr {[llength $slices] * [llength $boundary_ports]}]\
 sampled boundary nets lack wire or loads in their driver's network, [lrange $boundary_failed 0 4]"
}
if {$partial_count} {
  puts "flat_timing: $partial_count drivers whose network misses some loads, [lrange $partial 0 4]"
}
if {[llength $boundary_failed] || $partial_count} {
  error "flat_timing: boundary parasitics incomplete, see $out/${tag}_boundary_nets.rpt"
}
puts "flat_timing: [llength $slices] copies x [llength $boundary_ports] boundary nets carry wire from their drivers"

# Constraints: the top's SDC in this mode, with the clock propagated through both trees, and the
# port budgets counted from the register that the top's own analysis chose (scripts/flat_reference.tcl)
set reference_file $::env(FLAT_REFERENCE)
if {![file readable $reference_file]
    || ![regexp -line "^flat_reference: $mode $corner (\\S+)\$" [read [open $reference_file]] -> reference]} {
  error "flat_timing: no reference register for $mode $corner in $reference_file"
}
set ::port_reference_pin [string map {\[ \\\[ \] \\\]} $reference]
if {[llength [get_pins -quiet $::port_reference_pin]] != 1} {
  error "flat_timing: reference register pin $reference not found"
}
puts "flat_timing: port budgets from $reference"
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $project_root/constraints/ibc_top.sdc

# The SDC's false path to the slices' scan inputs in func and mbist ends on the slice view's pins.
# Here they are hierarchical pins, which end no path, so the same paths are named through them.
if {$mode ne "shift"} {
  set_false_path -through [get_pins {u_slice_*/scan_in[*]}]
}

# Inside the slices, the slice's own mode rules: the collar select registers hold the SRAM input
# muxes (QN is 1 in func, 0 in mbist), and the SRAMs, which have a typical view only, get 10%.
set collar_select [get_pins -of_objects [get_cells -hierarchical *u_collar*sel_q*] -filter "direction == output"]
if {[llength $collar_select] != 4 * [llength $slices]} {
  error "flat_timing: [llength $collar_select] collar select outputs, one for each of the 16 SRAMs expected"
}
if {$mode eq "func"} {
  set_case_analysis 1 $collar_select
} elseif {$mode eq "mbist"} {
  set_case_analysis 0 $collar_select
}
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave the
# gated registers untimed in shift. The gates are open in shift, so test_mode is left free there.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Clock tree slew in each slice copy and the spine
if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
  error "flat_timing: time unit is not ps"
}
set parts [concat $slices spine]
foreach part $parts {
  set tree_pins($part) {}
}
foreach pin [get_fanout -from [get_property [get_clocks clk] sources] -flat] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    error "flat_timing: no clock slew at $name, read '$slew'"
  }
  set part [lindex [split $name /] 0]
  if {$part ni $slices} {
    set part spine
  }
  lappend tree_pins($part) [list $name $slew]
}

# The fanout stops at register clock pins, so a register missing from it has lost its clock.
set tree_names {}
foreach part $parts {
  foreach entry $tree_pins($part) {
    dict set tree_names [lindex $entry 0] 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $tree_names [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  error "flat_timing: [llength $unclocked] register clock pins outside the clock tree, [lrange $unclocked 0 4]"
}

# The specification's 60 ps limit holds at TT. SS and FF print their figures only.
set slew_limit 60.0
set over_limit 0
set slew_report [open $out/${tag}_clock_slew.rpt w]
puts $slew_report [format "%-12s %-72s %8s" part pin "slew ps"]
foreach part $parts {
  set sorted [lsort -real -decreasing -index 1 $tree_pins($part)]
  if {![llength $sorted]} {
    close $slew_report
    error "flat_timing: no clock tree pins in $part"
  }
  set part_over 0
  foreach entry $sorted {
    lassign $entry name slew
    if {$slew <= $slew_limit} break
    puts $slew_report [format "%-12s %-72s %8.1f" $part $name $slew]
    incr part_over
  }
  lassign [lindex $sorted 0] worst_pin worst_slew
  puts [format "flat_clock_slew: %s %s %-10s %6d pins, worst %s %.1f ps, %d above %.0f ps" \
    $mode $corner $part [llength $sorted] $worst_pin $worst_slew $part_over $slew_limit]
  incr over_limit $part_over
}
close $slew_report
if {$corner ne "TT"} {
  puts "flat_clock_slew: read $mode $corner"
} else {
  puts [format "flat_clock_slew: %s %s %s, %d pins above %.0f ps" \
    [expr {$over_limit ? {FAIL} : {PASS}}] $mode $corner $over_limit $slew_limit]
}

# TT is read for the clock tree slew only
if {$corner eq "TT"} {
  exit
}

# Worst paths of the whole design, and of the paths that cross a slice boundary
set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -fields $fields -digits 1 > $out/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -fields $fields -digits 1 > $out/${tag}_hold.rpt
set boundary [get_pins -of_objects [get_cells $slices] -filter "name != clk"]
report_checks -path_delay min -through $boundary -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 1 \
  > $out/${tag}_boundary_hold.rpt
report_checks -path_delay max -through $boundary -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 1 \
  > $out/${tag}_boundary_setup.rpt

# The paths that find_timing_paths returns live only until its next call, so each is read at once.
proc worst_path {min_max args} {
  set paths [find_timing_paths -path_delay $min_max {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.1f" [expr {1e12 * [[lindex $paths 0] slack]}]]
}
set boundary_setup [worst_path max -through $boundary]
set boundary_hold [worst_path min -through $boundary]

# Register-to-register paths, apart from the port paths
set registers [all_registers]
set internal_setup [worst_path max -from $registers -to $registers]
set internal_hold [worst_path min -from $registers -to $registers]

puts [format "flat %s %s: setup WNS %.1f ps TNS %.3f ns (%d endpoints), hold WNS %.1f ps (%d endpoints);\
 register to register setup %s ps hold %s ps; across slices setup %s ps hold %s ps" \
  $mode $corner [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max] [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min] \
  $internal_setup $internal_hold $boundary_setup $boundary_hold]

# Verdict: every path of this mode at this corner, ports included, meets setup and hold
set met [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}]
puts "flat_timing: [expr {$met ? {PASS} : {FAIL}}] $mode $corner"
