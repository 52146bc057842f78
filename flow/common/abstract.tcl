# ==============================================================
# abstract.tcl
# Block abstract and one corner's timing view
# ==============================================================

source flow/common/kit.tcl
set build_dir $::env(BUILD_DIR)
set design    $::env(LEVEL)
set corner    $::env(CORNER)
set source    $::env(ABSTRACT_FROM)

read_db $build_dir/$source.odb

# A routed block is timed on its own tree and extracted wires, so the
# constraints are read as after clock tree synthesis. A placed one keeps
# ideal clocks and estimated wires.
if {$source eq "final"} {
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $build_dir/final.spef
} else {
    read_sdc $::env(ABSTRACT_SDC)
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# The LEF does not depend on the corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
