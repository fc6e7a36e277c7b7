# The spliced ECO database: antennas, filler in the free sites, supply connections

set input_db 5_1_eco1_spliced.odb
set clock_tree_built 1
source [file dirname [file normalize [info script]]]/../../flow/top/load.tcl

set eco_build $::env(ECO1_BUILD)
set reports $eco_build/reports
file mkdir $reports

if {[check_antennas -report_file $reports/eco1_antennas.rpt]} {
  error "eco1: antenna violations after the ECO's route"
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $eco_build/5_1_eco1.odb
