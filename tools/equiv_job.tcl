# ==============================================================
# equiv_job.tcl
# Netlist copy and job file for eqcheck
# ==============================================================

set top        $env(EQUIV_TOP)
set work_dir   $env(EQUIV_DIR)
set netlist    $env(EQUIV_NETLIST)
set removed    $env(EQUIV_REMOVE_PORTS)
set clocks     $env(EQUIV_CLOCKS)
set constants  $env(EQUIV_CONSTANTS)
set libs       $env(EQUIV_LIBS)
set ignored    $env(EQUIV_IGNORED_CELLS)
set budget     $env(EQUIV_BUDGET_S)
set threads    $env(THREADS)

proc yaml_list {words} {
    set quoted {}
    foreach word $words {
        lappend quoted '$word'
    }
    return "\[[join $quoted {, }]\]"
}

# --------------------------------------------------------------
# Netlist without the removed outputs
# --------------------------------------------------------------

set channel [open $netlist r]
set text [read $channel]
close $channel

set head_start [string first "module $top" $text]
if {$head_start < 0} {
    error "module $top not found in $netlist"
}
set head_end   [string first ");" $text $head_start]
set body_end   [string first "endmodule" $text $head_end]
set open_paren [string first "(" $text $head_start]

set ports {}
foreach port [split [string range $text [expr {$open_paren + 1}] [expr {$head_end - 1}]] ,] {
    set port [string trim $port]
    if {$port ni $removed} {
        lappend ports $port
    }
}
set head "[string range $text $head_start $open_paren][join $ports {, }]);"

# The port becomes a plain wire, so the scan flop that drove it stays
# in the netlist and its net keeps a declaration.
set body [string range $text [expr {$head_end + 2}] [expr {$body_end - 1}]]
foreach port $removed {
    set pattern "(\n\[ \t\]*)output(\[ \t\]+(?:\\\[\[^\]\]*\\\]\[ \t\]*)?)[string map {\\ \\\\} $port](\[ \t\]*;)"
    if {![regsub $pattern $body "\\1wire\\2$port\\3" body]} {
        error "output $port not found in module $top of $netlist"
    }
}

file mkdir $work_dir/in
set channel [open $work_dir/in/net.v w]
puts -nonewline $channel [string range $text 0 [expr {$head_start - 1}]]
puts -nonewline $channel $head
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel

# --------------------------------------------------------------
# Keys asked for by the synthesis hints
# --------------------------------------------------------------

set hint_keys {}
set channel [open $work_dir/in/hints/hints.lec r]
while {[gets $channel line] >= 0 && [string match "#*" $line]} {
    if {[regexp {^# the job needs (.*)$} $line -> keys]} {
        foreach key [split $keys ,] {
            lappend hint_keys [string trim $key]
        }
    }
}
close $channel

# --------------------------------------------------------------
# Job
# --------------------------------------------------------------

set job {}
lappend job "input_paths:"
lappend job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
lappend job "  - \['in/net.v', 'in/ref.v.boxes'\]"
lappend job "verilog_design1_top: '$top'"
lappend job "verilog_design2_top: '$top'"
lappend job "liberty_files: [yaml_list $libs]"
if {[llength $ignored] > 0} {
    lappend job "ignored_cells: [yaml_list $ignored]"
}

# Claim
lappend job "mode: replace"
lappend job "golden_x: free"
lappend job "coarse_cells: true"
lappend job "clock: [yaml_list $clocks]"
set held {}
foreach pair $constants {
    lassign [split $pair =] name value
    lappend held "$name: $value"
}
if {[llength $held] > 0} {
    lappend job "constants: {[join $held {, }]}"
}

# Several clocks need the control rule off, which leaves crossings
# between them unchecked.
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
foreach key $hint_keys {
    lappend job $key
}

# Search and budgets
lappend job "hints: \['in/hints'\]"
lappend job "threads: $threads"
lappend job "budget_wall_s: $budget"

# Results
lappend job "report_json: 'report.json'"
lappend job "log_file: 'eqcheck.log'"
lappend job "trace_vcd: 'difference.vcd'"

set channel [open $work_dir/job.yaml w]
puts $channel [join $job \n]
close $channel
