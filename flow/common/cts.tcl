# ==============================================================
# cts.tcl
# Clock trees, then setup and hold repair at SS and FF
# ==============================================================

source flow/common/stage.tcl

read_db $build_dir/place.odb
read_sdc constraints/${design}_func.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# --------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, apart from
# the registers that they exchange data with. Their clock pins are taken
# off the net here and hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# --------------------------------------------------------------
# Trees
# --------------------------------------------------------------

# Clock wires are estimated on M5, where the tree's trunks run, instead
# of the platform's average, which is nearly three times as resistive.
set_wire_rc -clock -layer $clock_wire_layer

# A level may name the levels of the tree that get wider spacing.
set ndr_options {}
if {[info exists clock_ndr_levels]} {
    set ndr_options [list -apply_ndr $clock_ndr_levels]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$ndr_options

# --------------------------------------------------------------
# SRAMs onto the register tree
# --------------------------------------------------------------

# A leaf net drives register clock pins directly, not through a gate.
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set drives_registers 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set master [[$pin getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [[$pin getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM gets a leaf buffer of its own at its clock pin, a copy of the
# leaf buffer of its former net that stands nearest, driven from the same
# net. Its clock then arrives with those registers', and its pin and wire
# stay off their leaf, whose slew they would spoil.
dict for {name net_name} $sram_clocks {
    set inst [$block findInst $name]
    set pin  [$inst findITerm $sram_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach net [leaf_nets [$block findNet $net_name]] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest [$driver getInst]
                set nearest_distance $distance
            }
        }
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clock_buffer]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set leaf [odb::dbNet_create $block ${name}_clock]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    puts [format "cts: %s clock from a copy of %s, which stands %.1f um away" $name [$nearest getName] \
              [ord::dbu_to_microns $nearest_distance]]
}
global_connect
join_fence_cells
detailed_placement

# --------------------------------------------------------------
# Timing with the built trees
# --------------------------------------------------------------

# The constraints measure port budgets from the mean clock arrival at the
# registers once the tree exists, so they are read again.
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
report_stage cts_tree

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
repair_hold
join_fence_cells
detailed_placement
check_placement -verbose
global_connect

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew.rpt
report_clock_skew -hold >> $build_dir/cts_skew.rpt
report_stage cts
report_design_area

write_db $build_dir/cts.odb
write_verilog $build_dir/cts.v
