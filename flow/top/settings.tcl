# Settings of the top-level flow, by stage

# Floorplan. The margin between die and core keeps the supply straps clear of the edge pins.
# The spine is 60 um rather than the planned 50, because at 50 um global routing overflowed by
# about 11,000 tracks at placement, all in the south 40 um where the pass-through, the output
# registers and the south pins meet. At 60 um it was under 1,000 there.
set spine_width 60.0
set channel_height 10.8
set die_margin 1.08
set slice_halo 2.16

# Slices: every slice has its pins on its own west edge, which faces the spine
set slice_orientation {
  u_slice_ne R0
  u_slice_nw MY
  u_slice_se MX
  u_slice_sw R180
}

# Pins
set north_layers {M5 M7}
set south_layers {M5 M7}
set west_layers {M4 M6}
set pin_edge_margin 0.5
set spine_track_step 2
# The channel is too short for 195 pins on every second track.
set west_track_step 1

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_only_layers {M8 M9}
# Global routing keeps 15% of every layer back, not the platform's 25%, which left the south band
# of the spine overflowing on M3 and M5.
set route_adjustment 0.15

# Power grid: layer, width, spacing, pitch, offset (um)
set rail_width 0.018
set strap_table {
  M5 0.12  0.072 2.16 1.50
  M6 0.288 0.096 4.32 1.504
  M7 0.544 0.096 10.8 2.70
  M8 1.6   0.4   21.6 5.40
  M9 1.6   0.4   21.6 5.40
}

# Placement
set place_density 0.55
set band_height 20.0
set north_band_cells {u_passthru/north_stage*}
set south_band_cells {
  u_passthru/south_stage*
  u_pred_return/pred_data* u_pred_return/pred_valid_reg*
  u_job_ctrl/bv_data* u_job_ctrl/bv_valid_reg*
  u_cmd_decode/rsp_data* u_cmd_decode/rsp_valid_reg*
}

# Clock tree, estimated with M5's wire RC since it runs on M4 to M7
set clock_wire_layer M5
# The tree is built to 45 ps: built to the 60 ps limit, 12 leaf pins read 70 ps at TT after routing.
set clock_max_slew 45
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 20
set clock_leaf_reach 15

# Repair after the tree: setup at SS, hold at FF
set repair_corners {SS FF}
# Input hold at sign-off came 9 to 15 ps short of the flow's estimate with a 5 ps margin. With
# a 20 ps margin and BUFx2 chains, hold repair added 8,987 buffers and global routing overflowed
# by 764 in the spine; the kit's delay cells (HB4xp67 gives 30 ps in 1.4 times a BUFx2's area),
# which the platform bars with the other weak cells, are freed for hold repair.
set hold_margin 15
set hold_cells {*/HB*xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# Design rules. Output ports and the slice pins have no slew limit in Liberty, so a wire into
# them went unbuffered (1.3 ns of slew at a slice's scan input after routing). The flow puts a
# limit on every pin; sign-off's SDC is not touched. Slew and capacitance get a margin, since
# extracted slews read up to 10% above the global route's estimate.
set design_max_slew 250
set slew_margin 20
set max_fanout 24

# Fill without decaps, since decaps added after routing can break spacing to the wires. Each
# Vt flavor has its own fillers, so that every gap continues the implant beside it.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Scan
set spine_scan_chains 16
set max_chain_length 500
set spine_scan_port_base 80
set passthru_pattern "*u_passthru*"
