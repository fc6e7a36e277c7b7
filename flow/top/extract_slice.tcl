# Netlist and SPEF of the routed slice for flat timing, extracted with the kit's rules

source [file dirname [file normalize [info script]]]/../common/libs.tcl
set out $::env(FLAT_DIR)
file mkdir $out

read_timing_views SS
read_db $::env(FLAT_SLICE_DB)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/ibc_slice.v

# The technology LEF gives the cuts no resistance, so extraction alone read the slice's clock
# insertion delay 40% short of sign-off. Each cut gets the platform's via resistance (ohms), as in
# the slice's own extraction (flow/slice/settings.tcl).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $out/ibc_slice.spef
