# ==============================================================
# blocks.tcl
# Views of the hardened partitions
# ==============================================================

# Each partition's abstract and its timing view at the corner of the
# cell libraries, from the partition's own build folder.
regexp {_(SS|TT|FF)_} [lindex $::env(CELL_LIBS) 0] -> block_corner
set block_root [file dirname $::env(BUILD_DIR)]

foreach block $hard_blocks {
    read_lef     $block_root/$block/$block.lef
    read_liberty $block_root/$block/${block}_$block_corner.lib
}
