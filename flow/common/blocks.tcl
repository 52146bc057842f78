# ==============================================================
# blocks.tcl
# Views of the hardened partitions
# ==============================================================

# Each partition's abstract and its timing view at each loaded corner,
# from the partition's own build folder.
set block_root [file dirname $::env(BUILD_DIR)]

foreach block $hard_blocks {
    read_lef $block_root/$block/$block.lef
    if {[llength $timing_corners] > 1} {
        foreach corner $timing_corners {
            read_liberty -corner $corner $block_root/$block/${block}_$corner.lib
        }
    } else {
        read_liberty $block_root/$block/${block}_[lindex $timing_corners 0].lib
    }
}
