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

# Flow only: the slices' input budgets. The slice's constraints let data reach an input up to
# its budget after the slice's mean register arrival (pick_* 650 ps, every other input 500 ps;
# constraints/ibc_slice.sdc), but the slice's view times each pin only against the slice's own
# paths, which mostly have room to spare. The top's placement and repair therefore never saw the
# top's share: on release run R6, job_data into u_slice_nw arrived 18.2 ps after it (make
# slice-budgets), on a 200 um route of BUFx2 and BUFx3 from a register at the south edge. Here
# every slice input except clk and scan_in must arrive by its budget after the slice's clock pin
# plus the mean register arrival of the slice's own analysis, which the tree builder's view
# carries (ibc_slice_cts_ss.lib). Before the tree, the clocks are ideal and every register counts
# from the edge, so the budget counts from the edge. The output delay gives back the setup
# uncertainty, which the slice's budget already leaves to the slice, less a 10 ps margin: on R6's
# routed top this frame required job_data into u_slice_nw 1.9 ps later than the budget check does,
# which takes the clock pin's mean arrival where this takes its late one.
set budget_mode [expr {[info exists ::MODE] ? $::MODE : ([info exists ::env(MODE)] ? $::env(MODE) : "func")}]
if {$budget_mode in {func mbist}} {
  set slice_mean 0.0
  if {[info exists clock_tree_built]} {
    set in [open $slice_views/ibc_slice_cts_ss.lib]
    set text [read $in]
    close $in
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> slice_mean]} {
      error "load: no max_clock_tree_path arc in $slice_views/ibc_slice_cts_ss.lib"
    }
  }
  set period [get_property [get_clocks clk] period]
  set budgeted 0
  foreach slice [get_cells u_slice_*] {
    set slice_name [get_name $slice]
    set clock_pin [get_pins $slice_name/clk]
    foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk" || [string match scan_in* $port]} continue
      set budget [expr {[string match pick_* $port] ? 650 : 500}]
      set_output_delay -clock clk -reference_pin $clock_pin -max [expr {$period - $slice_mean - $budget - 18}] $pin
      incr budgeted
    }
  }
  puts [format "load: %d slice inputs held to their budgets, slice mean arrival %.1f ps" $budgeted $slice_mean]
}

# Flow only: a slew limit on every pin, ports and slice pins included, and a fanout limit
set_max_transition $design_max_slew [current_design]
set_max_fanout $max_fanout [current_design]

# M8 and M9 carry only the supply, but the power-grid analysis stops while they have no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists input_db]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
