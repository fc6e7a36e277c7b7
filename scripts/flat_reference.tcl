# The register that the top's own port budgets count from, found as sign-off finds it: the top's
# netlist and SPEF with the slices as their Liberty views, in one mode at one corner.

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/common/libs.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_VIEW)] {
  if {![file readable $file] || [file size $file] == 0} {
    error "flat_reference: cannot read $file"
  }
}
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_liberty $::env(FLAT_SLICE_VIEW)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ibc_top
read_spef $::env(FLAT_TOP_SPEF)

set ::MODE $mode
set ::clock_tree_built 1
read_sdc $project_root/constraints/ibc_top.sdc
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  error "flat_reference: [llength $chosen] reference registers chosen for clk"
}
puts "flat_reference: $mode $corner [string range [lindex $chosen 0] 4 end]"
