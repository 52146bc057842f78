# ==============================================================
# floorplan.tcl
# Slice outline, SRAMs, taps and scan swap
# ==============================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/lsq_slice/settings.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $build_dir/synth.v
link_design $design
read_sdc constraints/${design}_func.sdc

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# At RTL freeze synthesis gave 4,480 um2 of cells beside the two SRAMs,
# with 7,785 flops. The scan swap adds 0.0729 um2 a flop, so 5,049 um2,
# which needs 8,143 um2 of rows at 62%. The SRAMs with their 2 um halos,
# clipped to the core at the north edge, keep out 3,538 um2 more, so the
# core is 11,681 um2.
#
# At the top the die is 2:1 and holds two columns of four slices beside the
# spine, with plain channels under 12 um between the rows and beside the
# spine. The spine takes the top's cells at 60%. Solving both together and
# rounding to rows (0.27 um) and sites (0.054 um) gives a core of 203 rows
# and 3,967 sites, 214.218 x 54.81 um, at 61.5%. The derivation and the
# top's outline are in the specification, section 13.
#
# One row of margin above and below keeps the outer rails inside the
# outline, so that slices abutting in a column do not overlap, and keeps
# the rows on the M2 track pattern. The die is then 214.218 x 55.35 um.
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $core_width $die_height] \
    -core_area [list 0 $core_margin $core_width [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------

# Both SRAMs stand upright at the east end against the north edge, each
# with its pins (west side, M4) facing logic. The store SRAM sits at the
# east edge behind its own band of at least 18 um, and the return SRAM
# faces the rest of the slice. Only the store SRAM's traffic (one 256-bit
# word in, two out) crosses the return SRAM, over it on M6 or through the
# 16 um of rows below it.
#
# The data pins fill the lower half of each SRAM's west side. Against the
# north edge they sit mid-height, so their wires spread both ways; against
# the south edge the lowest rows overflowed in global routing.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {[string match *store* [$inst getName]]} {
        set store_ram $inst
    } else {
        set return_ram $inst
    }
}

# Macro corners snap to 0.432 um in x, a multiple of the site width and
# of the M5 pitch, and to the M4 pitch in y, so the pins sit on tracks.
set grid  0.432
set width [ord::dbu_to_microns [[$store_ram getMaster] getWidth]]

set store_x  [expr {floor(($core_width - $width) / $grid) * $grid}]
set return_x [expr {floor(($store_x - 2 * $macro_halo - $logic_band - $width) / $grid) * $grid}]
set height   [ord::dbu_to_microns [[$store_ram getMaster] getHeight]]
set macro_y  [expr {floor(($core_margin + $core_height - $height) / 0.048) * 0.048}]

place_macro -macro_name [$store_ram getName]  -location [list $store_x $macro_y]  -orientation R0 -exact
place_macro -macro_name [$return_ram getName] -location [list $return_x $macro_y] -orientation R0 -exact
foreach inst [list $store_ram $return_ram] {
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------

# Rows are cut around each SRAM by its halo, which also keeps cells off.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

swap_scan_flops
tie_gates_to_scan_enable

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

report_design_area
write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
write_verilog $build_dir/floorplan.v
