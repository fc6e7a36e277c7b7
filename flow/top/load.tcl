# Libraries, design and constraints, read at the start of every stage

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_dir]]
source $flow_dir/../common/libs.tcl
source $flow_dir/settings.tcl

set build $::env(TOP_BUILD)
set slice_views $::env(SLICE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

# One corner (SS) until the tree is built, then SS for setup and FF for hold in one session
set corners [expr {[info exists clock_tree_built] ? $repair_corners : "SS"}]
if {[llength $corners] == 1} {
  read_timing_views $corners
  if {[info exists slice_clock_tree_view]} {
    read_liberty $slice_views/ibc_slice_cts_[string tolower $corners].lib
  } else {
    read_liberty $slice_views/ibc_slice_[string tolower $corners].lib
  }
} else {
  source $asap7_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $slice_views/ibc_slice_[string tolower $corner].lib
  }
}

# The floorplan stage starts from the netlist, with the LEFs already read.
if {[info exists input_db]} {
  read_db $build/$input_db
} else {
  read_verilog $build/1_synth.v
  link_design ibc_top
}

set_flow_rules

# Once the tree exists, the SDC propagates the clock and counts the port budgets from the registers'
# mean arrival, so the tree gets its own wire RC and parasitics before the SDC is read.
if {[info exists clock_tree_built]} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
read_sdc $project_root/constraints/ibc_top.sdc

# Flow only: a slew limit on every pin, ports and slice pins included, and a fanout limit
set_max_transition $design_max_slew [current_design]
set_max_fanout $max_fanout [current_design]

# M8 and M9 carry only the supply, but the power-grid analysis stops while they have no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists input_db]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
