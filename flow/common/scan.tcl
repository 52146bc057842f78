# ==============================================================
# scan.tcl
# Scan flop swap and placement-ordered chain stitching
# ==============================================================

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------

# The kit's scan flop has the plain flop's D, CLK and QN, plus SE and SI.
# Each plain flop is replaced in place by the scan flop of the same drive,
# because the tool's own scan replacement fails on this kit. SI loops back
# to the flop's own output until the chains are stitched after placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
        set scan_master [$db findMaster $scan_name]

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block ${name}_qn]
        }

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        [$scan_inst findITerm SI] connect [dict get $nets QN]
    }
    puts "scan: [llength $flops] flops swapped to scan flops"
}

# Clock gates that synthesis inferred have their test enable tied low;
# every gate must open in shift mode, so each is moved onto scan_en.
proc tie_gates_to_scan_enable {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
        if {$net ne "NULL"} {
            $pin disconnect
            remove_dangling_tie $net
        }
        $pin connect $scan_enable
        incr moved
    }
    puts "scan: $moved clock gates moved onto scan_en"
}

# A net left without loads goes, with a tie cell or buffer that drives
# it, and so on back along the buffers that synthesis put after the tie.
proc remove_dangling_tie {net} {
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$input ne "NULL"} {
                remove_dangling_tie $input
            }
        }
    }
    odb::dbNet_destroy $net
}

# --------------------------------------------------------------
# Stitching
# --------------------------------------------------------------

# Flops are sorted by height and cut into equal bands, one chain each.
# A chain runs east along the upper half of its band and back west along
# the lower half, so both of its ends lie at the west edge, near the scan
# pins. Only chains 0 to count-1 of the scan ports are used.
#
# Options, for a level with more than one clock or its scan pins on
# another edge:
#   -flops   the flops to stitch, default every scan flop
#   -first   scan port of the first chain, default 0
#   -ends    edge of both chain ends, west (default) or south; with
#            south the bands are columns and the chains run north and back
#   -not_last  pattern of instance names that must not end a chain
proc stitch_scan_chains {count args} {
    set block [ord::get_db_block]
    set options [dict merge {-flops {} -first 0 -ends west -not_last {}} $args]

    set flops {}
    set chosen [dict get $options -flops]
    if {[llength $chosen] == 0} {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend chosen $inst
            }
        }
    }
    foreach inst $chosen {
        lassign [$inst getLocation] x y
        if {[dict get $options -ends] eq "south"} {
            lappend flops [list $inst $y $x]
        } else {
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set band  [lrange $flops $first $last]
        set half  [expr {[llength $band] / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 1 [lrange $band $half end]]
        set order [concat $upper $lower]

        # A synchroniser's first stage may go metastable, so it is moved
        # one place up the chain instead of driving the scan output.
        set pattern [dict get $options -not_last]
        if {$pattern ne "" && [string match $pattern [[lindex $order end 0] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        set port [expr {[dict get $options -first] + $chain}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_net\[$port\]"]
            $scan_in connect $previous
        }
        foreach entry $order {
            set inst [lindex $entry 0]
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            remove_dangling_tie $tied
        }
        $scan_out connect $previous
        puts "scan: chain $port holds [llength $order] flops"
    }
}
