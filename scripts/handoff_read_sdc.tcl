# A resolved hand-off SDC read on the top netlist in sta, as the integrator reads it, at SS

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/libs.tcl

set sdc $::env(HANDOFF_READ_SDC)
set netlist $::env(HANDOFF_TOP_NETLIST)
set spef $::env(HANDOFF_TOP_SPEF)
set slice_lib $::env(HANDOFF_SLICE_VIEWS)/ibc_slice_ss.lib
foreach file [list $sdc $netlist $spef $slice_lib] {
  if {![file readable $file]} {
    error "handoff_read_sdc: cannot read $file"
  }
}

foreach file [liberty_files SS] {
  read_liberty $file
}
read_liberty $slice_lib
read_verilog $netlist
link_design ibc_top
read_spef $spef
read_sdc $sdc

puts [format "handoff: %s on the netlist at SS, setup WNS %.1f ps, hold WNS %.1f ps" \
  [file tail $sdc] [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
