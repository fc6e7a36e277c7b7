# Abstract and timing model of the slice for the top level, one corner a session
source [file dirname [info script]]/settings.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)

# The view mode has no case analysis and no driving cell, and the tree is
# built, so every arc carries the real clock insertion delay.
set ::env(MODE) view
set ::clock_tree_built 1
open_stage $build_dir/$stage.odb $slice_sdc $corner
set_wire_rc -clock -layer $clock_wire_layer

# Parasitics are extracted once routed and estimated before. Extraction
# goes through a SPEF file, which is also a hand-off view. Annotated
# straight from extract_parasitics, the same extraction read the clock
# insertion delay a third short of what the SPEF gives.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set views $build_dir/views
file mkdir $views
if {$routed} {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
  write_spef $views/ibc_slice.spef
  read_spef $views/ibc_slice.spef
} else {
  estimate_parasitics -placement
}
puts "views: $stage at $corner, [expr {$routed ? {extracted} : {estimated}}] parasitics"
puts [format "views: mean clock arrival %.1f ps" [mean_clock_arrival clk]]
report_clock_latency

write_timing_model -library_name ibc_slice_[string tolower $corner] -cell_name ibc_slice \
  $views/ibc_slice_[string tolower $corner].lib
if {$corner ne "SS"} {
  exit
}

# The abstract blocks every occupied layer over the whole slice. A version that cut the M4
# blockage back from the pin edge left the top's router with no access
# point on the slice pins (DRT-0073) in a top-level trial; this plain
# abstract routed clean there.
write_abstract_lef -bloat_occupied_layers $views/ibc_slice.lef
puts "views: abstract written"
