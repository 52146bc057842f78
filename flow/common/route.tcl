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

# The router stops a call once its count of violations no longer falls,
# and a further call goes on from the wires that it left, so a level takes
# up to three calls while each leaves fewer violations.
proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

set left -1
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $build_dir/route_drc.rpt \
        -droute_end_iter $route_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -verbose 1
    set count [route_violations $build_dir/route_drc.rpt]
    puts "route: call $call leaves $count violations"
    if {$count == 0 || ($left >= 0 && $count >= $left)} break
    set left $count
}

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

estimate_parasitics -global_routing
report_stage route
report_design_area
check_routing route $build_dir/route_drc.rpt
