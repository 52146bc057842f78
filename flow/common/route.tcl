# ==============================================================
# route.tcl
# Detailed route, router violations and unrouted nets
# ==============================================================

source flow/common/stage.tcl

load_stage grt

# The guides of the global route are not kept in the database, so the
# nets are routed globally again, without the repair of the last stage.
apply_routing_adjustment
route_globally -congestion_report_file $build_dir/route_congestion.rpt

# --------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------

detailed_route -output_drc $build_dir/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

estimate_parasitics -global_routing
report_stage route
report_design_area
check_routing route $build_dir/route_drc.rpt
