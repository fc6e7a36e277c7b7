# ibc_slice constraints for the func, mbist and shift modes (ps, fF)
#
# MODE selects the sign-off mode. Without it we time "flow", which is func
# and mbist at once (collar select left free), so placement and repair see
# the paths of both full-speed modes. "view" is for the timing models of the
# top level: no case analysis, so every arc is kept, and no driving cell,
# because write_timing_model would count its delay into every arc.
set mode flow
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func mbist shift flow view}} {
  error "ibc_slice.sdc: unknown mode $mode"
}

# clk
set period [expr {$mode eq "shift" ? 10000 : 943}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# test controls
#
# The collar select registers feed the SRAM input muxes. They change only
# while every SRAM has been idle for two cycles, so func and mbist each time
# one side of the muxes. A register stores the inverse of QN.
set collar_select [get_pins -of_objects [get_cells -hierarchical *u_collar*sel_q*] -filter "direction == output"]
switch $mode {
  flow {
    # scan and clock-gate test enable off, as in func and mbist
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  func {
    # scan and clock-gate test enable off in the functional mode
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # window SRAMs driven by the functional path
    set_case_analysis 1 $collar_select
  }
  mbist {
    # scan and clock-gate test enable off while BIST runs
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # window SRAMs driven by the BIST collars
    set_case_analysis 0 $collar_select
  }
  shift {
    # shift with every clock gate open
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
}

# ports
set inputs [all_inputs -no_clocks]
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan shift at 100 MHz gives every port the same wide budget.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # Other inputs come from spine registers across a short wire, and other
  # outputs go to spine registers.
  set loop_inputs [get_ports pick_*]
  set loop_outputs [get_ports {best_* row_data*}]
  set other_inputs {}
  foreach port $inputs {
    if {![string match pick_* [get_name $port]]} {
      lappend other_inputs $port
    }
  }
  # The budgets count from the mean register arrival, but setup takes the
  # reference register at its late arrival, 22 ps after the mean on run R2,
  # and in the top the late derate of the top's tree lands on the slice's
  # launch as well, 11.5 ps on R2. Every output budget outside the slice is
  # therefore held here with an allowance on top.
  set mean_allowance 35

  set_input_delay {*}$outside -max 500 $other_inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max [expr {500 + $mean_allowance}] [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]

  # The best select, pick registers and row return in the spine need most
  # of the period.
  set_input_delay {*}$outside -max 650 $loop_inputs
  set_output_delay {*}$outside -max [expr {650 + $mean_allowance}] $loop_outputs

  # row_valid selects the spine's 168-bit row mux: the OR of the four slices'
  # valids, the wire across the spine and a buffer tree of about 170 loads,
  # 670 to 701 ps in the flat analysis of run R1.
  set_output_delay {*}$outside -max [expr {720 + $mean_allowance}] [get_ports row_valid]
}
