# ==============================================================
# swap.tcl
# Faster flavour on the late paths of a routed level
# ==============================================================

# A swap keeps the footprint and the wires, so it is chosen on the
# routed level, timed on its extracted wires, and no cell or wire moves
# for it. Extraction drops the router's patches from the database in
# memory, so this stage writes only the list of swaps, which the finish
# stage applies to the routed database. A level without a faster flavour
# gets an empty list.

source flow/common/stage.tcl
source flow/common/eco_steps.tcl
if {[file exists flow/$design_level/eco_settings.tcl]} {
    source flow/$design_level/eco_settings.tcl
}

load_stage eco
set swaps {}
if {[read_swap_flavour]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/swap.spef
    read_spef $build_dir/swap.spef
    report_stage swap_before
    set swaps [swap_flavour_on_late_paths $swap_margin $swap_rounds $swap_share_limit $swap_hold_floor]
    puts "swap: [expr {[llength $swaps] / 2}] cells take the faster flavour"
    report_stage swap_after
}

set channel [open $build_dir/swaps.tsv w]
foreach {name master} $swaps {
    puts $channel "$name\t$master"
}
close $channel
