# ==============================================================
# check_floorplan.tcl
# Floorplan and scan checks on a placed level
# ==============================================================

source flow/common/kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl

# On the routed database the wires are judged as well, while utilization
# and scan are left to the placed one: the tree, repair and hold buffers
# change both after placement.
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed routed}} {
    error "check_floorplan: CHECK_STAGE must be placed or routed, not $stage"
}

set design_file $::env(CHECK_DESIGN)
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}

puts "check_floorplan: $level, $stage database $design_file"
if {$stage eq "routed"} {
    puts "check_floorplan: utilization and scan are judged on the placed database only"
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

# Pending misses
# A miss listed in signoff/pending as LEVEL.floorplan.CHECK (words joined
# by dots, no colon, since the sign-off owns the keys with colons) is
# printed as open and does not fail the run.
set pending_checks {}
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "$level.floorplan.*" $key]} {
            lappend pending_checks [string map {_ " "} [string range $key [string length "$level.floorplan."] end]]
        }
    }
    close $pending_file
}

proc report_check {name passed detail} {
    global failures pending_checks
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } elseif {[lsearch -exact $pending_checks $name] >= 0} {
        puts [format "OPEN  %-22s %s (listed as pending)" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

# Repair puts buffers and inverter pairs on long and heavy nets, so a
# connection is followed through them. The result lists each net behind
# the given one with its count of inversions, even or odd.
proc buffered_nets {net} {
    set found [list [list $net 0]]
    for {set i 0} {$i < [llength $found]} {incr i} {
        lassign [lindex $found $i] current parity
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set flip 0
            } elseif {[string match INV* $master]} {
                set flip 1
            } else {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found [list $output [expr {$parity ^ $flip}]]
            }
        }
    }
    return $found
}

proc nets_of {found {parity ""}} {
    set nets {}
    foreach entry $found {
        if {$parity eq "" || [lindex $entry 1] == $parity} {
            lappend nets [lindex $entry 0]
        }
    }
    return $nets
}

set die  [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match BLOCK* $type]} {
        lappend macros $inst
    } elseif {$type ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend cells $inst
    }
}

# --------------------------------------------------------------
# Utilization
# --------------------------------------------------------------

# Cells over the core less the SRAMs and their halos, both clipped to
# the core.
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_keepouts $macros
if {[info exists column_orientations]} {
    # At the top, the cells are counted over the spine rows, which cross
    # the middle of the die, and not over the repeater rows.
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set spine_rows {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $middle && [$rbox xMax] > $middle} {
            lappend spine_rows $row
        }
    }
    set free_area 0.0
    foreach row $spine_rows {
        set rbox [$row getBBox]
        set free_area [expr {$free_area + [um [$rbox dx]] * [um [$rbox dy]]}]
    }
    set macro_keepouts {}
}
foreach inst $macro_keepouts {
    set box [$inst getBBox]
    set halo [expr {$macro_halo * 1.0}]
    set x0 [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}]
    set y0 [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}]
    set x1 [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}]
    set y1 [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]
    set free_area [expr {$free_area - ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {$cell_area / $free_area}]
set low  [expr {$target_utilization - $utilization_band}]
set high [expr {$target_utilization + $utilization_band}]
if {$stage eq "placed"} {
    report_check utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% of %.0f um2 (band %.0f%% to %.0f%%)" [expr {100 * $utilization}] $free_area \
             [expr {100 * $low}] [expr {100 * $high}]]
}

# --------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------

foreach inst $macros {
    set orient [$inst getOrient]
    report_check "orientation" [expr {$orient in $macro_orientations}] \
        "[$inst getName] $orient (allowed $macro_orientations)"
}

# The keep-out is where rows were cut. Each side of an SRAM that faces
# rows must have them within the halo, plus one row or site of rounding.
report_check "halo setting" [expr {$macro_halo <= 2.0}] "$macro_halo um (at most 2 um)"
foreach inst $macro_keepouts {
    set box [$inst getBBox]
    set gaps {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set overlap_y [expr {[$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]}]
        set overlap_x [expr {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin]}]
        if {$overlap_y && [$rbox xMax] <= [$box xMin]} {
            dict lappend gaps west [um [expr {[$box xMin] - [$rbox xMax]}]]
        }
        if {$overlap_y && [$rbox xMin] >= [$box xMax]} {
            dict lappend gaps east [um [expr {[$rbox xMin] - [$box xMax]}]]
        }
        if {$overlap_x && [$rbox yMin] >= [$box yMax]} {
            dict lappend gaps north [um [expr {[$rbox yMin] - [$box yMax]}]]
        }
        if {$overlap_x && [$rbox yMax] <= [$box yMin]} {
            dict lappend gaps south [um [expr {[$box yMin] - [$rbox yMax]}]]
        }
    }
    set worst 0.0
    dict for {side list} $gaps {
        set worst [expr {max($worst, [tcl::mathfunc::min {*}$list])}]
    }
    report_check "keep-out" [expr {$worst <= $macro_halo + 0.3}] \
        [format "%s widest %.2f um to the nearest row" [$inst getName] $worst]
}

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

proc edge_of {box} {
    global die
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    return inside
}

set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set edge [edge_of $box]
            if {$edge in {left right}} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            lappend pins [list [$bterm getName] [[$box getTechLayer] getName] $edge $centre]
        }
    }
}

if {![info exists column_orientations]} {
    set misplaced {}
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    foreach entry $pins {
        lassign $entry name layer edge centre
        if {$edge ne $pin_edge || $layer ni $pin_layers} {
            lappend misplaced $name
        }
    }
    report_check "pin edge" [expr {[llength $misplaced] == 0}] \
        "$signal_pins signal pins, [llength $misplaced] off the $pin_edge edge or off $pin_layers [lrange $misplaced 0 4]"
}

set crowded 0
set tracks {}
foreach entry $pins {
    lassign $entry name layer edge centre
    dict lappend tracks "$layer $edge" $centre
}
dict for {key centres} $tracks {
    lassign $key layer edge
    if {$edge in {left right}} {
        set pitch [[$tech findLayer $layer] getPitchY]
    } else {
        set pitch [[$tech findLayer $layer] getPitchX]
    }
    set centres [lsort -integer $centres]
    for {set i 1} {$i < [llength $centres]} {incr i} {
        if {[lindex $centres $i] - [lindex $centres $i-1] < $pin_spacing_tracks * $pitch} {
            incr crowded
        }
    }
}
report_check "pin spacing" [expr {$crowded == 0}] "$crowded pins closer than $pin_spacing_tracks track"

# --------------------------------------------------------------
# Slices, channels and pin sides of the top
# --------------------------------------------------------------

if {[info exists column_orientations]} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set columns {west {} east {}}
    foreach inst $macros {
        set box [$inst getBBox]
        set column [expr {[$box xMax] <= $middle ? "west" : "east"}]
        dict lappend columns $column [list [$box yMin] $inst]
        set expected [dict get $column_orientations $column]
        report_check "column orientation" [expr {[$inst getOrient] eq $expected}] \
            "[$inst getName] in the $column column is [$inst getOrient] (must be $expected)"
    }

    # Channels between slices in a column, south to north
    set channels {}
    dict for {column entries} $columns {
        set entries [lsort -integer -index 0 $entries]
        for {set i 1} {$i < [llength $entries]} {incr i} {
            set below [[lindex $entries $i-1 1] getBBox]
            set above [[lindex $entries $i 1] getBBox]
            set gap [um [expr {[$above yMin] - [$below yMax]}]]
            dict set channels $column [expr {$i - 1}] [list [$below yMax] [$above yMin]]
            report_check "channel width" [expr {$gap >= 0 && $gap <= $channel_width_max}] \
                [format "%s column above row %d: %.3f um (at most %.1f um)" $column [expr {$i - 1}] $gap $channel_width_max]
        }
    }

    # Plain channels beside the spine, from each column to the rows
    set spine_x0 [$die xMax]
    set spine_x1 [$die xMin]
    foreach row $spine_rows {
        set spine_x0 [expr {min($spine_x0, [[$row getBBox] xMin])}]
        set spine_x1 [expr {max($spine_x1, [[$row getBBox] xMax])}]
    }
    set west_edge [$die xMin]
    set east_edge [$die xMax]
    foreach entry [dict get $columns west] {
        set west_edge [expr {max($west_edge, [[[lindex $entry 1] getBBox] xMax])}]
    }
    foreach entry [dict get $columns east] {
        set east_edge [expr {min($east_edge, [[[lindex $entry 1] getBBox] xMin])}]
    }
    foreach {side gap} [list west [expr {$spine_x0 - $west_edge}] east [expr {$east_edge - $spine_x1}]] {
        report_check "channel width" [expr {$gap >= 0 && [um $gap] <= $channel_width_max}] \
            [format "%s of the spine: %.3f um (at most %.1f um)" $side [um $gap] $channel_width_max]
    }

    # Each port group on its edge and layers, within the spine and its
    # channels or within the texture channels
    foreach {patterns edge span} $pin_sides {
        set checked 0
        set misplaced {}
        foreach entry $pins {
            lassign $entry name layer pin_side centre
            set matched 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set matched 1
                }
            }
            if {!$matched} continue
            incr checked
            set inside 0
            if {$span eq "spine"} {
                set inside [expr {$centre >= $west_edge && $centre <= $east_edge}]
            } else {
                set column [expr {$edge eq "left" ? "west" : "east"}]
                foreach index $texture_channels {
                    lassign [dict get $channels $column $index] bottom top
                    if {$centre >= $bottom && $centre <= $top} {
                        set inside 1
                    }
                }
            }
            if {$pin_side ne $edge || $layer ni [dict get $edge_layers $edge] || !$inside} {
                lappend misplaced $name
            }
        }
        report_check "pin side" [expr {$checked > 0 && [llength $misplaced] == 0}] \
            "$patterns: $checked pins, [llength $misplaced] off the $edge edge, its layers or the [dict get {spine spine texture {texture channels}} $span] [lrange $misplaced 0 4]"
    }

    # Texture stages where the texture channels cross the spine
    # Once the tree is built the flops hang behind its buffers, so the
    # clock is followed through buffers and inverters.
    set texture_flops {}
    set nets [list [[$block findBTerm $texture_clock] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match SDF* $master]} {
                lappend texture_flops $inst
            }
        }
    }
    set stray {}
    set texture_count 0
    foreach inst $texture_flops {
        incr texture_count
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1}]
        set crossing 0
        foreach index $texture_channels {
            lassign [dict get $channels west $index] bottom top
            if {[$box yMin] >= $bottom - [ord::microns_to_dbu 0.27] && [$box yMax] <= $top + [ord::microns_to_dbu 0.27]} {
                set crossing 1
            }
        }
        if {!$inside || !$crossing} {
            lappend stray [$inst getName]
        }
    }
    report_check "texture stages" [expr {$texture_count > 0 && [llength $stray] == 0}] \
        "$texture_count $texture_clock flops, [llength $stray] outside the spine's texture crossings [lrange $stray 0 2]"
}

# --------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------

set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {![info exists signal_layer_limit]} {
    set signal_layer_limit M6
}
if {![info exists supply_layer_limit]} {
    set supply_layer_limit M6
}
set top_allowed [[$tech findLayer $signal_layer_limit] getRoutingLevel]
report_check "signal layers" [expr {$top_signal <= $top_allowed}] "$min_routing_layer to $max_routing_layer (at most $signal_layer_limit)"
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
set supply_allowed [[$tech findLayer $supply_layer_limit] getRoutingLevel]
report_check "supply layers" [expr {$supply_level <= $supply_allowed}] "straps $strap_layers, pins $supply_pin_layer (at most $supply_layer_limit)"

# A via counts on both its metal layers.
proc via_layers {via} {
    list [$via getBottomLayer] [$via getTopLayer]
}

set high_wires 0
set signal_nets 0
set wired_nets 0
set signal_layers {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            if {[$shape getTechVia] ne "NULL"} {
                set layers [via_layers [$shape getTechVia]]
            } else {
                set layers [via_layers [$shape getVia]]
            }
        } else {
            set layers [list [$shape getTechLayer]]
            if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_wires
            }
        }
        foreach layer $layers {
            dict incr signal_layers [$layer getName]
        }
    }
}
report_check "signal wires" [expr {$high_wires == 0}] "$high_wires wire shapes above $max_routing_layer"

# Layers that the router used
if {$stage eq "routed"} {
    report_check "routed wires" [expr {$wired_nets > 0}] "$wired_nets of $signal_nets signal nets carry wires"

    proc highest {layer_counts} {
        global tech
        set top_level 0
        set top_name none
        dict for {name count} $layer_counts {
            set level [[$tech findLayer $name] getRoutingLevel]
            if {$level > $top_level} {
                set top_level $level
                set top_name $name
            }
        }
        list $top_level $top_name
    }

    proc layer_list {layer_counts} {
        set parts {}
        foreach name [lsort -dictionary [dict keys $layer_counts]] {
            lappend parts "$name [dict get $layer_counts $name]"
        }
        join $parts ", "
    }

    lassign [highest $signal_layers] used_level used_layer
    report_check "wire layers" [expr {$used_level <= $top_allowed}] \
        "signal wires and vias up to $used_layer (at most $signal_layer_limit): [layer_list $signal_layers]"

    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    if {[$box getTechVia] ne "NULL"} {
                        set layers [via_layers [$box getTechVia]]
                    } else {
                        set layers [via_layers [$box getBlockVia]]
                    }
                } else {
                    set layers [list [$box getTechLayer]]
                }
                foreach layer $layers {
                    dict incr supply_layers [$layer getName]
                }
            }
        }
    }
    lassign [highest $supply_layers] used_level used_layer
    report_check "supply wires" [expr {[dict size $supply_layers] > 0 && $used_level <= $supply_allowed}] \
        "supply wires and vias up to $used_layer (at most $supply_layer_limit): [layer_list $supply_layers]"
}

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

if {$stage eq "placed"} {
    set plain {}
    set scan_flops {}
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[regexp {^DFF|^DHL|^DLL} $name]} {
            lappend plain [$inst getName]
        } elseif {[string match SDF* $name]} {
            lappend scan_flops $inst
        }
    }
    report_check "scan flops" [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
        "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"

    set scan_enable_nets [nets_of [buffered_nets [[$block findBTerm scan_en] getNet]] 0]
    set open_gates 0
    foreach inst $cells {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SE] getNet] ni $scan_enable_nets} {
            incr open_gates
        }
    }
    report_check "clock gates" [expr {$open_gates == 0}] "$open_gates gates with SE off scan_en"

    # At the top, the scan ports that reach no slice carry its own chains.
    if {![info exists scan_chains]} {
        set scan_chains 0
        foreach bterm [$block getBTerms] {
            if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
            set to_slice 0
            foreach net [nets_of [buffered_nets [$bterm getNet]]] {
                foreach pin [$net getITerms] {
                    if {[string match BLOCK* [[[$pin getInst] getMaster] getType]]} {
                        set to_slice 1
                    }
                }
            }
            if {!$to_slice} {
                incr scan_chains
            }
        }
    }

    # Each chain is traced from its scan_in pin, SI to QN, to its scan_out pin.
    set chained 0
    set longest 0
    set broken {}
    set mixed {}
    set other_clock_net ""
    if {[info exists texture_clock]} {
        set other_clock_net [[$block findBTerm $texture_clock] getNet]
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set out [$block findBTerm "scan_out\[$chain\]"]
        set length 0
        set on_other_clock 0
        while {$net ne "NULL" && [$out getNet] ni [nets_of [buffered_nets $net]]} {
            set next "NULL"
            foreach branch [nets_of [buffered_nets $net]] {
                foreach pin [$branch getITerms] {
                    if {[[$pin getMTerm] getName] eq "SI"} {
                        set next [[[$pin getInst] findITerm QN] getNet]
                        if {[[[$pin getInst] findITerm CLK] getNet] eq $other_clock_net} {
                            incr on_other_clock
                        }
                        incr length
                        break
                    }
                }
                if {$next ne "NULL"} break
            }
            set net $next
            if {$length > [llength $scan_flops]} break
        }
        if {$net eq "NULL" || $length > [llength $scan_flops]} {
            lappend broken $chain
        }
        incr chained $length
        set longest [expr {max($longest, $length)}]
        if {$on_other_clock > 0 && $on_other_clock < $length} {
            lappend mixed $chain
        }
    }
    report_check "scan chains" [expr {[llength $broken] == 0 && $chained == [llength $scan_flops] && $longest <= 1200}] \
        "$scan_chains chains hold $chained flops, longest $longest (at most 1200), broken: $broken"
    if {[info exists texture_clock]} {
        report_check "chain clocks" [expr {[llength $mixed] == 0}] \
            "chains mixing $texture_clock with other clocks: $mixed"
    }
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: no check failed that is not listed as pending"
