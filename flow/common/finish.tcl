# ==============================================================
# finish.tcl
# Fill, final checks and hand-off files of a routed level
# ==============================================================

source flow/common/stage.tcl
source flow/common/eco_steps.tcl
if {[file exists flow/$design_level/eco_settings.tcl]} {
    source flow/$design_level/eco_settings.tcl
}

load_stage eco
set block [ord::get_db_block]

# --------------------------------------------------------------
# Faster flavour
# --------------------------------------------------------------

# The swap stage's list gives late cells their faster twins. Filler
# placement keeps each implant's own fillers beside its cells, so the
# fill and decap lists gain the twins too.
if {[read_swap_flavour]} {
    puts "finish: [apply_swaps $build_dir/swaps.tsv] cells take the faster flavour"
    lappend filler_cells {*}[flavour_twins $filler_cells]
    lappend physical_cells {*}[flavour_twins $physical_cells]
}

# --------------------------------------------------------------
# Fill
# --------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------
# Supply connections
# --------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$pin getMTerm] getName]
        }
    }
}
puts "finish: [llength $unconnected] supply pins unconnected [lrange $unconnected 0 9]"
if {[llength $unconnected] > 0} {
    error "finish: supply pins are left unconnected"
}

# --------------------------------------------------------------
# Hand-off files
# --------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# the layout is written first.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves every
# corner.
# The extractor refuses a layout with shorts, so a level routed with
# faults may end here, without parasitics or timing reports.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    if {!$routing_faults_allowed} {
        error $message
    }
    puts "finish: no parasitics, since the layout has router faults: $message"
    exit
}
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# The port budgets count from the mean clock arrival, which the SDC takes
# when it is read. Read on the tree without wires, it picked a register
# 24 ps early at the slice, and the final report read its outputs 14 ps
# worse than the sign-off, so the SDC is read again with the wires.
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

report_clock_skew > $build_dir/final_skew.rpt
report_clock_skew -hold >> $build_dir/final_skew.rpt
report_stage final
report_design_area

# An endpoint that no constraint reaches fails the level. The check also
# names input ports that drive nothing, and registers whose data is timed
# only by a path delay from an unclocked port (the reset's first stage),
# so each name is looked at again.
check_setup -verbose -unconstrained_endpoints -no_clock > $build_dir/final_unconstrained.rpt
set channel [open $build_dir/final_unconstrained.rpt]
set lines [split [string trim [read $channel]] \n]
close $channel
set unconstrained {}
foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || [string match {\[*} $name]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
        continue
    }
    lappend unconstrained $name
}
if {[llength $unconstrained] > 0} {
    puts [join $lines \n]
    error "finish: endpoints without a constraint or a clock: [lrange $unconstrained 0 9]"
}
