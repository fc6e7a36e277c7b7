# The nets to route of ECO 1, in a session of their own read from DEF, with every other net held
# as special wiring. Routed from the database, the router crashed after its last pass (double
# free), before the result could be written.

source [file dirname [file normalize [info script]]]/../../flow/common/libs.tcl
source [file dirname [file normalize [info script]]]/../../flow/top/settings.tcl

set eco_build $::env(ECO1_BUILD)
set reports $eco_build/reports
file mkdir $reports

read_physical_views
read_lef $::env(SLICE_VIEWS)/ibc_slice.lef
read_def $eco_build/5_1_eco1_held.def
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -verbose
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter 12 -verbose 1
set markers 0
set drc_file [open $reports/eco1_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc_file
puts "eco1: nets routed, $markers DRC markers"
write_def $eco_build/5_1_eco1_routed.def
