# navan_hash flow settings

# Floorplan, derived from the tile's size in its LEF. Tile x positions are
# multiples of 0.432 um (the site and the M5 pitch), so that the tiles' M5
# pins land on the top's tracks.
set site asap7sc7p5t
set row_height 0.27
set macro_x_step 0.432
set tile_halo 2.16
set channel 8.208
set west_margin 4.32
set edge_margin 1.08
set spine_rows 148
set strip_width 30.24
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Cells placed by script: clock muxes and phase drivers at the spine
# centre, S1 beside the PHV input pins and the delay line in the strip
set clock_cell_pattern {^u_clock_mux_|^u_phase_gen\.u_phase_}
set input_flop_pattern {^u_input_stage\.quarter\[([0-3])\]\.phv_s1\[([0-9]+)\]}
set input_control_pattern {^u_input_stage\.(lookup|cfg|cfg_write|cfg_read|read)_s1}
set delay_flop_pattern {^u_delay_line\.quarter\[([0-3])\]\.phv_(d2|d3|d4|d5|s6)\[([0-9]+)\]}
set delay_flag_pattern {^u_delay_line\.(valid|cfg|read)_(d2|d3|d4|d5)\$}
set output_flag_pattern {^u_delay_line\.phv_out_(valid|cfg)\$}
# Pitch of the S1 flops along a spine row. A flop is 1.35 um wide, and the
# rest of each slot takes its port buffer, hold buffers and decode, which
# packed at the west end left 20 pins a um2 and overflowed global routing.
set input_slot_pitch 4.32
set delay_stage_pitch 5.832

# Scan
# Each tile chain is joined to one segment of the top group on the same
# phase, with a lockup latch between them.
set tile_chains 6
set top_chains 48
set segments_per_group 12
set scan_balance 0.10
set scan_column_width 5.0
set test_control_flops 9
set lockup_cell DLLx1_ASAP7_75t_R
set sync_first_stage_pattern {_sync\.meta\$}

# Pins
set west_pin_layers {M4 M6}
set east_pin_layer M4
set north_pin_layer M7
set south_pin_layer M7
set pin_length 0.5

# Power grid
set bump_pitch 50.0
set bump_pad 20.0
set mesh_pitch 10.0

# With M8 and M9 straps of 1.6 um the routed top dropped 2.02% at the
# south-row tiles, just over its share. Wider straps lowered the drop of
# the same top in sign-off's ir, and 2.0 um is the widest that the layers
# allow.
set mesh_width 2.0

# Placement and repair
set signal_layers M2-M7
set port_buffer BUFx4_ASAP7_75t_L
set place_density 0.45
# As synthesis, but scan flops may be resized
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL*}

# Clock tree
# A trunk from the port to the muxes, a buffer chain from each tile mux to
# its tile, and the tree builder below each group mux. The branches are
# then balanced by delay buffers at the muxes.
# M7 is in the list for test_clk, whose pin is on M7 at the south edge
set clock_layers M4-M7
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_spacing 90.0
set branch_buffer BUFx12f_ASAP7_75t_L
set branch_spacing 90.0
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step 16.0
set balance_tolerance 6.0
set balance_rounds 12
set balance_step_limit 20
# S1 leads the other registers by this much at SS (ps). With 20 ps it sat
# 34 ps before the mean arrival, near the port registers' limit of 5% of
# the period, and tile 0 and 4 then needed hold buffers on the broadcast.
set input_clock_advance 0.0
# Hold margin in ps. Flat timing reads hold inside a tile a few ps worse
# than the tile's own views.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}

# Routing and fill
# Capacity kept back from the global router on M2 and M3, which moves long
# wires up to M4 and M6 (M2 has four times their resistance)
set route_adjustments {M2 0.5 M3 0.3}

# Flat timing of the routed top read hold from S1 into the tiles' S2 8.3 ps
# worse than the top did on the tile views (-9.9 against -1.6 ps at FF), so
# the ECO holds tile inputs to that and a few ps more. The cell is placed
# only where setup keeps the room given.
set eco_tile_hold_margin 12
set eco_tile_hold_cell HB1xp67_ASAP7_75t_L
set eco_setup_room 40

# Both flavours, since the filler beside a cell must share its implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Tile timing views
# Every stage reads the views that sign-off reads. The derated view at the
# slow corner carries the tile's own derate in its input checks, and the
# early view at the fast corner gives the earliest arrival at each output.
set tile_views {slow SS_derated fast FF_early}
proc read_tile_views {} {
    foreach {corner view} $::tile_views {
        read_liberty -corner $corner $::env(HASH_TILE_VIEWS)/hash_tile_$view.lib
    }
}
