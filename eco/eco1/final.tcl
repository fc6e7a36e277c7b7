# Final database, DEF, netlist and SPEF of ECO 1, with the timing of the paths through its cells

set input_db 5_1_eco1.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../../flow/top/load.tcl

set eco_build $::env(ECO1_BUILD)
set reports $eco_build/reports
file mkdir $reports
global_connect

# Written before extraction, which drops the router's patches
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_build/6_final.v

# Cut resistance and extraction as in the top's final stage
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_build/6_final.spef
}

# Paths through the new cells, setup at SS and hold at FF
set eco_pins [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"]
report_checks -through $eco_pins -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/eco1_max.rpt
report_checks -through $eco_pins -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/eco1_min.rpt
set setup [get_property [lindex [find_timing_paths -through $eco_pins -path_delay max -corner SS] 0] slack]
set hold [get_property [lindex [find_timing_paths -through $eco_pins -path_delay min -corner FF] 0] slack]
puts [format "eco1: paths through the new cells, setup %.1f ps at SS, hold %.1f ps at FF" $setup $hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.rpt
source $flow_dir/figures.tcl
report_figures eco1

gui::show "source $flow_dir/picture_routed.tcl" false
