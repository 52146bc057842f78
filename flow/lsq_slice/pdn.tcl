# ==============================================================
# pdn.tcl
# Slice power grid on M1, M2, M5 and M6, and pins
# ==============================================================

source flow/common/kit.tcl
source flow/lsq_slice/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------

# Rails on M1 and M2 follow the rows. Straps run on M5 (vertical) and M6
# (horizontal), and the M6 straps are the slice's supply pins, which the
# top joins from M7. The M5 straps stand 2.7 um apart, half the M6
# pitch, because the thin rails between them set most of the slice's own
# drop, and M5 has tracks to spare in the slice.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------

# The SRAM's supply pins are M4 bars across its width. M5 straps pass
# over it, since it blocks M1 to M4 only, and drop vias onto the bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient $macro_orientations \
    -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Every signal pin stands on the west (spine) edge, on M4 and M6 tracks
# next to each other. The top mirrors the west column of slices, so the
# same abstract serves all eight. Pins are placed once the grid stands,
# because an M6 pin under a supply strap has no access for the router.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
place_pins -hor_layers $pin_layers -ver_layers M5 \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -corner_avoidance $pin_corner_avoidance \
    -exclude top:* -exclude bottom:* -exclude right:*

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
