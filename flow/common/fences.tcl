# ==============================================================
# fences.tcl
# Cells that serve only a fence's members stand inside the fence
# ==============================================================

# A fence holds the registers that the floorplan puts in it. The cells
# that serve only those registers, such as the logic between two of
# their stages, the buffers that repair puts on their inputs and the
# leaf buffers of their clock, belong to no group, so the legalizer
# moves them out of the fence, onto the nearest rows along its edges.
# At the top, about 350 such cells filled the three rows on each side of
# a texture fence to over 80%, and those rails had the level's worst
# static drop.
#
# The floorplan lets the logic between members join, each cell whose
# inputs and loads are all members ('internal'), so that the global
# placer spreads it among them. Before each later legalization, a cell
# joins when it either serves only members (every load of its outputs is
# a member, with no port on those nets) or is fed only by members, and
# stands inside the fence or within a margin of its edges ('near'). The
# margin keeps cells near their own pins, such as the port buffers and
# the repeaters of the texture wires, where they are. A cell that joins
# may let the cells next to it on its nets join too.
set fence_margin 3.0

proc join_fence_cells {{rule near}} {
    global fence_margin
    set block  [ord::get_db_block]
    set margin [ord::microns_to_dbu $fence_margin]
    set joined 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set boxes {}
        foreach box [$region getBoundaries] {
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
        set members [dict create]
        foreach inst [$group getInsts] {
            dict set members [$inst getName] 1
        }

        # Cells of no group that stand within the grown fence
        set candidates {}
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} continue
            if {$rule eq "internal"} {
                lappend candidates $inst
                continue
            }
            lassign [$inst getLocation] x y
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    lappend candidates $inst
                    break
                }
            }
        }

        set changed 1
        while {$changed} {
            set changed 0
            set left {}
            foreach inst $candidates {
                set serves [serves_only $inst $members]
                set fed    [fed_only $inst $members]
                if {$rule eq "internal" ? ($serves && $fed) : ($serves || $fed)} {
                    $group addInst $inst
                    dict set members [$inst getName] 1
                    incr joined
                    set changed 1
                } else {
                    lappend left $inst
                }
            }
            set candidates $left
        }
        puts [format "fences: %s holds %d cells" [$group getName] [dict size $members]]
    }
    puts "fences: $joined cells joined their fence"
}

# True when the cell drives at least one load, and every load of every
# output is a member.
proc serves_only {inst members} {
    set loads 0
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load eq $pin || ![$load isInputSignal]} continue
            if {![dict exists $members [[$load getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

# True when the cell has inputs, and a member drives every one of them.
proc fed_only {inst members} {
    set inputs 0
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        set driven 0
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            if {![dict exists $members [[$driver getInst] getName]]} {
                return 0
            }
            set driven 1
        }
        if {!$driven} {
            return 0
        }
        incr inputs
    }
    return [expr {$inputs > 0}]
}
