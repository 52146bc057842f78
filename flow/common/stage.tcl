# ==============================================================
# stage.tcl
# Views, database and reports of a stage after placement
# ==============================================================

set design_level $::env(LEVEL)
source flow/common/kit.tcl
source flow/$design_level/settings.tcl
if {[info exists hard_blocks]} {
    source flow/common/blocks.tcl
}
source flow/common/fences.tcl
set build_dir $::env(BUILD_DIR)

# --------------------------------------------------------------
# Database
# --------------------------------------------------------------

# Reads the database that a stage saved, with the constraints as they
# stand once the clock trees are built.
proc load_stage {from} {
    global build_dir design min_routing_layer max_routing_layer min_clock_layer
    read_db $build_dir/$from.odb
    set ::clock_tree_built 1
    read_sdc constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                       -clock  $min_clock_layer-$max_routing_layer
}

# --------------------------------------------------------------
# Routing capacity
# --------------------------------------------------------------

# A level gives one adjustment for all its routing layers, or a list of
# layer and adjustment pairs.
proc apply_routing_adjustment {} {
    global min_routing_layer max_routing_layer routing_adjustment
    if {[llength $routing_adjustment] == 1} {
        set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
        return
    }
    foreach {layer adjustment} $routing_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

# STAGE_timing.rpt holds the worst paths, STAGE_summary.rpt the setup
# WNS and TNS and the worst hold slack, over all and at each corner.
proc report_stage {stage} {
    global build_dir timing_corners
    set paths   $build_dir/${stage}_timing.rpt
    set summary $build_dir/${stage}_summary.rpt

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} > $paths
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $paths

    report_wns > $summary
    report_tns >> $summary
    report_worst_slack -min >> $summary
    set channel [open $summary a]
    foreach corner $timing_corners {
        puts $channel [format "corner %s setup %.2f hold %.2f" $corner \
                           [worst_slack_at $corner max] [worst_slack_at $corner min]]
    }
    close $channel
    write_failing_paths $build_dir/${stage}_failing.tsv

    set channel [open $summary]
    puts "$stage: [string map {\n "; "} [string trim [read $channel]]]"
    close $channel
}

proc worst_slack_at {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# --------------------------------------------------------------
# Design rule repair
# --------------------------------------------------------------

# repair_design passes over nets that case analysis holds constant, and
# the functional constraints hold scan_en at 0. Its tree is repaired with
# the case analysis lifted, so that its slew also meets the limits.
proc repair_design_with_scan {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------
# Hold repair
# --------------------------------------------------------------

# A level may name delay cells that hold repair alone may use: they give
# several buffers' delay in one cell where many ends miss hold together,
# as at the ports. Setup repair and design rule repair never pick them.
proc repair_hold {} {
    global hold_margin
    if {[info exists ::hold_cells]} {
        unset_dont_use $::hold_cells
    }
    repair_timing -hold -hold_margin $hold_margin
    if {[info exists ::hold_cells]} {
        set_dont_use $::hold_cells
    }
}

# --------------------------------------------------------------
# Global route
# --------------------------------------------------------------

# A level whose faults are allowed keeps its overflow instead of stopping.
proc route_globally {args} {
    if {$::routing_faults_allowed} {
        lappend args -allow_congestion
    }
    global_route {*}$args
}

# --------------------------------------------------------------
# Routing faults
# --------------------------------------------------------------

# Counts the router's violations in its report and the signal nets of
# more than one pin that have no wire, writes the database for a look,
# and stops the stage if either count is above zero.
proc check_routing {stage drc_report} {
    global build_dir
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        foreach line [split [read $channel] \n] {
            if {[string match "*violation type*" $line]} {
                incr violations
            }
        }
        close $channel
    }

    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }

    write_db $build_dir/$stage.odb
    puts "$stage: $violations router violations, [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"
    if {$::routing_faults_allowed} {
        return
    }
    if {$violations > 0 || [llength $unrouted] > 0} {
        error "$stage: the level is not routed clean"
    }
}
