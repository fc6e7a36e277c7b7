# ECO on the routed top: a delay cell in front of each hold endpoint that the threshold swaps left
# short. Only the new cells move, and only the nets that they split lose their wires, so the router
# keeps every other wire and its patches.

set input_db 5_4_eco.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl

# Delay cells by the hold time needed (ps), and the setup slack that an endpoint must keep
set eco_delay_cells {8 HB1xp67_ASAP7_75t_L 16 HB2xp67_ASAP7_75t_L 24 HB3xp67_ASAP7_75t_L 1000 HB4xp67_ASAP7_75t_L}
set eco_setup_guard 60

set block [ord::get_db_block]
set reports $build/reports
set endpoints {}
set list_file [open $reports/eco_hold_endpoints.tsv]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] eq ""} continue
  lappend endpoints [split $line \t]
}
close $list_file
puts "eco_hold: [llength $endpoints] hold endpoints below the margin"

if {![llength $endpoints]} {
  write_db $build/5_5_eco_hold.odb
  exit
}

# Delay cells, each placed on its endpoint's register and split off its net
remove_fillers
global_route -start_incremental
set eco_hold_margin 3
set added {}
set split_nets {}
foreach endpoint $endpoints {
  lassign $endpoint inst_name term hold setup
  set pin_name $inst_name/$term
  set need [expr {$eco_hold_margin - $hold}]
  set cell ""
  foreach {limit name} $eco_delay_cells {
    if {$need <= $limit} {
      set cell $name
      break
    }
  }
  if {$setup < $eco_setup_guard + $need} {
    puts "eco_hold: $pin_name left, setup slack $setup ps"
    continue
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  set index [llength $added]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_hold_$index]
  set new_net [odb::dbNet_create $block eco_hold_net_$index]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  lappend split_nets $net $new_net
  puts "eco_hold: $pin_name hold $hold ps, $cell"
}

# Legal sites for the new cells only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Only the split nets are routed again
foreach net $split_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_hold_drc.rpt -verbose 1
if {[check_antennas -report_file $reports/eco_hold_antennas.rpt]} {
  error "eco_hold: antenna violations after detailed route"
}
set markers 0
set drc_file [open $reports/eco_hold_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc_file
puts "eco_hold: [llength $added] delay cells, [llength $split_nets] nets routed again, $markers DRC markers"

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build/5_5_eco_hold.odb
