# ==============================================================
# abstract.tcl
# Top abstract and one corner's timing view
# ==============================================================

source flow/common/kit.tcl
source flow/lsq_top/settings.tcl
source flow/common/blocks.tcl
source flow/common/eco_steps.tcl
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)

# The routed top is timed on its own tree and extracted wires, with the
# slices' timing views of the same corner.
read_db $build_dir/final.odb
read_swap_flavour
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# The LEF does not depend on the corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
