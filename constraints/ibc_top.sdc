# Doonerak-IBC top level, one file for the modes func, mbist and shift (ps, fF)
#
# "view" is for the timing models of this block: no case analysis, so every arc is kept, and no
# driving cell, because write_timing_model would count its delay into every arc.

if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift view}} {
  error "ibc_top.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
#
# bist_sel is timed into the slices' pin registers in func and mbist, since it changes at the start and
# end of every BIST run. Only the collar select registers behind them hold the SRAM input muxes, and
# the slice's SDC and flat timing set those by mode.
if {$mode eq "shift"} {
  # Scan shift: the chains are enabled and every clock gate is held open.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode ne "view"} {
  # Capture paths of scan and the test gating of the outputs are not timed at speed.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Boundary
set data_inputs [all_inputs -no_clocks]
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing across both levels names the register that the top alone finds, since the mean of
# every register there would count the slices' registers too.
if {[info exists ::port_reference_pin]} {
  set_propagated_clock [get_clocks clk]
  set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival clk]
}

# Every port in scan shift
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Commands and configuration packets
  set_input_delay {*}$outside -max 380 [get_ports {cmd_valid cmd_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
  set_output_delay {*}$outside -max 380 [get_ports cmd_ready]
  set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

  # Reconstructed samples
  set_input_delay {*}$outside -max 425 [get_ports {rec_valid rec_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_data[*]}]
  set_output_delay {*}$outside -max 425 [get_ports rec_ready]
  set_output_delay {*}$outside -min 0 [get_ports rec_ready]

  # Predicted rows
  set_input_delay {*}$outside -max 470 [get_ports pred_ready]
  set_input_delay {*}$outside -min 0 [get_ports pred_ready]
  set_output_delay {*}$outside -max 470 [get_ports {pred_valid pred_data[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {pred_valid pred_data[*]}]

  # Final vectors
  set_input_delay {*}$outside -max 380 [get_ports bv_ready]
  set_input_delay {*}$outside -min 0 [get_ports bv_ready]
  set_output_delay {*}$outside -max 380 [get_ports {bv_valid bv_data[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {bv_valid bv_data[*]}]

  # Register and BIST responses
  set_input_delay {*}$outside -max 380 [get_ports rsp_ready]
  set_input_delay {*}$outside -min 0 [get_ports rsp_ready]
  set_output_delay {*}$outside -max 380 [get_ports {rsp_valid rsp_data[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data[*]}]

  # Reference-return pass-through
  set_input_delay {*}$outside -max 510 [get_ports {ref_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {ref_in[*]}]
  set_output_delay {*}$outside -max 470 [get_ports {ref_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {ref_out[*]}]

  # Reset and test
  set_input_delay {*}$outside -max 380 [get_ports {rst_n scan_en test_mode scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode scan_in[*]}]
  set_output_delay {*}$outside -max 380 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}

# Scan data into the slices, in func and mbist. Each slice's scan_in pins drive only the SI pins of
# scan flops, whose next state ignores SI while their SE is 0, and SE follows scan_en, which these
# modes hold at 0. The slice's Liberty view is written without case analysis and keeps the SI setup
# arc, so at this level the path is false in these modes and true in shift. Proof on the routed
# slice: make scan-in-proof.
if {$mode in {func mbist}} {
  set_false_path -to [get_pins {u_slice_*/scan_in[*]}]
}
