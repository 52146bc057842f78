# ==============================================================
# place.tcl
# Slice placement, scan stitching and placement reports
# ==============================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/lsq_slice/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/pdn.odb
read_sdc constraints/${design}_func.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

stitch_scan_chains $scan_chains

# --------------------------------------------------------------
# Repair and legal placement
# --------------------------------------------------------------

# Setup only: hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

# Timing at SS with ideal clocks, derates and uncertainty from the SDC,
# first on placement wires, then on global routes
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $build_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $build_dir/place_timing.rpt
report_wns > $build_dir/place_summary.rpt
report_tns >> $build_dir/place_summary.rpt
report_worst_slack -min >> $build_dir/place_summary.rpt
report_failing_paths -format tsv -max_count 200 -file $build_dir/place_failing.tsv
report_design_area

# Congestion
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $build_dir/place_timing_grt.rpt
report_wns > $build_dir/place_summary_grt.rpt
report_tns >> $build_dir/place_summary_grt.rpt
report_worst_slack -min >> $build_dir/place_summary_grt.rpt
report_failing_paths -format tsv -max_count 200 -file $build_dir/place_failing_grt.tsv

write_db  $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
