# ==============================================================
# grt.tcl
# Global route, antenna check and repair on routed estimates
# ==============================================================

source flow/common/stage.tcl

load_stage cts
apply_routing_adjustment

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# Without -allow_congestion the route stops on overflow, so a level that
# does not fit never reaches detailed routing.
route_globally -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# --------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt_routed

# A level routed with faults is not repaired on its global routes: where
# they overflow, the clock wires go round, and on the top hold repair
# then met 97 ps of false hold misses and its buffers took setup from
# -114 to -688 ps.
if {!$routing_faults_allowed} {
    repair_design_with_scan
    repair_timing -setup -setup_margin $setup_margin
    repair_hold

    # Cells that repair added or resized are legalized, and only their
    # nets are routed again.
    global_route -start_incremental
    join_fence_cells
    detailed_placement
    route_globally -end_incremental -congestion_report_file $build_dir/grt_congestion_repaired.rpt
}

# --------------------------------------------------------------
# Antennas
# --------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so the count is
# expected to be zero. A count above it is repaired with metal bridges,
# since the kit has no diode cell.
set antennas [check_antennas -report_file $build_dir/grt_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $build_dir/grt_antenna_repaired.rpt
}

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_clock_skew > $build_dir/grt_skew.rpt
report_stage grt
report_design_area

write_db $build_dir/grt.odb
