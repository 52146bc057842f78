# ==============================================================
# synth.tcl
# Synthesis of one level to a scan-ready netlist
# ==============================================================

set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
set threads  $env(THREADS)
file mkdir $out_dir

set_thread_count $threads

# Libraries
# The first library sets the time unit (ps), so the macro views in ns come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# Layout views, for wire and track estimates
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# Sources
set box_options {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $env(SYNTH_RTL)

# Registers and rules
# Registers keep their names and their polarity, so that the RTL check of
# sign-off and the equivalence check can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Constraints
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# Clock gating
# Gates are inferred with the kit ICG beside those that the RTL instantiates
# through its wrapper; the floorplan ties their test enable to scan_en.
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

# The stages and hints guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/synth_hints

# Results
write_netlist $out_dir/synth.v
write_hints $out_dir/synth_hints
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns >> $out_dir/synth_timing.rpt
report_tns >> $out_dir/synth_timing.rpt
report_results > $out_dir/synth_results.rpt
