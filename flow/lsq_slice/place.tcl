# ==============================================================
# place.tcl
# Slice placement, scan stitching and placement reports
# ==============================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/lsq_slice/settings.tcl
set build_dir $::env(BUILD_DIR)

# Port cells: the buffer or inverter alone on a port's net
proc port_cells {} {
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        set pins [$net getITerms]
        if {[llength $pins] != 1} continue
        set inst [[lindex $pins 0] getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend cells [list $inst $bterm]
        }
    }
    return $cells
}

# Each port cell goes onto its pin, and detailed placement takes it to
# the nearest free site.
proc move_port_cells {} {
    set cells [port_cells]
    foreach entry $cells {
        lassign $entry inst bterm
        set pin_box [$bterm getBBox]
        $inst setLocation [$pin_box xMax] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    puts "place: [llength $cells] port cells moved onto their pins"
}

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
# Port buffers
# --------------------------------------------------------------

# Each port gets a buffer of its own at its pin, so the abstract gives the
# top one small load or one driver at the spine edge. An input that global
# placement has already buffered keeps that buffer, which is moved onto the
# pin. buffer_ports passes over scan_en, which is under case analysis.
keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell $port_buffer \
    -buffer_name scan_en_buffer -net_name scan_en_buffered

move_port_cells

# --------------------------------------------------------------
# Repair and legal placement
# --------------------------------------------------------------

# Setup only: hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup

# Setup repair rebuilds some port buffers away from the edge, and the
# wire length pass would draw them back toward their loads, so they are
# held at the edge once legal.
move_port_cells
detailed_placement
foreach entry [port_cells] {
    [lindex $entry 0] setPlacementStatus FIRM
}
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

# Congestion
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
