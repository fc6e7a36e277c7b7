# The touched nets of ECO 1, routed with every other net held as fixed shapes

set input_db 5_1_eco1_held.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../../flow/top/load.tcl

set eco_build $::env(ECO1_BUILD)
set reports $eco_build/reports
file mkdir $reports

global_route -verbose
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
set markers 0
set drc_file [open $reports/eco1_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc_file
puts "eco1: touched nets routed, $markers DRC markers"
write_db $eco_build/5_1_eco1_routed.odb
