# ==============================================================
# picture.tcl
# Layout picture of a placed DEF
# ==============================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# A level that holds hardened partitions reads their abstracts from the
# partitions' build folders, beside its own.
source flow/$::env(LEVEL)/settings.tcl
if {[info exists hard_blocks]} {
    set block_root [file dirname [file dirname $::env(LAYOUT_DEF)]]
    foreach block $hard_blocks {
        read_lef $block_root/$block/$block.lef
    }
}
read_def $::env(LAYOUT_DEF)

# Cells and SRAMs only: the supply straps and nets would hide them.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
save_image -area $area -width 2400 $::env(PICTURE)
exit
