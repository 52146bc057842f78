# ==============================================================
# eco.tcl
# Timing repair on the routed level, with incremental routing
# ==============================================================

source flow/common/stage.tcl

load_stage route
set block [ord::get_db_block]

# --------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco_routed.spef
read_spef $build_dir/eco_routed.spef
report_stage eco_routed

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# Every cell's place and master are noted, so that the nets of the cells
# that repair adds, resizes or moves lose their wires and are routed anew.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

apply_routing_adjustment
global_route
global_route -start_incremental
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental

detailed_route -output_drc $build_dir/eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1
check_placement -verbose
global_connect

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

estimate_parasitics -global_routing
report_stage eco
report_design_area
check_routing eco $build_dir/eco_drc.rpt
