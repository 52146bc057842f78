# ==============================================================
# top_skew.tcl
# ECO on the routed top: earlier clocks for far-driving registers
# ==============================================================

# The tree builder balances a clock gate's clock pin with the registers'
# clock pins, so the registers behind a gate take their clock the gate
# and the gate's own buffers later. The fill buses' registers behind
# u_fill.u_spine_gate drive all eight slices from the spine's north end
# while their inputs keep over 600 ps of setup at SS, and their paths
# into the far slices are the top's worst.
#
# This ECO reads a copy of the routed top's database after its routed
# ECO stage, before the flavour swap (ECO_DIR/routed.odb), and hangs each
# listed clock pin on the net a given number of tree buffers nearer the
# root. It routes the changed clock nets, times the result on extracted
# wires, and puts delay cells before each end that now misses the hold
# margin of the routed ECO stage (flow/lsq_top/eco_settings.tcl): the scan
# paths out of the moved registers into other rows lose the hold that the
# earlier clock gains for setup. Cells that were placed before keep their
# places. The swap and finish stages of the flow then run on the result
# in ECO_DIR, with the slice's views beside it.
#
# The delay cells' nets did not route clean on the top's layout, so this
# ECO is not part of the top's result.

source flow/common/stage.tcl
source flow/lsq_top/eco_settings.tcl

# Instance, clock pin, tree buffers passed (about 25 to 35 ps each at SS)
set early_clocks {
    u_fill.u_spine_gate.u_icg          CLK 3
    u_order.grant_staged_q$_DFF_P_     CLK 2
}

# An end that misses the hold margin by up to this much (ps) takes one
# delay cell of the routed ECO stage's kind; one that misses by more takes
# a chain of the larger delay cell, one for each step of its fast-corner
# delay (ps) that the miss spans.
set skew_small_miss   10.0
set skew_large_cell   HB4xp67_ASAP7_75t_L
set skew_large_step   25.0

# The clocks are moved and routed in one session and the hold cells set
# in a second, since extraction drops the patches of the wires that the
# router made in the same session (ECO_STEP clocks, then hold).
set step $::env(ECO_STEP)
if {$step ni {clocks hold}} {
    error "eco: ECO_STEP is clocks or hold, not $step"
}
load_stage [expr {$step eq "clocks" ? "routed" : "skew"}]
set block [ord::get_db_block]

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

# Destroys the wires of the given nets and routes them again, with up to
# three router calls while each leaves fewer violations.
proc route_nets {nets report} {
    global min_routing_layer max_routing_layer route_iterations
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_globally -end_incremental
    set left -1
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $report -droute_end_iter $route_iterations \
            -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
        set channel [open $report]
        set count [regexp -all {violation type} [read $channel]]
        close $channel
        puts "eco: call $call leaves $count violations"
        if {$count == 0 || ($left >= 0 && $count >= $left)} break
        set left $count
    }
    return $count
}

if {$step eq "clocks"} {
    # --------------------------------------------------------------
    # Earlier clocks
    # --------------------------------------------------------------

    apply_routing_adjustment
    route_globally
    route_globally -start_incremental

    set changed {}
    foreach {name pin_name buffers} $early_clocks {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no instance $name for an earlier clock"
        }
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        dict set changed [$net getName] $net
        set passed {}
        for {set passes 0} {$passes < $buffers} {incr passes} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                error "eco: the clock of $name has no tree buffer [expr {$passes + 1}] steps up"
            }
            lappend passed [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
        $pin disconnect
        $pin connect $net
        dict set changed [$net getName] $net
        puts "eco: $name/$pin_name takes its clock from net [$net getName], ahead of [join $passed {, }]"
    }
    set faults [route_nets [dict values $changed] $build_dir/skew_drc.rpt]
    if {$faults > 0} {
        error "eco: the moved clock pins' nets keep $faults router violations"
    }
    write_db $build_dir/skew.odb
    exit
}

# --------------------------------------------------------------
# Hold on extracted wires
# --------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/skew_routed.spef
read_spef $build_dir/skew_routed.spef
report_stage skew_routed

apply_routing_adjustment
route_globally
route_globally -start_incremental
set block_margin $eco_hold_block_margin
set ends [dict create]
foreach path [find_timing_paths -path_delay min -slack_max [expr {max($eco_hold_margin, $block_margin)}] \
                  -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set start [get_property $path startpoint]
    set margin $eco_hold_margin
    if {![get_property $start is_port]
        && [get_property [get_cells -of_objects $start] ref_name] in $hard_blocks} {
        set margin $block_margin
    }
    set miss [expr {$margin - [get_property $path slack]}]
    if {$miss <= 0} continue
    set cells [list $eco_hold_cell]
    if {$miss > $skew_small_miss} {
        set cells [lrepeat [expr {int(ceil($miss / $skew_large_step))}] $skew_large_cell]
    }
    if {[get_property $pin slack_max] < $eco_hold_setup_room * [llength $cells]} continue
    dict set ends [get_full_name $pin] [list $pin $cells]
}

# Cells placed before keep their places; only the new ones are legalized.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set count 0
dict for {name entry} $ends {
    lassign $entry pin cells
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name eco_skew_hold \
            -net_name eco_skew_hold
        incr count
    }
}
puts "eco: $count delay cells before [dict size $ends] ends under $eco_hold_margin ps of hold\
      ($block_margin ps behind a block)"
join_fence_cells
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}

set changed {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
puts "eco: [dict size $changed] nets routed again"
set faults [route_nets [dict values $changed] $build_dir/eco_drc.rpt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage eco
report_design_area
check_routing eco $build_dir/eco_drc.rpt
if {$faults > 0} {
    error "eco: $faults router violations are left"
}
