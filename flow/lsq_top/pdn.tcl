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

# Rails in the spine rise to narrow M7 straps through stacked vias. Each
# stack blocks the M4 and M6 tracks that it crosses, so no strap stands
# near the spine's edges, where the wires of every slice pin cross into
# the spine. The straps keep 5 um from both edges and stand at most
# 10.8 um apart, so every rail is within about 5.4 um of a strap of its
# net. M8 and M9 carry supply only. Under every bump column runs one M9
# strap of each net, VDD to the west and VSS to the east of the column's
# centre, so each bump of the checkerboard lands on its own. The offsets
# are the centre lines of the first straps.
set m7_width   0.160
set m7_spacing 0.192
set m7_edge_gap 5.0
set m7_pitch_max 10.8
set spine_x0   [expr {$die_width}]
set spine_x1   0.0
foreach row [[ord::get_db_block] getRows] {
    if {[string match *_west [$row getName]] || [string match *_east [$row getName]]} continue
    set box [$row getBBox]
    set spine_x0 [expr {min($spine_x0, [ord::dbu_to_microns [$box xMin]])}]
    set spine_x1 [expr {max($spine_x1, [ord::dbu_to_microns [$box xMax]])}]
}
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
set m7_span    [expr {$spine_x1 - $spine_x0 - 2 * $m7_edge_gap - $m7_pair}]
set m7_straps  [expr {int(ceil($m7_span / $m7_pitch_max)) + 1}]
set m7_pitch   [expr {floor(1000 * $m7_span / ($m7_straps - 1)) / 1000}]
set m7_offset  [expr {fmod($spine_x0 + $m7_edge_gap + $m7_width / 2, $m7_pitch)}]
puts [format "pdn: %d M7 straps of each net every %.3f um, %.1f um inside the spine's edges" \
          $m7_straps $m7_pitch $m7_edge_gap]
set m9_offset  [expr {[lindex $bump_columns 0] - $m9_spacing / 2 - $m9_width / 2}]

define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
    -offset $m9_offset -starts_with POWER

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
foreach {patterns edge span} $pin_sides {
    set ports [get_ports $patterns]
    if {$span eq "spine"} {
        set names {}
        foreach port $ports {
            lappend names [get_full_name $port]
        }
        set_io_pin_constraint -pin_names $names -region $edge:$spine_span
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
