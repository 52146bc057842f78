# ==============================================================
# settings.tcl
# Slice partition settings by flow stage
# ==============================================================

set design lsq_slice

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# Outline. See the derivation in floorplan.tcl.
set core_width         249.48
set core_height        63.18
set core_margin        0.27
set target_utilization 0.62
set utilization_band   0.05

# SRAMs: upright only, pins facing a logic band, small halo
set macro_orientations {R0 MY}
set macro_halo         2.0
set logic_band         18.0

# Pins: all signal pins on the spine edge, one track apart
set pin_edge           left
set pin_layers         {M4 M6}
set pin_spacing_tracks 1

# Taps
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25.0

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

set strap_layers       {M5 M6}
set supply_pin_layer   M6

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

set place_density      0.70
set scan_chains        12
set port_buffer        BUFx2_ASAP7_75t_L

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6
