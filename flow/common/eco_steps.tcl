# ==============================================================
# eco_steps.tcl
# Threshold flavour swaps on a routed level
# ==============================================================

# A level may name a faster threshold flavour of its cells for its
# routed ECO stage in flow/LEVEL/eco_settings.tcl. The flavour's views
# come from the environment (SWAP_CELL_LEF, SWAP_CELL_LIBS and, in a
# session with the fast corner, FAST_SWAP_CELL_LIBS).

# --------------------------------------------------------------
# Faster flavour
# --------------------------------------------------------------

# Reads the views of the faster flavour. Its cells have the footprint,
# pins and blockages of the level's own, and differ only in their
# threshold implant, so a swap needs no new wires. No repair picks them:
# only swap_flavour_on_late_paths does. The database keeps the flavour's
# LEF once a stage has read it. Returns 0 where the level has no flavour.
proc read_swap_flavour {} {
    global timing_corners
    if {![info exists ::env(SWAP_CELL_LIBS)] || $::env(SWAP_CELL_LIBS) eq ""} {
        return 0
    }
    set lef $::env(SWAP_CELL_LEF)
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
    if {[llength $timing_corners] == 2} {
        foreach lib $::env(SWAP_CELL_LIBS) {
            read_liberty -corner SS $lib
        }
        foreach lib $::env(FAST_SWAP_CELL_LIBS) {
            read_liberty -corner FF $lib
        }
    } else {
        foreach lib $::env(SWAP_CELL_LIBS) {
            read_liberty $lib
        }
    }
    if {[info exists ::swap_suffixes]} {
        set_dont_use [get_lib_cells *[lindex $::swap_suffixes 1]]
    }
    return 1
}

# The faster flavour's twins of a list of cells. Filler placement keeps
# each implant's own fillers beside its cells, so the fill and decap
# lists gain the twins once cells of the flavour stand in the level.
proc flavour_twins {cells} {
    global swap_suffixes
    lassign $swap_suffixes from to
    set twins {}
    foreach cell $cells {
        if {[string match *$from $cell]} {
            lappend twins [string range $cell 0 end-[string length $from]]$to
        }
    }
    return $twins
}

# Cells whose outputs drive clock nets: their flavour sets the tree's
# latency, which the port budgets and the slices' balance count on.
proc clock_network_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                dict set cells [[$pin getInst] getName] 1
            }
        }
    }
    return $cells
}

# Every cell of the level's own flavour on the worst path to each
# endpoint under the margin takes its twin of the faster flavour, round
# after round, until the worst slack reaches the margin or no path has a
# cell left to swap. A swap that takes the hold slack through the cell
# below the floor, or below what it was if that was lower, is taken back
# and not tried again. Clock network cells keep their flavour, and the
# swap stops before the flavour's share of the level's cells (taps,
# macros and blocks aside) passes the given limit. Returns a list of the
# swapped cells' names and their new masters.
proc swap_flavour_on_late_paths {margin rounds share_limit hold_floor} {
    global swap_suffixes
    lassign $swap_suffixes from to
    set clock_cells [clock_network_cells]
    set cells 0
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        if {[string match *$to [$master getName]]} {
            incr swapped
        }
    }
    set allowed [expr {int($share_limit * $cells) - $swapped}]
    set swapped 0
    unset_dont_use [get_lib_cells *$to]
    set full 0
    set kept {}
    set swaps {}
    for {set round 1} {$round <= $rounds && !$full} {incr round} {
        set count 0
        set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
                       -endpoint_path_count 1 -slack_max $margin]
        foreach path_end $paths {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                set inst [$pin instance]
                if {[dict exists $clock_cells [get_full_name $inst]]} continue
                set master [get_property $inst ref_name]
                if {![string match *$from $master]} continue
                set twin [string range $master 0 end-[string length $from]]$to
                set cell [get_lib_cells -quiet */$twin]
                if {[llength $cell] == 0 || [dict exists $kept [get_full_name $inst]]} continue
                if {$swapped + $count >= $allowed} {
                    set full 1
                    break
                }
                set hold_before [get_property $pin slack_min]
                replace_cell $inst [lindex $cell 0]
                set hold_after [get_property $pin slack_min]
                if {$hold_after < min($hold_floor, $hold_before)} {
                    replace_cell $inst [lindex [get_lib_cells */$master] 0]
                    dict set kept [get_full_name $inst] 1
                    continue
                }
                lappend swaps [get_full_name $inst] $twin
                incr count
            }
            if {$full} break
        }
        incr swapped $count
        puts [format "flavour round %d: %d cells on %d paths (%d kept for hold), worst setup %.1f, hold %.1f" \
                  $round $count [llength $paths] [dict size $kept] [worst_slack_at SS max] [worst_slack_at FF min]]
        if {$full} {
            puts [format "the flavour's share of %d cells reached %.0f%%" $cells [expr {100.0 * $share_limit}]]
        }
        if {$count == 0 || [worst_slack_at SS max] >= $margin} break
    }
    set_dont_use [get_lib_cells *$to]
    return $swaps
}

# Gives each cell of a list of names and masters that master, as
# swap_flavour_on_late_paths wrote it.
proc apply_swaps {file} {
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] \n] {
        if {$line eq ""} continue
        lassign [split $line \t] name master
        set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
        set cell [get_lib_cells -quiet */$master]
        if {[llength $inst] != 1 || [llength $cell] == 0} {
            error "the swap list names $name and $master, which the level does not have"
        }
        replace_cell $inst [lindex $cell 0]
        incr count
    }
    close $channel
    return $count
}
