# ==============================================================
# flat_timing.tcl
# Setup and hold across the top and its slices
# ==============================================================

set top         lsq_top
set block       lsq_slice
set block_clock clk
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set digits      1

# --------------------------------------------------------------
# Views and netlists
# --------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# The slice netlist comes first, so that the top links its instances to
# it instead of a black box. Linking keeps the hierarchy, because each
# slice's parasitics are read under its instance path.
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

set slices {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match "$block*" [get_property $cell ref_name]]} {
        lappend slices [get_full_name $cell]
    }
}
if {[llength $slices] == 0} {
    error "flat_timing: $::env(FLAT_TOP_NETLIST) holds no instance of $block"
}

# --------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------

proc read_parasitics {} {
    global slices
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(FLAT_BLOCK_SPEF)
    }
}

# The SDC places its port budgets at the mean clock arrival of the
# built tree, so the wires must be known before it is read. It also sets
# the port loads, which the timer takes only from a later SPEF read, so
# the parasitics are read once more after it.
read_parasitics
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where each slice is a macro. The
# slices' registers outnumber the top's four to one and are clocked
# earlier, so with them the reference moved 24 ps earlier at FF and 44 ps
# at SS, and the L1 response ports missed hold. The clock is therefore
# stopped at each slice's clock input while the SDC picks its reference
# registers.
set slice_clock_loads {}
foreach slice $slices {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$block_clock]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {[llength $loads] == 0} {
        error "flat_timing: nothing inside $slice is clocked from its pin $block_clock"
    }
    lappend slice_clock_loads {*}$loads
}
set_disable_timing $slice_clock_loads
read_sdc constraints/${top}_$mode.sdc
set_propagated_clock [all_clocks]
set top_registers 0
foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner in $slices} {
        error "flat_timing: the clock still reaches [get_full_name $pin] while the SDC is read"
    }
    incr top_registers
}
unset_disable_timing $slice_clock_loads
puts [format "flat_timing: port budgets from the mean clock arrival at the top's %d registers" $top_registers]
read_parasitics

# Nets without wires (ties and unloaded outputs) have no parasitics. A
# slice or top file that was not read would leave tens of thousands.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing: cannot read the parasitic annotation:\n$annotation"
}
set nets [llength [get_nets -hierarchical *]]
puts [format "flat_timing: %d slices, %d nets, %d drivers without parasitics" \
          [llength $slices] $nets $unannotated]
if {$unannotated > 0.01 * $nets} {
    error "flat_timing: over 1% of the drivers have no parasitics"
}

# --------------------------------------------------------------
# Slack
# --------------------------------------------------------------

# A miss listed in signoff/pending as LEVEL.flat.CHECK.MODE.CORNER, where
# the key may hold wildcards (lsq_top.flat.setup.*), is printed as open.
set pending_keys {}
set pending_file [open $::env(PENDING)]
foreach line [split [read $pending_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend pending_keys [lindex [split $line] 0]
}
close $pending_file

proc listed {key} {
    global pending_keys
    foreach pattern $pending_keys {
        if {[string match $pattern $key]} {
            return 1
        }
    }
    return 0
}

set failures 0
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set figures [format "WNS %.${digits}f ps  TNS %.${digits}f ps" $wns $tns]
    set key "$top.flat.$check.$mode.$corner"
    if {$wns >= 0} {
        puts [format "PASS  %-6s %-5s %-2s  %s" $check $mode $corner $figures]
        continue
    }
    if {[listed $key]} {
        puts [format "OPEN  %-6s %-5s %-2s  %s (listed as pending)" $check $mode $corner $figures]
    } else {
        puts [format "FAIL  %-6s %-5s %-2s  %s (no row %s in the pending list)" $check $mode $corner $figures $key]
        incr failures
    }
    report_checks -path_delay $side -format end -group_path_count 5 -digits $digits
}

if {$failures > 0} {
    puts "flat_timing: $failures checks failed in $mode at $corner"
    exit 1
}
puts "flat_timing: no miss in $mode at $corner that is not listed as pending"
