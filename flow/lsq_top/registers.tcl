# ==============================================================
# registers.tcl
# Port registers and row copies moved beside their pins
# ==============================================================

# Sourced by place.tcl after global placement. A port register that the
# placer left farther from its pin than the pull distance, and a row or
# slice copy outside its slices' span, is moved to a free slot beside
# its pin or span, and legalization later settles it among the cells
# there. The global placer keeps every other cell out of a region's
# boxes, which pushed the output multiplexers away from their registers,
# and registers held at their pins through global placement cost 5% of
# wire length and overflowed the spine's vertical tracks in its middle.

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_register {inst} {
    matches_any [[$inst getMaster] getName] $::register_cells
}

proc is_repeater {inst} {
    matches_any [[$inst getMaster] getName] $::repeater_cells
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------
# Port registers
# --------------------------------------------------------------

# An input's first registers are those that it reaches through buffers
# and inverters. The valid and ready inputs meet logic first, so for
# them the cone is followed through that logic up to the first stage of
# registers, which holds the hold enables and handshake state.
proc input_registers {net} {
    set registers {}
    set logic {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[is_register $inst]} {
                lappend registers $inst
            } elseif {![[$inst getMaster] isBlock]} {
                lappend logic $inst
            }
        }
    }
    if {[llength $registers] > 0} {
        return [list [lsort -unique $registers] 0]
    }

    set seen {}
    while {[llength $logic] > 0} {
        set logic [lassign $logic inst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach pin [[$output getNet] getITerms] {
                if {![$pin isInputSignal]} continue
                set next [$pin getInst]
                if {[is_register $next]} {
                    lappend registers $next
                } elseif {![[$next getMaster] isBlock]} {
                    lappend logic $next
                }
            }
        }
    }
    list [lsort -unique $registers] 1
}

# Gates on the paths from a handshake input to the given registers
proc cone_gates {net registers} {
    set forward {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[dict exists $forward $inst] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
            dict set forward $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }

    set gates {}
    set cells $registers
    while {[llength $cells] > 0} {
        set cells [lassign $cells inst]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach pin [[$input getNet] getITerms] {
                if {![$pin isOutputSignal]} continue
                set driver [$pin getInst]
                if {[dict exists $forward $driver] && ![dict exists $gates $driver]} {
                    dict set gates $driver 1
                    lappend cells $driver
                }
            }
        }
    }
    dict keys $gates
}

# An output's register drives it through buffers and inverters only.
proc output_register {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [is_register $driver]} {
            return $driver
        }
        if {![is_repeater $driver]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Repeaters between a port and its registers, both ways
proc port_repeaters {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![is_repeater $inst] || [dict exists $found $inst]} continue
            dict set found $inst 1
            foreach other [$inst getITerms] {
                if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"
                    && [$other getNet] ne $net} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    dict keys $found
}

# The handshake cones are listed first, so that a register that they
# share with a data port goes with the handshake pin.
set handshake_ports {}
set data_ports {}
set group_counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set group ""
    foreach pattern [dict keys $port_distance] {
        if {[string match $pattern $name]} {
            set group $pattern
        }
    }
    if {$group eq "" || [$bterm getNet] eq "NULL"} continue
    set through_logic 0
    if {[$bterm getIoType] eq "INPUT"} {
        lassign [input_registers [$bterm getNet]] registers through_logic
    } else {
        set registers [output_register [$bterm getNet]]
    }
    if {[llength $registers] == 0} {
        puts "place: no register found behind port $name"
        continue
    }
    set entry [list $name $group [centre_of [[lindex [$bterm getBPins] 0] getBBox]] $registers \
                   [port_repeaters $bterm]]
    if {$through_logic} {
        lappend handshake_ports $entry
    } else {
        lappend data_ports $entry
    }
}

# A handshake cone can reach registers of other units, such as the
# order table's credit count behind ret_ready, and registers that feed
# other units, such as the fill unit's block state, which the order
# table reads. Only registers of the units that hold the group's data
# registers, whose own loads stay in that unit, are moved to the pin.
# Moved with the rest, the block state took the order table's worst
# path after the clock tree from -60 to -98 ps.
proc unit_of {inst} {
    lindex [split [$inst getName] .] 0
}

proc feeds_only_own_unit {register} {
    set unit [unit_of $register]
    set seen {}
    set cells [list $register]
    while {[llength $cells] > 0} {
        set cells [lassign $cells inst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach pin [[$output getNet] getITerms] {
                if {![$pin isInputSignal]} continue
                set next [$pin getInst]
                if {[dict exists $seen $next] || [[$next getMaster] isBlock]} continue
                dict set seen $next 1
                if {![is_register $next]} {
                    lappend cells $next
                } elseif {[unit_of $next] ne $unit} {
                    return 0
                }
            }
        }
    }
    return 1
}

# A clock gate in a cone joins only if it clocks some of the group's
# data registers. The return FIFO's row gates behind ret_ready clock
# rows that stand elsewhere, and the clock tree builder took them back
# 46 um from the pin.
proc clocks_any {gate registers} {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    set nets [list [$output getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[dict exists $registers $inst]} {
                return 1
            }
            if {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}

proc joins_cone {inst units registers} {
    if {![dict exists $units [unit_of $inst]] || ![feeds_only_own_unit $inst]} {
        return 0
    }
    expr {[$inst findITerm GCLK] eq "NULL" || [clocks_any $inst $registers]}
}

set group_units {}
set group_registers {}
foreach entry $data_ports {
    lassign $entry name group centre registers
    foreach inst $registers {
        dict set group_units $group [unit_of $inst] 1
        dict set group_registers $group $inst 1
    }
}
set handshake_ports [lmap entry $handshake_ports {
    lassign $entry name group centre registers repeaters
    set units {}
    set own {}
    if {[dict exists $group_units $group]} {
        set units [dict get $group_units $group]
        set own [dict get $group_registers $group]
    }
    list $name $group $centre [lmap inst $registers {
        expr {[joins_cone $inst $units $own] ? $inst : [continue]}
    }] $repeaters
}]

# --------------------------------------------------------------
# Row and slice copies
# --------------------------------------------------------------

# A register copied once for each row of slices stands in the spine
# within that row's span of slice pins, and one copied for each slice
# within that slice's span. A copy that the placer left outside its span
# goes to the free slot in it nearest the centre of the slice pins that
# it drives. The spans are read from the placed slices.
set slice_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    set y0 [[$block getDieArea] yMax]
    set y1 0
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND CLOCK}} continue
        set box [$pin getBBox]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set slice_spans [scan [$inst getName] u_slice_%d] [list $y0 $y1]
}

# Centre of the slice pins behind a register, through repeaters
proc load_centre {inst} {
    set xs {}
    set ys {}
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
        }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            if {[[[$pin getInst] getMaster] isBlock]} {
                lassign [centre_of [$pin getBBox]] x y
                lappend xs $x
                lappend ys $y
            } elseif {[is_repeater [$pin getInst]]} {
                set output [[[$pin getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Names from the netlist keep the backslash of their escaped brackets,
# which the patterns leave out.
proc copies_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

set copies {}
for {set row 0} {$row < $slice_rows} {incr row} {
    lassign [dict get $slice_spans $row] y0 y1
    lassign [dict get $slice_spans [expr {$row + $slice_rows}]] east_y0 east_y1
    foreach inst [copies_matching [format $row_copy_pattern $row]] {
        lappend copies [list row $inst [expr {min($y0, $east_y0)}] [expr {max($y1, $east_y1)}]]
    }
}
dict for {index span} $slice_spans {
    foreach inst [copies_matching [format $slice_copy_pattern $index]] {
        lappend copies [list slice $inst {*}$span]
    }
}

# --------------------------------------------------------------
# Slots in the spine rows
# --------------------------------------------------------------

# Every spine row is cut into slots that hold one register and leave
# room beside it at the fill of the settings. A moved register takes the
# free slot nearest its target point, by Manhattan distance, and one
# that stays holds the slot under it.
set spine_rows {}
foreach row [$block getRows] {
    if {[string match *_west [$row getName]] || [string match *_east [$row getName]]} continue
    lappend spine_rows [list [[$row getBBox] yMin] [[$row getBBox] xMin] [[$row getBBox] xMax] [$row getOrient]]
}
set spine_rows [lsort -integer -index 0 $spine_rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [lindex $spine_rows 0] row_y0 spine_x0 spine_x1

set port_registers {}
foreach entry [concat $handshake_ports $data_ports] {
    lassign $entry name group centre registers repeaters
    foreach inst $registers {
        if {[$inst getGroup] eq "NULL" && ![dict exists $port_registers $inst]} {
            dict set port_registers $inst [list $name $group {*}$centre $repeaters]
            dict incr group_counts $group
        }
    }
}

set widest 0
foreach inst [concat [dict keys $port_registers] [lmap copy $copies {lindex $copy 1}]] {
    set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
}
set slot_width [expr {max(1, int(ceil($widest / double($site_width) / $port_register_fill))) * $site_width}]
set row_slots  [expr {($spine_x1 - $spine_x0) / $slot_width}]
set taken {}

proc take_slot {x y {y_min ""} {y_max ""}} {
    global spine_rows row_y0 row_height slot_width row_slots spine_x0 taken
    set first 0
    set last [expr {[llength $spine_rows] - 1}]
    if {$y_min ne ""} {
        set first [expr {max($first, ($y_min - $row_y0 + $row_height - 1) / $row_height)}]
        set last  [expr {min($last, ($y_max - $row_y0) / $row_height - 1)}]
    }
    set nearest [expr {max($first, min($last, ($y - $row_y0) / $row_height))}]
    set column  [expr {max(0, min($row_slots - 1, ($x - $spine_x0) / $slot_width))}]

    set best ""
    set best_cost 0
    for {set step 0} {$nearest - $step >= $first || $nearest + $step <= $last} {incr step} {
        if {$best ne "" && ($step - 1) * $row_height > $best_cost} break
        foreach row [lsort -unique [list [expr {$nearest - $step}] [expr {$nearest + $step}]]] {
            if {$row < $first || $row > $last} continue
            set dy [expr {abs($row_y0 + $row * $row_height + $row_height / 2 - $y)}]
            for {set offset 0} {$offset < $row_slots} {incr offset} {
                set found ""
                foreach slot [list [expr {$column - $offset}] [expr {$column + $offset}]] {
                    if {$slot >= 0 && $slot < $row_slots && ![dict exists $taken "$row $slot"]} {
                        set found $slot
                        break
                    }
                }
                if {$found ne ""} break
            }
            if {$found eq ""} continue
            set cost [expr {abs($spine_x0 + $found * $slot_width + $slot_width / 2 - $x) + $dy}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $row $found]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "place: no free slot near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    }
    return $best
}

proc move_to_slot {inst row slot} {
    global spine_rows spine_x0 slot_width taken
    lassign [lindex $spine_rows $row] row_y - - orient
    $inst setOrient $orient
    $inst setLocation [expr {$spine_x0 + $slot * $slot_width}] $row_y
    dict set taken "$row $slot" 1
}

proc slot_under {inst} {
    global row_y0 row_height spine_x0 slot_width row_slots spine_rows
    lassign [centre_of [$inst getBBox]] x y
    set row [expr {($y - $row_y0) / $row_height}]
    set slot [expr {($x - $spine_x0) / $slot_width}]
    if {$row < 0 || $row >= [llength $spine_rows] || $slot < 0 || $slot >= $row_slots} {
        return ""
    }
    list $row $slot
}

# --------------------------------------------------------------
# Moves
# --------------------------------------------------------------

# Registers that stay hold their slots before any is moved.
set pull [ord::microns_to_dbu $port_pull_distance]
set far {}
dict for {inst entry} $port_registers {
    lassign $entry name group x y
    lassign [centre_of [$inst getBBox]] cell_x cell_y
    if {abs($cell_x - $x) + abs($cell_y - $y) > $pull} {
        lappend far $inst
    } elseif {[set slot [slot_under $inst]] ne ""} {
        dict set taken $slot 1
    }
}

# The timing-driven placer has already buffered the port's wire where
# the register stood, so the repeaters between port and register follow
# it, and repair sizes them again. Left behind, they doubled back to the
# old place and made wires of 280 um for 8 um between pin and register.
set moved {}
foreach inst $far {
    lassign [dict get $port_registers $inst] name group x y repeaters
    move_to_slot $inst {*}[take_slot $x $y]
    lassign [$inst getLocation] new_x new_y
    foreach repeater $repeaters {
        $repeater setLocation $new_x $new_y
    }
    dict incr moved $group
}

# The gates between a handshake input and its moved registers follow
# them. Left where the placer put them, next to the registers' old
# place, they kept the path from l1_req_ready to the hold state 247 um
# long for 9 um between pin and register.
set cone_moves 0
foreach entry $handshake_ports {
    lassign $entry name group centre registers
    set targets [lmap inst $registers {expr {$inst in $far ? $inst : [continue]}}]
    if {[llength $targets] == 0} continue
    set xs [lmap inst $targets {lindex [$inst getLocation] 0}]
    set ys [lmap inst $targets {lindex [$inst getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    foreach gate [cone_gates [[$block findBTerm $name] getNet] $targets] {
        lassign [$gate getLocation] gate_x gate_y
        if {abs($gate_x - $x) + abs($gate_y - $y) > $pull} {
            $gate setLocation $x $y
            incr cone_moves
        }
    }
}
puts "place: $cone_moves gates of handshake cones moved with their registers"

dict for {group count} $group_counts {
    set count_moved 0
    if {[dict exists $moved $group]} {
        set count_moved [dict get $moved $group]
    }
    puts [format "place: %-10s %5d first registers, %4d moved to their pins" $group $count $count_moved]
}

set row_copies 0
set slice_copies 0
foreach copy $copies {
    lassign $copy kind inst y_min y_max
    incr ${kind}_copies
    lassign [centre_of [$inst getBBox]] x y
    if {$x >= $spine_x0 && $x <= $spine_x1 && $y >= $y_min && $y <= $y_max} continue
    set centre [load_centre $inst]
    if {[llength $centre] == 0} {
        set centre [list [expr {($spine_x0 + $spine_x1) / 2}] [expr {($y_min + $y_max) / 2}]]
    }
    move_to_slot $inst {*}[take_slot {*}$centre $y_min $y_max]
}
puts "place: $row_copies row copies and $slice_copies slice copies, each now within its slices' span"
