# Port buffers, repair and legal placement of the stitched top, with the placed timing reports

set input_db 3_3_scan_stitch.odb
source [file dirname [file normalize [info script]]]/load.tcl

set reports $build/reports
file mkdir $reports

# Repair. The resizer leaves nets under case analysis alone, so scan_en (a load on every flop) and
# test_mode are freed for repair_design, which gives them buffer trees, and held again after it.
estimate_parasitics -placement
buffer_ports
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 $test_controls
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"

# The buffers that buffer_ports put on the south outputs join the south band. Left out of its
# group, detailed placement pushed all 764 of them out above the band, so every output wire ran
# up from its register and back down to its pin, and global routing overflowed there.
set block [ord::get_db_block]
set band [$block findGroup south_band]
set die_bottom [[$block getDieArea] yMin]
set joined 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  if {[[$bterm getBBox] yMin] > $die_bottom + [ord::microns_to_dbu 1.0]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock] && ![[$driver getMaster] isSequential]
        && [$driver getGroup] eq "NULL"} {
      $band addInst $driver
      incr joined
    }
  }
}
puts "south band: $joined port buffers joined"

# Likewise the buffers on the pass-through inputs join the north band, beside their registers.
set band [$block findGroup north_band]
set joined 0
foreach bterm [$block getBTerms] {
  if {![string match {ref_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$buffer getMaster] isSequential] && [$buffer getGroup] eq "NULL"} {
      $band addInst $buffer
      incr joined
    }
  }
}
puts "north band: $joined port buffers joined"

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells join the supply nets.
global_connect

# Reports at the slow corner, with derates and uncertainty from the SDC
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_max.rpt
report_checks -path_delay max -from [get_ports pred_ready] -fields {fanout} -digits 1 > $reports/place_pred_ready.rpt
report_checks -path_delay max -from [get_ports {pred_ready bv_ready rsp_ready}] -group_path_count 12 \
  -endpoint_path_count 1 -format end >> $reports/place_pred_ready.rpt
report_checks -path_delay max -from [get_pins u_slice_*/best_*] -digits 1 > $reports/place_best_to_pick.rpt
report_checks -path_delay max -through [get_pins u_slice_*/pick_*] -digits 1 > $reports/place_pick.rpt
report_checks -path_delay max -from [get_pins u_slice_*/row_*] -digits 1 > $reports/place_row_to_pred.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_worst_slack -max
report_tns
report_design_area

# Cell count, area and SLVT share of the standard cells
set cells 0
set slvt 0
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts [format "standard cells: %d, %.1f um2, %.1f%% of the rows, SLVT %.1f%%" \
  $cells $cell_area [expr {100 * $cell_area / $row_area}] [expr {100.0 * $slvt / $cells}]]

write_db $build/3_4_place.odb
gui::show "source $flow_dir/picture.tcl" false
