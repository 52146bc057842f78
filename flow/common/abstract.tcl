# ==============================================================
# abstract.tcl
# Block abstract and one corner's timing view
# ==============================================================

source flow/common/kit.tcl
set build_dir $::env(BUILD_DIR)
set design    $::env(LEVEL)
set corner    $::env(CORNER)

read_db $build_dir/$::env(ABSTRACT_FROM).odb
read_sdc $::env(ABSTRACT_SDC)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib

# The LEF does not depend on the corner, so the slow session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
