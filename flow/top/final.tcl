# Final database, DEF, netlist and SPEF of the routed top, with its timing on extracted parasitics

set input_db 5_7_eco_trim.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/load.tcl

set reports $build/reports
file mkdir $reports
global_connect

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# The technology LEF gives the cuts no resistance, so extraction alone read the slice's clock
# insertion delay 40% short of sign-off. Each cut gets the platform's via resistance (ohms), as in
# the slice's own extraction (flow/slice/settings.tcl).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules, so SS and FF read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Reports in this mode, setup at SS and hold at FF
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_max.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_clock.rpt
report_design_area > $reports/final_area.rpt
source $flow_dir/figures.tcl
report_figures final

gui::show "source $flow_dir/picture_routed.tcl" false
