# ==============================================================
# floorplan.tcl
# Top outline, slices, spine rows, fences and scan swap
# ==============================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/lsq_top/settings.tcl
source flow/common/blocks.tcl
source flow/common/fences.tcl
set build_dir $::env(BUILD_DIR)

read_verilog $build_dir/synth.v
link_design $design
read_sdc constraints/${design}_func.sdc

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# At RTL freeze synthesis gave 8,510 um2 of top cells with 16,878 flops,
# and the scan swap adds 0.0729 um2 a flop, so 9,742 um2, which needs
# 16,237 um2 of spine rows at 60%.
#
# The slice is 214.218 x 55.35 um. Its rows of slices stand 67.2 um apart
# on the 0.192 um grid where the M4 and M6 tracks of the slice and the top
# coincide, which leaves 11.85 um channels between the rows: the two
# texture channels above rows 0 and 2 and a plain one above row 1. The
# four rows span 256.95 um, and the die is 257.85 um tall and 515.70 um
# wide, 2:1. With 12 um channels beside the spine, its rows would be
# 63.288 um wide and hold the top's cells at 59.8%. The derivation is in
# the specification, section 13.
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set site_width 0.054

# --------------------------------------------------------------
# Slices
# --------------------------------------------------------------

# Slice k stands in column k / 4 (west, east) and row k % 4 (south to
# north). The west column is mirrored, so every slice faces the spine
# with its pin edge.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
        lappend slices [list [scan [$inst getName] u_slice_%d] $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]

set slice_master [[lindex $slices 0] getMaster]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set row_y0    [expr {ceil($core_margin / $slice_grid_y) * $slice_grid_y}]
set row_pitch [expr {floor(($slice_height + $channel_width_max) / $slice_grid_y) * $slice_grid_y}]
set east_x    [expr {floor(($die_width - $slice_width) / $slice_grid_x) * $slice_grid_x}]

foreach inst $slices {
    set index  [scan [$inst getName] u_slice_%d]
    set column [expr {$index / $slice_rows}]
    set row    [expr {$index % $slice_rows}]
    set x      [expr {$column == 0 ? 0.0 : $east_x}]
    set y      [expr {$row_y0 + $row * $row_pitch}]
    set orient [dict get $column_orientations [lindex {west east} $column]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# The texture channels lie above slice rows 0 and 2, a quarter of the
# height from each end. The middle of the spine carries the order logic
# that every slice reports to, the busiest vertical wiring, so the
# texture fences stay out of it.
set texture_spans {}
foreach row $texture_channels {
    set bottom [expr {$row_y0 + $row * $row_pitch + $slice_height}]
    set top    [expr {$row_y0 + ($row + 1) * $row_pitch}]
    lappend texture_spans "$bottom-$top"
}

# --------------------------------------------------------------
# Spine rows
# --------------------------------------------------------------

# Standard cells stand in the spine only. Repair adds about a third to
# its cells, and rows cut back 12 um from both columns were 82% full after
# placement. The rows therefore reach to within 6 um of each column, and
# the plain channels left carry the slices' pin wires and the vertical
# trunks of the buses that every slice receives.
set spine_x0 [expr {floor(($slice_width + $spine_channel_width) / $site_width) * $site_width}]
set spine_x1 [expr {$die_width - $spine_x0}]
set spine_sites [expr {round(($spine_x1 - $spine_x0) / $site_width)}]

# The texture wires run half the die width between their pins and the
# spine, too far for one driver, so each texture channel also gets a
# short block of rows over the middle of each column for repeaters. The
# power grid gives the block straps of its own.
set repeater_sites [expr {round($repeater_width / $site_width)}]
set repeater_x {}
foreach centre [list [expr {$slice_width / 2}] [expr {$die_width - $slice_width / 2}]] {
    lappend repeater_x [expr {round(($centre - $repeater_width / 2) / $site_width) * $site_width}]
}

foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set height [[$row getBBox] dy]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [ord::microns_to_dbu $spine_x0] $y $orient \
        HORIZONTAL $spine_sites [ord::microns_to_dbu $site_width]

    foreach span $texture_spans {
        lassign [split $span -] bottom top
        if {$y < [ord::microns_to_dbu $bottom] || $y + $height > [ord::microns_to_dbu $top]} continue
        foreach x $repeater_x side {west east} {
            odb::dbRow_create $block ${name}_$side $site [ord::microns_to_dbu $x] $y $orient \
                HORIZONTAL $repeater_sites [ord::microns_to_dbu $site_width]
        }
    }
}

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
# Texture fences
# --------------------------------------------------------------

# Both stages of each half of the texture bus are fenced where its
# channel crosses the spine, so they do not drift toward the pins.
# Repair buffers join no fence and stand outside it.
set texture_flops [lrepeat [llength $texture_spans] {}]
set texture_bits  [expr {[llength [get_ports tex_in*]] / [llength $texture_spans]}]
foreach cell [all_registers -clock $texture_clock] {
    set inst [$block findInst [get_full_name $cell]]
    set channel [expr {[scan [lindex [split [$inst getName] {[]}] 1] %d] / $texture_bits}]
    lset texture_flops $channel [concat [lindex $texture_flops $channel] [list $inst]]
}

set spine_middle [expr {($spine_x0 + $spine_x1) / 2}]
foreach span $texture_spans flops $texture_flops index {0 1} {
    lassign [split $span -] bottom top
    set row_bottom [expr {$core_margin + floor(($bottom - $core_margin) / 0.27) * 0.27}]
    set row_top    [expr {$core_margin + ceil(($top - $core_margin) / 0.27) * 0.27}]
    set half_width [expr {round($texture_fence_width / 2 / $site_width) * $site_width}]

    set region [odb::dbRegion_create $block texture_$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
        [ord::microns_to_dbu [expr {$spine_middle - $half_width}]] [ord::microns_to_dbu $row_bottom] \
        [ord::microns_to_dbu [expr {$spine_middle + $half_width}]] [ord::microns_to_dbu $row_top]
    set group [odb::dbGroup_create $region texture_$index]
    foreach inst $flops {
        $group addInst $inst
    }
    puts "floorplan: fence texture_$index holds [llength $flops] flops"

    # The channel's texture wires cross the spine rows on each side of
    # the fence, where global routing found its tightest gcells. Soft
    # blockages keep the global placer out of those rows, so the spine's
    # vertical buses pass them without pin access, and repair buffers may
    # still stand there.
    foreach {x0 x1} [list $spine_x0 [expr {$spine_middle - $half_width}] \
                         [expr {$spine_middle + $half_width}] $spine_x1] {
        set blockage [odb::dbBlockage_create $block \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu $row_bottom] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $row_top]]
        $blockage setSoft
    }
}

# The logic between the fenced stages joins their fences.
join_fence_cells internal

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

report_design_area
write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
write_verilog $build_dir/floorplan.v
