# ==============================================================
# settings.tcl
# Top level settings by flow stage
# ==============================================================

set design               lsq_top

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# Outline. See the derivation in floorplan.tcl.
set die_width            515.7
set die_height           257.85
set core_margin          0.27
set target_utilization   0.60
set utilization_band     0.05

# Slices: two columns of four against the spine
set hard_blocks          {lsq_slice}
set slice_rows           4
set column_orientations  {west MY east R0}
set slice_grid_x         0.054
set slice_grid_y         0.192
set macro_orientations   {R0 MY}
set macro_halo           1.0

# Channels: texture channels above slice rows 0 and 2, plain
# channels above row 1 and beside the spine, repeater rows in the
# texture channels. The channels beside the spine are narrower than the
# limit, so the spine's rows have room for the cells that repair adds.
# The texture fences are wide enough to spread the fab_clk leaf buffers
# that line their edges, which would otherwise make the spine's hottest
# rails.
set channel_width_max    12.0
set spine_channel_width  6.0
set texture_channels     {0 2}
set texture_fence_width  54.0
set repeater_width       21.6

# Pins by port name and edge, on the layers of their edge. The groups
# of an edge in the spine follow each other from west to east, each
# with a share of the span for its count of pins, in name order.
set pin_sides {
    {req_*}                                  bottom spine
    {core_clk fab_clk core_rst_n scan_*}     bottom spine
    {ret_*}                                  bottom spine
    {l1_req_*}                               top    spine
    {l1_rsp_*}                               top    spine
    {tex_in*}                                left   texture
    {tex_out*}                               right  texture
}
set edge_layers          {bottom {M5 M7} top {M5 M7} left {M4 M6} right {M4 M6}}
set pin_spacing_tracks   1
# Spine pins take their places in runs of this many, in group and name order, for bus order
set pin_run              16

# Taps
set tap_cell             TAPCELL_ASAP7_75t_L
set tap_distance         25.0

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

set strap_layers         {M1 M2 M7 M8 M9}
set supply_pin_layer     M9
set supply_layer_limit   M9
set bump_map             power/bumps.csv

# M7 straps over the spine and the repeater rows, by longest rail run
set m7_width             0.160
set m7_spacing           0.192
set spine_rail_run       10.8
set spine_strap_gap      5.0
set repeater_rail_run    5.4
set repeater_strap_gap   2.7

# M8 and M9, supply only
set m8_width             1.6
set m8_pitch             5.4
set m9_width             1.6
set m9_spacing           1.6
set m9_straps            3
set m9_strap_step        4.0

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

set place_density        0.70
set port_buffer          BUFx2_ASAP7_75t_L
set texture_clock        fab_clk
set texture_scan_chains  1

# Port registers, derived in the specification, section 13.1
# Cells that end a port's path, and cells that it passes through
set register_cells       {SDF* DFF* ICG*}
set repeater_cells       {BUF* INV* HB*}
# Farthest a group's first registers stand from their pins (um), set by the L1 ready inputs
set port_distance        {req_* 40.0 ret_* 40.0 l1_req_* 40.0 l1_rsp_* 40.0 tex_* 290.0}
# Registers farther after global placement are moved, half the limit to leave room for legalization
set port_pull_distance   20.0
# Share of a slot that a moved register fills, leaving room for port buffers and hold cells
set port_register_fill   0.5

# Copies of a register for each row of slices, or for each slice, stand beside those slices' pins
set row_copy_pattern     {*gen_row\[%d\]*}
set slice_copy_pattern   {*gen_slice\[%d\]*}

# --------------------------------------------------------------
# Clock trees and repair
# --------------------------------------------------------------

# The slices' clock pins are sinks with the insertion delay of their
# timing views, so the tree reaches them that much earlier.
set clock_wire_layer       M5
set clock_root_buffer      BUFx24_ASAP7_75t_L
set clock_buffers          {BUFx12f_ASAP7_75t_L}
set clock_max_skew         30.0
set clock_cluster_size     24
set clock_cluster_diameter 40.0
# Only the root nets of the tree get double spacing. With the upper half
# of its levels spaced, the spine's global route overflowed by 11,732
# tracks, against 7,783.
set clock_ndr_levels       root_only
set sram_master            fakeram7_64x256
set sram_clock_pin         clk

set setup_margin         0.0
# The slices' fast views read their outputs' clock-to-output about 5 ps
# slower than the sign-off's extraction, and flat timing reads hold 4 to
# 6 ps worse than the level alone, so the top repairs hold to 10 ps.
set hold_margin          10.0

# The ports' inputs may change as soon as the clock reaches the mean
# register (minimum input delay 0), while the port registers read the
# late side of a tree of about 420 ps at SS. Each of some 900 input bits
# then needs 50 to 90 ps of delay near the pins, which plain buffers gave
# with about 6,300 cells there. Hold repair may use the delay cells.
set hold_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
                          HB4xp67_ASAP7_75t_L}

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

set min_routing_layer    M2
set max_routing_layer    M7
set min_clock_layer      M3
set signal_layer_limit   M7
# Capacity held back for pin access and vias, by layer. Spine cells
# have their pins on M1 and M2, and the slice pins stand on M4 and M6,
# so M5 and M7 carry only through wires and give up little. The M7
# straps are blockages of their own and are not counted here.
set routing_adjustment   {M2 0.25 M3 0.20 M4 0.20 M5 0.10 M6 0.15 M7 0.05}
set route_iterations     64

# The spine's global route keeps some overflow once the clock tree is
# built, which the detailed router then clears. The stages go on with
# overflow and router faults rather than stopping, so that the level
# reaches GDS and its sign-off run lists every fault. CI fails on router
# faults unless the pending list names them.
set routing_faults_allowed 1

# --------------------------------------------------------------
# Finish
# --------------------------------------------------------------

# Decap first, plain fillers for the gaps that are left
set filler_cells   {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set physical_cells {TAPCELL_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
