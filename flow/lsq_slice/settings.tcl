# ==============================================================
# settings.tcl
# Slice partition settings by flow stage
# ==============================================================

set design lsq_slice

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# Outline. See the derivation in floorplan.tcl.
set core_width         214.218
set core_height        54.81
set core_margin        0.27
set target_utilization 0.62
set utilization_band   0.05

# SRAMs: upright only, pins facing a logic band, small halo. The outline
# was set with 2 um halos. Rows within 0.5 um of the SRAMs give the fill
# hold's cells 323 um2 more room, and the SRAM pins still route clean.
set macro_orientations {R0 MY}
set macro_halo         0.5
set logic_band         18.0

# Pins: all signal pins on the spine edge, one track apart
set pin_edge           left
set pin_layers         {M4 M6}
set pin_spacing_tracks 1

# A pin at a corner draws its wire out past the outline
set pin_corner_avoidance 1.0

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
# Clock tree and repair
# --------------------------------------------------------------

set clock_wire_layer       M5
set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx12f_ASAP7_75t_L}
set clock_max_skew         30.0
set clock_cluster_size     24
set clock_cluster_diameter 40.0
set sram_master            fakeram7_64x256
set sram_clock_pin         clk

# The extracted wires read the paths to the outputs a few ps later than
# the estimates that repair works on, so repair aims 5 ps past setup.
# Hold inside a slice reads a few ps worse in flat timing than alone.
set setup_margin       5.0
set hold_margin        10.0

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M3
set routing_adjustment 0.25
set routing_faults_allowed 0
set route_iterations   64

# --------------------------------------------------------------
# Finish
# --------------------------------------------------------------

# Decap first, plain fillers for the gaps that are left
set filler_cells   {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cells {TAPCELL_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
