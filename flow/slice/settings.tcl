# ibc_slice floorplan, scan and routing settings, read by every slice stage
source [file dirname [info script]]/../common/libs.tcl
set build_dir $::env(SLICE_BUILD)
set slice_sdc $::env(SLICE_SDC)

# floorplan
set target_utilization 0.53
set outline_aspect [expr {110.0 / 125.0}]
set sram_master fakeram_256x128
set sram_channel 12.0
set sram_halo 2.0
set tap_distance 25

# Pins on the spine (west) edge, on M4 alone. Mirrored copies land on the
# top's tracks only if every pin shares one track grid.
set pin_layers {M4}

# scan
set scan_chain_max 500

# clock tree
set min_clock_layer M4
set clock_wire_layer M5
set clock_max_slew 60
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sram_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 30

# Repair margins. Flat timing at the top reads hold inside the slice a few
# ps worse than the slice alone. Sign-off's extraction read setup 6 ps worse
# and data slews 10% higher than the global route estimate did.
set setup_margin 20
set hold_margin 15
set slew_margin 20

# Fanout limit for repair. A BUFx10 that drove the 63 select inputs of the
# row aligner reached 363 ps at FF, where the limit is 320.
set max_fanout 24

# Hold repair may use the kit's delay cells, which the platform bars with
# the other weak cells. Every input needs about 70 ps at FF, and chains of
# BUFx2 (11 ps each) crowded the spine edge until detailed routing stalled
# at 180 violations there. HB4xp67 gives 30 ps in 1.4 times the area.
set hold_cells {*/HB*xp67_ASAP7_75t_L}

# routing
set min_routing_layer M2
set max_routing_layer M6
set droute_end_iteration 64

# finishing
set filler_cells {FILLER FILLERxp5}

# The technology LEF gives the cuts no resistance, so OpenRCX alone read the
# clock insertion delay 40% short of sign-off. Before extraction each cut
# gets the platform's via resistance (ohms).
proc set_cut_resistance {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
