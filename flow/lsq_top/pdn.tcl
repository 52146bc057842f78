# ==============================================================
# pdn.tcl
# Top power grid from the rails to the bumps, and pins
# ==============================================================

source flow/common/kit.tcl
source flow/lsq_top/settings.tcl
source flow/common/blocks.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/floorplan.odb

# --------------------------------------------------------------
# Bump map
# --------------------------------------------------------------

# The map is generated for one die size, and a stale one would put the
# M9 straps beside the bumps, so the script stops on a mismatch.
set die [[ord::get_db_block] getDieArea]
set die_size [format "%s x %s" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

set bumps {}
set channel [open $bump_map]
foreach line [split [read $channel] \n] {
    if {[regexp {from a die of (\S+ x \S+) um} $line -> map_size] && $map_size ne $die_size} {
        error "pdn: $bump_map is for a die of $map_size um, not $die_size um"
    }
    if {[regexp {^bump_} $line]} {
        lappend bumps [split $line ,]
    }
}
close $channel

set bump_columns [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
set bump_pitch   [format %.3f [expr {[lindex $bump_columns 1] - [lindex $bump_columns 0]}]]
puts "pdn: [llength $bumps] bumps in [llength $bump_columns] columns at $bump_pitch um"

# --------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------
# Top grid
# --------------------------------------------------------------

# Rows of the spine and of the repeater blocks
set spine_x0 $die_width
set spine_x1 0.0
set repeater_blocks {}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    if {[regexp {_(west|east)$} [$row getName]]} {
        dict set repeater_blocks "$x0 $x1" 1
        continue
    }
    set spine_x0 [expr {min($spine_x0, $x0)}]
    set spine_x1 [expr {max($spine_x1, $x1)}]
}

define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps, one of each net at most a rail run apart, with the outer
# straps a set gap inside the rows' ends. At the spine's edges the gap is
# about half a run, because every wire from a slice pin crosses into the
# spine there and stacked vias would block its M4 and M6 tracks.
proc add_rail_straps {x0 x1 edge_gap run} {
    global m7_width m7_spacing
    set pair   [expr {2 * $m7_width + $m7_spacing}]
    set span   [expr {$x1 - $x0 - 2 * $edge_gap - $pair}]
    set straps [expr {int(ceil($span / $run)) + 1}]
    set pitch  [expr {floor(1000 * $span / ($straps - 1)) / 1000}]
    set first  [expr {$x0 + $edge_gap + $m7_width / 2}]
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $pitch \
        -offset $first -number_of_straps $straps
    puts [format "pdn: %d M7 straps of each net every %.3f um from %.3f um" $straps $pitch $first]
}

add_rail_straps $spine_x0 $spine_x1 $spine_strap_gap $spine_rail_run
foreach span [dict keys $repeater_blocks] {
    lassign $span x0 x1
    add_rail_straps $x0 $x1 $repeater_strap_gap $repeater_rail_run
}

# M8 and M9 carry supply only, so they are as dense as the rules allow.
# Under every bump column run M9 straps of each net, VDD to the west and
# VSS to the east of the column's centre, and the pad of each bump
# covers all the straps of its net. The grid generator silently drops
# every second strap of a net where they stand 1.6 um apart, so they
# stand 2.4 um apart.
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset 2.0
for {set strap 0} {$strap < $m9_straps} {incr strap} {
    set offset [expr {[lindex $bump_columns 0] - $m9_spacing / 2 - $m9_width / 2 - $strap * $m9_strap_step}]
    add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_spacing + 2 * $strap * $m9_strap_step}] \
        -pitch $bump_pitch -offset $offset -starts_with POWER
}

# V8 cuts at the default pitch break the layout rules of the GDS merge.
add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts at the default pitch stand closer than the rules allow.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------
# Slice grid
# --------------------------------------------------------------

# The top grid stops this far from each slice. Within the placement halo
# it leaves room for the stacked vias of the repeater rows' outer rails,
# which begin just over 1 um above a slice.
set slice_grid_halo 0.5
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $hard_blocks \
    -halo [lrepeat 4 $slice_grid_halo]

# Dense M7 straps over each slice land on its M6 supply pins. V6 cuts
# at the default pitch stand 34 nm apart, closer than the rules allow,
# and a dense array breaks the deck's spacing table, so the cuts stand
# 0.34 um apart along M6 and 0.08 um across it.
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7

add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Pins are placed once the grid stands, because an M7 pin under a supply
# strap has no access for the router. South and north pins stand within
# the spine and its plain channels. The texture bus enters and leaves in
# its two channels, the low half of the bits in the southern one, which
# lie above west slice rows given by the settings.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set west_slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    set box [$inst getBBox]
    if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
        lappend west_slices [list [$box yMin] [$box yMax] [$box xMax]]
    }
}
set west_slices [lsort -integer -index 0 $west_slices]
set slice_width [ord::dbu_to_microns [lindex $west_slices 0 2]]
set spine_span "$slice_width-[expr {$die_width - $slice_width}]"

set texture_spans {}
foreach row $texture_channels {
    set bottom [ord::dbu_to_microns [lindex $west_slices $row 1]]
    set top    [ord::dbu_to_microns [lindex $west_slices [expr {$row + 1}] 0]]
    lappend texture_spans "$bottom-$top"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set spine_groups {}
foreach {patterns edge span} $pin_sides {
    set ports [get_ports $patterns]
    if {$span eq "spine"} {
        set names {}
        foreach port $ports {
            lappend names [get_full_name $port]
        }
        dict lappend spine_groups $edge [lsort -dictionary $names]
        continue
    }
    set bits_per_channel [expr {[llength $ports] / [llength $texture_spans]}]
    set groups [lrepeat [llength $texture_spans] {}]
    foreach port $ports {
        set name [get_full_name $port]
        set channel [expr {[scan [lindex [split $name {[]}] 1] %d] / $bits_per_channel}]
        lset groups $channel [concat [lindex $groups $channel] [list $name]]
    }
    foreach names $groups span $texture_spans {
        set_io_pin_constraint -pin_names $names -region $edge:$span
    }
}

# The spine's pins are spread evenly along the span in the order of
# their groups and names, a run of pins at a time, so that each bus
# keeps its bit order along the edge. With the registers moved beside
# their pins after placement, this gave 1.3% less placed wire than pins
# spread by the pin placer alone.
lassign [split $spine_span -] span_start span_end
dict for {edge groups} $spine_groups {
    set names [concat {*}$groups]
    set pitch [expr {($span_end - $span_start) / [llength $names]}]
    for {set first 0} {$first < [llength $names]} {incr first $pin_run} {
        set run [lrange $names $first [expr {$first + $pin_run - 1}]]
        set start [format %.3f [expr {$span_start + $first * $pitch}]]
        set end   [format %.3f [expr {$span_start + ($first + [llength $run]) * $pitch}]]
        set_io_pin_constraint -pin_names $run -region $edge:$start-$end
    }
}

place_pins -hor_layers [dict get $edge_layers left] -ver_layers [dict get $edge_layers bottom] \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -corner_avoidance 0

# --------------------------------------------------------------
# Results
# --------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
