# ==============================================================
# slice_period.tcl
# ECO on the routed slice: the faster flavour on its late inner paths
# ==============================================================

# The slice's timing view gives the top the worst register-to-register
# path of the slice, as the flow's own timer reads it on the extracted
# wires, as the minimum period at the slice's clock pin. On the routed
# slice that make builds, one path into the dependency matrix misses by
# 1.3 ps, so the view asks for 834.6 ps against the 833.3 ps period.
#
# This ECO reads that routed slice with its extracted wires and gives
# each LVT cell on the worst path to every register-to-register endpoint
# under the margin its SLVT twin, as the top's swap stage does. A twin has
# its cell's footprint, pins and blockages, so no cell, fill cell or wire
# moves, and the extracted wires stay as they were. Paths from the
# slice's inputs and to its outputs are left out of the choice, so that
# the views' port arcs, against which the top was laid out, stay as they
# are unless a cell also lies on a port path. A swap that takes the hold
# slack through its cell below the floor, or below what it was if that
# was lower, is taken back. Clock network cells keep LVT.
#
# The result stands in ECO_DIR: database, DEF, netlist, constraints,
# parasitics, the list of swaps and the stage reports. make eco-slice runs
# it and writes the views and GDS beside it.

source flow/common/stage.tcl
source flow/common/eco_steps.tcl
set eco_dir $::env(ECO_DIR)

set swap_suffixes    {_ASAP7_75t_L _ASAP7_75t_SL}
set swap_margin      5.0
set swap_rounds      20
set swap_share_limit 0.05
set swap_hold_floor  6.0

load_stage final
if {![read_swap_flavour]} {
    error "eco: the faster flavour's views are not given"
}
read_spef $build_dir/final.spef
set routed_dir $build_dir
set build_dir  $eco_dir
report_stage eco_before

# --------------------------------------------------------------
# Swaps on the inner paths
# --------------------------------------------------------------

set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
puts [format "eco: worst inner setup %.2f ps at SS, hold %.2f ps at FF" \
          [worst_slack_at SS max] [worst_slack_at FF min]]
set swaps [swap_flavour_on_late_paths $swap_margin $swap_rounds $swap_share_limit $swap_hold_floor]
puts [format "eco: %d cells take the faster flavour; worst inner setup %.2f ps at SS, hold %.2f ps at FF" \
          [expr {[llength $swaps] / 2}] [worst_slack_at SS max] [worst_slack_at FF min]]
if {[worst_slack_at SS max] < 0} {
    error "eco: an inner path still misses setup"
}
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]

set channel [open $eco_dir/swaps.tsv w]
foreach {name master} $swaps {
    puts $channel "$name\t$master"
}
close $channel

# --------------------------------------------------------------
# Hand-off files
# --------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# the layout is written first.
write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $physical_cells $eco_dir/final.v
write_sdc $eco_dir/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read, so it is read again with the wires.
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

report_clock_skew > $eco_dir/final_skew.rpt
report_clock_skew -hold >> $eco_dir/final_skew.rpt
report_stage final
report_design_area
