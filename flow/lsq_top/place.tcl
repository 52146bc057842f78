# ==============================================================
# place.tcl
# Spine placement, scan stitching and placement reports
# ==============================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/lsq_top/settings.tcl
source flow/common/blocks.tcl
source flow/common/fences.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/pdn.odb
read_sdc constraints/${design}_func.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------

# Scan ports that reach no slice belong to the top's own chains. Those
# come first on the ports, and the texture flops fill the last of them,
# since no chain may mix core_clk and fab_clk. The ports are read before
# placement buffers their nets.
set block [ord::get_db_block]
set own_ports {}
foreach port [get_ports scan_in*] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set to_slice 0
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[[[$pin getInst] getMaster] getName] in $hard_blocks} {
                set to_slice 1
            }
        }
    }
    if {!$to_slice} {
        lappend own_ports [scan [lindex [split [get_full_name $port] {[]}] 1] %d]
    }
}
set own_ports [lsort -integer $own_ports]
set own_chains [llength $own_ports]
if {[lindex $own_ports end] != $own_chains - 1} {
    error "place: the top's own scan ports are not scan_in\[0\] to scan_in\[[expr {$own_chains - 1}]\]: $own_ports"
}

set texture_flops {}
foreach cell [all_registers -clock $texture_clock] {
    lappend texture_flops [$block findInst [get_full_name $cell]]
}
set core_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $texture_flops} {
        lappend core_flops $inst
    }
}

# --------------------------------------------------------------
# Global placement
# --------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# --------------------------------------------------------------
# Port registers and row copies
# --------------------------------------------------------------

source flow/lsq_top/registers.tcl

# --------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------

set core_chains [expr {$own_chains - $texture_scan_chains}]
stitch_scan_chains $core_chains -flops $core_flops -ends south -not_last {u_reset.u_sync.stage1_q*}
stitch_scan_chains $texture_scan_chains -flops $texture_flops -first $core_chains -ends south

# --------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------

# Each port meets a buffer of its own before any logic, which repair then
# keeps. buffer_ports passes over scan_en, which is under case analysis,
# so that port gets its buffer by name.
keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell $port_buffer \
    -buffer_name scan_en_buffer -net_name scan_en_buffered

# --------------------------------------------------------------
# Repair and legal placement
# --------------------------------------------------------------

# Setup only: hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup
join_fence_cells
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
write_failing_paths $build_dir/place_failing.tsv
report_design_area

# Congestion. The spine's vertical tracks are the expected limit.
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $build_dir/place_timing_grt.rpt
report_wns > $build_dir/place_summary_grt.rpt
report_tns >> $build_dir/place_summary_grt.rpt
report_worst_slack -min >> $build_dir/place_summary_grt.rpt
write_failing_paths $build_dir/place_failing_grt.tsv

write_db  $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
