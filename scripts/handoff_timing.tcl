# Liberty view (HANDOFF_MODE=view) or resolved SDC (func, mbist, shift) of the routed ibc_top, one corner a session

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/libs.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set top_db $::env(HANDOFF_TOP_DB)
set top_spef $::env(HANDOFF_TOP_SPEF)
set slice_lib $::env(HANDOFF_SLICE_VIEWS)/ibc_slice_[string tolower $corner].lib
set sdc $::env(HANDOFF_SDC)
foreach file [list $top_db $top_spef $slice_lib $sdc] {
  if {![file readable $file]} {
    error "handoff: cannot read $file"
  }
}
file mkdir $out

# One corner only, and parasitics from the SPEF alone, in a session that runs no extraction
read_timing_views $corner
read_liberty $slice_lib
read_db $top_db
if {[llength [sta::scenes]] != 1} {
  error "handoff: [llength [sta::scenes]] corners loaded, the views need exactly one"
}
set ::MODE $mode
set ::clock_tree_built 1

# The constraints as the session holds them, with the port budgets counted from the mean
# register arrival on the extracted parasitics
if {$mode ne "view"} {
  read_spef $top_spef
  read_sdc $sdc
  set resolved $out/ibc_top_$mode.sdc
  write_sdc -no_timestamp $resolved
  puts "handoff: $resolved written at $corner"
  exit
}

# The view mode must leave every arc in and no driver in front of the inputs.
read_sdc $sdc
set scratch [file join $out ibc_top_view_[string tolower $corner].sdc]
write_sdc -no_timestamp $scratch
set handle [open $scratch]
set text [read $handle]
close $handle
file delete $scratch
foreach command {set_driving_cell set_drive set_case_analysis} {
  if {[regexp -line "^$command .*" $text line]} {
    error "handoff: $sdc in mode view still has $line"
  }
}

# The SDC's mean arrival is a timing query. The SPEF is read after it and the model is written
# before any other, because after a query every output arc came out with the SDC's output load
# counted twice, 22 to 27 ps too long at SS on the database of run T04.
read_spef $top_spef
set library ibc_top_[string tolower $corner]
write_timing_model -library_name $library -cell_name ibc_top $out/$library.lib
puts "handoff: $out/$library.lib written"
