# ECO on the routed top: the hold cells that the clock ECO stage listed come out. Each cell's
# load goes back onto its input net, which alone loses its wires; the router then routes it.
#
# The router's own checker reads about 336 markers on the untouched routed top (end-of-line
# keep-out, spacing and corner spacing in the spine, with and without filler, run E1), most of
# them at its tiles' edges, which sign-off's routing check leaves out. Left to run its full
# count of passes, the router works on those for hours (12 minutes a pass, 340 and then 325
# markers on run T14). Two passes route the new wires; the markers that the router
# still reads are written to the report and counted here, and sign-off's routing check judges
# the database.

set input_db 5_6_eco_clock.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl

set eco_trim_route_passes 1

set block [ord::get_db_block]
set reports $build/reports
set cells {}
set list_file [open $reports/eco_trim_cells.tsv]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] eq ""} continue
  lappend cells [lindex [split $line \t] 0]
}
close $list_file
puts "eco_trim: [llength $cells] hold cells to take out"

if {![llength $cells]} {
  write_db $build/5_7_eco_trim.odb
  exit
}

remove_fillers
global_route -start_incremental
set rerouted {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_trim: no cell $name"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "eco_trim: $name is not connected on both sides"
  }
  if {[llength [$out_net getBTerms]]} {
    error "eco_trim: $name drives a port"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
  lappend rerouted $in_net
  puts "eco_trim: $name out, [llength $loads] load onto [$in_net getName]"
}
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/eco_trim_drc.rpt -droute_end_iter $eco_trim_route_passes -verbose 1
if {[check_antennas -report_file $reports/eco_trim_antennas.rpt]} {
  error "eco_trim: antenna violations after detailed route"
}
foreach net $rerouted {
  if {[$net getWire] eq "NULL"} {
    error "eco_trim: [$net getName] not routed"
  }
}
set markers 0
set drc_file [open $reports/eco_trim_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc_file
puts "eco_trim: [llength $cells] hold cells out, [llength $rerouted] nets routed again, the router reads $markers markers (judged by sign-off's routing check)"

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/5_7_eco_trim.odb
