# Filler, supplies and the final database, netlist and DEF
source [file dirname [info script]]/settings.tcl
open_stage $build_dir/5_3_eco.odb $slice_sdc

# Every gap in every row gets a filler, so the wells and implants run
# unbroken from tap to tap. Decap cells are left out, because added after
# routing their M1 can break spacing to the wires.
set fillers {}
foreach vt {L SL} {
  foreach name $filler_cells {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect

write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def

# pictures of the routed slice, without and with the supply grid
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/6_final.png
save_image -width 2000 $build_dir/6_final_grid.png
