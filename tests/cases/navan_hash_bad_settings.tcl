# navan_hash flow settings off target, for the check's own failure test

# Floorplan
set channel 12.096
set tile_halo 2.16

# Scan
set top_chains 52
set scan_balance 0.20
set test_control_flops 11

# Pins
set west_pin_layers {M4 M6}
set east_pin_layer M8
set north_pin_layer M7
set south_pin_layer M7

# Placement and repair
set signal_layers M2-M8
set clock_layers M4-M7
