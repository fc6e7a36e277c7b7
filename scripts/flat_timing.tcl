# Flat timing of the routed top in one mode at one corner, with every slice copy as its own netlist and SPEF.
# Run from the project root in sta or openroad: make flat-timing (FLAT_MODE, FLAT_CORNER, FLAT_* files, FLAT_OUT).

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/libs.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set slices {u_slice_nw u_slice_ne u_slice_sw u_slice_se}
set tag ${mode}_[string tolower $corner]

# A missing input would leave a partial design that still times, so every file must be there.
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef] {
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

# Parasitics: the slice's SPEF under each instance path, then the top's
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
read_spef $top_spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  error "flat_timing: no parasitic annotation summary"
}
set listed {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (\S+)} $line -> section]} continue
  if {$section eq "unannotated" && [string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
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

# Constraints: the top's SDC in this mode, with the clock propagated through both trees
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

# Port budgets count from the mean arrival of every register here, the slices' included, which is
# not the top's own mean. So register-to-register paths are given apart from the whole.
set registers [all_registers]
set internal_setup [worst_path max -from $registers -to $registers]
set internal_hold [worst_path min -from $registers -to $registers]

puts [format "flat %s %s: setup WNS %.1f ps TNS %.3f ns (%d endpoints), hold WNS %.1f ps (%d endpoints);\
 register to register setup %s ps hold %s ps; across slices setup %s ps hold %s ps" \
  $mode $corner [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max] [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min] \
  $internal_setup $internal_hold $boundary_setup $boundary_hold]
