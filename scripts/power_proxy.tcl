# Power proxy of a slice database on a sign-off run's workload activity.
#
#   DB=<slice odb> SIGNOFF_DIR=<sign-off output folder of ibc_slice> \
#     openroad -no_init -exit scripts/power_proxy.tcl
#
# Reads the TT Liberty of every flavor, the database, the run's SDC, port
# loads and per-pin activity (activity/activity.tcl, power/mode.sdc and
# power/ports.sdc in SIGNOFF_DIR), estimates parasitics from placement and
# prints report_power's groups in mW. Pins that the activity does not name
# (cells added or renamed since that run) keep OpenSTA's default activity.
# It ranks variants of the flow against each other; it does not predict
# sign-off's figure, whose parasitics are extracted and whose macro power
# adds the SRAMs' own figures.
source [file dirname [info script]]/../flow/common/libs.tcl
foreach var {DB SIGNOFF_DIR} {
  if {![info exists ::env($var)]} {
    puts "power_proxy: FAIL $var is not set"
    exit 1
  }
}
set so $::env(SIGNOFF_DIR)
foreach file [list $::env(DB) $so/activity/activity.tcl $so/power/mode.sdc $so/power/ports.sdc $so/power/macro0.lib] {
  if {![file readable $file]} {
    puts "power_proxy: FAIL $file is missing"
    exit 1
  }
}
read_physical_views
foreach file [lsort [glob $asap7_dir/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $file
}
read_liberty $so/power/macro0.lib
read_db $::env(DB)
# The run's SDC and port loads are in ns and pF, the kit's wire RC in ps and fF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $so/power/mode.sdc
set_cmd_units -time ps -capacitance fF -resistance kOhm
source $asap7_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $so/power/ports.sdc
source $so/activity/activity.tcl
report_power
# design_power gives internal, switching, leakage and total for the whole
# design and then for each group, in watts.
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  puts "power_proxy: FAIL design_power gave [llength $power] figures, expected 24"
  exit 1
}
foreach group {total sequential combinational clock macro} index {0 1 2 3 4} {
  puts [format "power_proxy: %s %.3f mW" $group [expr {[lindex $power [expr {$index * 4 + 3}]] * 1e3}]]
}
