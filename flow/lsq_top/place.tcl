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
# South band of the power grid
# --------------------------------------------------------------

# The rows along the south edge are the spine's farthest from a VSS bump,
# so there the grid above M7 leaves their rails less of the drop, and
# they take straps at half the run (specification, power plan, rail run):
# one of each net midway between two spine straps and one in each edge
# gap, over the rows below the band's top. The grid generator sets straps
# over whole rows only, so each new strap copies its neighbour's wire and
# via stacks, shifted across. The straps are set after global placement,
# because the routability-driven placer reads the grid's blockages, and
# each stands in the nearest gap between the south edge's pin runs, so
# that the pins placed with the grid keep their access.
proc south_edge_pins {clearance} {
    set spans {}
    foreach port [[ord::get_db_block] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMin] > [ord::microns_to_dbu 1.0]} continue
                lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
            }
        }
    }
    return $spans
}

# Left edge nearest x, within reach, of a strap of the given width clear of
# every span
proc free_place {x width spans reach} {
    set near {}
    foreach span $spans {
        if {[lindex $span 1] > $x - $reach && [lindex $span 0] < $x + $width + $reach} {
            lappend near $span
        }
    }
    set spans $near
    for {set step 0} {$step <= $reach} {incr step} {
        foreach candidate [list [expr {$x - $step}] [expr {$x + $step}]] {
            set clear 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "place: no room for a south band strap within [ord::dbu_to_microns $reach] um of [ord::dbu_to_microns $x] um"
}

proc add_band_straps {x0 x1 band_top spans} {
    global m7_width m7_spacing
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    set width [ord::microns_to_dbu $m7_width]
    set pair [expr {2 * $width + [ord::microns_to_dbu $m7_spacing]}]
    set lo [ord::microns_to_dbu $x0]
    set hi [ord::microns_to_dbu $x1]
    set top [ord::microns_to_dbu $band_top]
    foreach net_name {VDD VSS} {
        dict set straps $net_name {}
        dict set vias $net_name {}
        dict set patches $net_name {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    dict lappend vias $net_name $box
                } elseif {[[$box getTechLayer] getName] eq "M7"} {
                    if {[$box getDX] == $width && [$box xMin] > $lo && [$box xMax] < $hi} {
                        dict lappend straps $net_name [list [$box xMin] [$box yMin] $swire]
                    }
                } elseif {[$box getDX] <= $width} {
                    # Metal that the grid generator adds beside a via
                    # stack, so that each layer's shapes join into rectangles
                    dict lappend patches $net_name $box
                }
            }
        }
        dict set straps $net_name [lsort -integer -index 0 [dict get $straps $net_name]]
    }
    # The spine's straps stand in pairs, VDD to the west
    set power [dict get $straps VDD]
    set ground [dict get $straps VSS]
    if {[llength $power] < 2 || [llength $power] != [llength $ground]} {
        error "place: [llength $power] VDD and [llength $ground] VSS spine straps found for the south band"
    }
    foreach vdd $power vss $ground {
        if {[lindex $vss 0] - [lindex $vdd 0] != $pair - $width} {
            error "place: the spine straps at [ord::dbu_to_microns [lindex $vdd 0]] um are not a pair"
        }
    }
    # Each new pair's ideal left edge and the pair whose stacks it copies,
    # the VSS strap as far east of the VDD one as in the spine's pairs
    set places {}
    foreach left [lrange $power 0 end-1] right [lrange $power 1 end] {
        lappend places [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] [lindex $left 0]]
    }
    lappend places [list [expr {([lindex $power 0 0] + $lo) / 2}] [lindex $power 0 0]]
    lappend places [list [expr {([lindex $power end 0] + $hi - $pair) / 2}] [lindex $power end 0]]
    set copied 0
    set patched 0
    set moved 0
    set spacing [expr {$pair - 2 * $width}]
    foreach place $places {
        lassign $place ideal source_x
        foreach net_name {VDD VSS} offset [list 0 [expr {$pair - $width}]] {
            # Each strap stands in a gap of its own, clear of the pins and
            # of the band's straps set before it
            set x [free_place [expr {$ideal + $offset}] $width $spans [ord::microns_to_dbu 3.0]]
            lappend spans [list [expr {$x - $spacing}] [expr {$x + $width + $spacing}]]
            set moved [expr {max($moved, abs($x - $ideal - $offset))}]
            set from [expr {$source_x + $offset}]
            set shift [expr {$x - $from}]
            set source [lsearch -inline -integer -index 0 [dict get $straps $net_name] $from]
            lassign $source - source_y swire
            set strap_top $top
            foreach via [dict get $vias $net_name] {
                lassign [$via getViaXY] via_x via_y
                if {$via_x < $from || $via_x > $from + $width || $via_y >= $top} continue
                set master [$via getBlockVia]
                if {$master eq "NULL" || $master eq ""} {
                    set master [$via getTechVia]
                }
                odb::dbSBox_create $swire $master [expr {$via_x + $shift}] $via_y STRIPE
                set strap_top [expr {max($strap_top, [$via yMax])}]
                incr copied
            }
            foreach patch [dict get $patches $net_name] {
                if {[$patch xMin] < $from || [$patch xMax] > $from + $width || [$patch yMin] >= $top} continue
                odb::dbSBox_create $swire [$patch getTechLayer] [expr {[$patch xMin] + $shift}] [$patch yMin] \
                    [expr {[$patch xMax] + $shift}] [$patch yMax] [$patch getWireShapeType]
                incr patched
            }
            odb::dbSBox_create $swire $layer [expr {$from + $shift}] $source_y \
                [expr {$from + $shift + $width}] $strap_top STRIPE
        }
    }
    puts [format "place: %d straps of each net below %.1f um with %d vias and %d patches, at most %.3f um from midway" \
        [llength $places] [ord::dbu_to_microns $top] $copied $patched [ord::dbu_to_microns $moved]]
}

set spine_x0 $die_width
set spine_x1 0.0
foreach row [$block getRows] {
    if {[regexp {_(west|east)$} [$row getName]]} continue
    set box [$row getBBox]
    set spine_x0 [expr {min($spine_x0, [ord::dbu_to_microns [$box xMin]])}]
    set spine_x1 [expr {max($spine_x1, [ord::dbu_to_microns [$box xMax]])}]
}
set pin_spans [south_edge_pins [ord::microns_to_dbu $band_pin_clearance]]
add_band_straps $spine_x0 $spine_x1 $south_band_height $pin_spans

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
