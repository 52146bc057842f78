# ==============================================================
# eco.tcl
# Timing repair on the routed level, with incremental routing
# ==============================================================

source flow/common/stage.tcl

load_stage route
set block [ord::get_db_block]
if {[file exists flow/$design_level/eco_settings.tcl]} {
    source flow/$design_level/eco_settings.tcl
}

# A level whose route has faults gets no repair, which would only route
# the same overflow again, and its shorts stop the extraction. A level
# that may keep global-route overflow but routed clean gets hold repair
# alone: its setup misses lie beyond what a routed repair wins, and
# design rule repair on its global routes buffered thousands of nets.
set hold_only 0
if {$routing_faults_allowed} {
    set channel [open $build_dir/route_drc.rpt]
    set route_faults [regexp -all {violation type} [read $channel]]
    close $channel
    if {$route_faults > 0} {
        write_db $build_dir/eco.odb
        exit
    }
    set hold_only 1
}

# --------------------------------------------------------------
# Design rules on extracted wires
# --------------------------------------------------------------

# A level that gets hold repair alone still has every net that breaks a
# slew or capacitance limit on its extracted wires repaired, with every
# other net held untouched, so that no other net changes. On the top, a
# scan enable net that the tree stage had judged on placement wires was
# routed 228 um long and broke the slew limit at nine flops (0.45 ns
# against 0.32). The scan enable is freed meanwhile, as in
# repair_design_with_scan, since the functional constraints hold it at 0.
proc repair_violating_nets {} {
    global build_dir
    unset_case_analysis [get_ports scan_en]
    set report $build_dir/eco_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set nets {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {[llength $pin] != 1} {
            error "eco: the limit report names $name, which is no pin or port"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            dict set nets [get_full_name $net] $net
        }
    }
    close $channel
    puts "eco: [dict size $nets] nets break a slew or capacitance limit on extracted wires"
    if {[dict size $nets] > 0} {
        set_dont_touch [get_nets *]
        unset_dont_touch [dict values $nets]
        repair_design
        unset_dont_touch [get_nets *]
    }
    set_case_analysis 0 [get_ports scan_en]
}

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

# Hold buffers that an earlier stage put on paths that now miss setup
# are taken out while the extracted hold slack through them, less the
# hold margin, covers their delay. A path of the slice into the return
# SRAM carried five of them with 49 ps of hold slack left at FF. The
# choice is made on one timing update, since nets that lose a buffer have
# no extracted wires until they are routed again. Paths within 25 ps of
# the setup margin count too, because the flow's extraction has read
# such paths up to 15 ps better than the sign-off's.
set removable {}
set trimmed_nets {}
set late_paths {}
if {!$hold_only} {
    set late_paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
                        -endpoint_path_count 1 -slack_max [expr {$setup_margin + 25.0}]]
}
foreach path_end $late_paths {
    set chain {}
    set shared 0
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {![regexp {^hold} $name] || [get_property $pin direction] ne "output"} continue
        if {[dict exists $removable $name]} {
            set shared 1
        }
        lappend chain $pin
    }
    if {$shared || [llength $chain] == 0} continue

    set budget [expr {[get_property [lindex $chain 0] slack_min] - $hold_margin}]
    foreach pin $chain {
        set budget [expr {min($budget, [get_property $pin slack_min] - $hold_margin)}]
    }
    foreach pin $chain {
        set inst [$pin instance]
        set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
        set delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
        if {$delay > $budget} break
        set budget [expr {$budget - $delay}]
        dict set removable [get_full_name $inst] 1
        lappend trimmed_nets [get_full_name [get_nets -of_objects $input]] [get_full_name [get_nets -of_objects $pin]]
    }
}
if {[dict size $removable] > 0} {
    remove_buffers {*}[dict keys $removable]
}
puts "eco: took out [dict size $removable] hold buffers on late paths"

apply_routing_adjustment
route_globally
route_globally -start_incremental
if {!$hold_only} {
    repair_design_with_scan
    repair_timing -setup -setup_margin $setup_margin
}
if {![info exists eco_hold_repair] || $eco_hold_repair} {
    repair_hold
}

# A level without routed hold repair may still put one delay cell before
# each end that misses its hold margin, where setup leaves room for it.
# One cell a path touches one net and adds one cell to a row, where the
# repair's chains of buffers crowded rows that the incremental route
# could not clear.
# Paths that start at a hard block's output may take a margin of their
# own, since the block's fast view and the sign-off read its outputs
# differently.
if {[info exists eco_hold_cell]} {
    set block_margin $eco_hold_margin
    if {[info exists eco_hold_block_margin]} {
        set block_margin $eco_hold_block_margin
    }
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max [expr {max($eco_hold_margin, $block_margin)}] \
                      -group_path_count 2000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set start [get_property $path startpoint]
        set margin $eco_hold_margin
        if {![get_property $start is_port] && [info exists hard_blocks]
            && [get_property [get_cells -of_objects $start] ref_name] in $hard_blocks} {
            set margin $block_margin
        }
        if {[get_property $path slack] >= $margin} continue
        set name [get_full_name $pin]
        if {[get_property $pin slack_max] < $eco_hold_setup_room} continue
        dict set ends $name $pin
    }
    set count 0
    dict for {name pin} $ends {
        insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
        incr count
    }
    puts "eco: $count delay cells before ends under $eco_hold_margin ps of hold ($block_margin ps behind a block)"
}
if {$hold_only} {
    repair_violating_nets
}
join_fence_cells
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
foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set changed $name $net
    }
}
# A level may route every net again from the guides, where its new cells
# crowd rows that the incremental route cannot clear.
if {[info exists eco_route_all] && $eco_route_all} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets routed again"
route_globally -end_incremental

# Up to three router calls while each leaves fewer violations, as in the
# route stage
set left -1
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $build_dir/eco_drc.rpt \
        -droute_end_iter $route_iterations \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -verbose 1
    set channel [open $build_dir/eco_drc.rpt]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    puts "eco: call $call leaves $count violations"
    if {$count == 0 || ($left >= 0 && $count >= $left)} break
    set left $count
}
check_placement -verbose
global_connect

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

estimate_parasitics -global_routing
report_stage eco
report_design_area
check_routing eco $build_dir/eco_drc.rpt
