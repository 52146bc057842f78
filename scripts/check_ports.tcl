# ==============================================================
# check_ports.tcl
# Distance from each port pin to its first register
# ==============================================================

source flow/common/kit.tcl
set level $::env(LEVEL)
source flow/$level/settings.tcl

# Repair may size a data inverter up to a clock inverter (CKINVDC), which
# repeats the signal as any other inverter does.
lappend repeater_cells CKINV*

set design_file $::env(CHECK_DESIGN)
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}
puts "check_ports: $level, $design_file"

set block [ord::get_db_block]

# A group listed in signoff/pending as LEVEL.ports.GROUP (the pattern
# without its star) is printed as open and does not fail the run.
set pending_groups {}
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "$level.ports.*" $key]} {
            lappend pending_groups [string range $key [string length "$level.ports."] end]
        }
    }
    close $pending_file
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc kind {inst} {
    set master [$inst getMaster]
    if {[matches_any [$master getName] $::register_cells]} { return register }
    if {[matches_any [$master getName] $::repeater_cells]} { return repeater }
    if {[$master isBlock]} { return block }
    return logic
}

# --------------------------------------------------------------
# First registers
# --------------------------------------------------------------

# Loads of a net, followed through buffers, inverters and hold cells
proc loads_through_repeaters {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[kind $inst] eq "repeater"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend loads $inst
            }
        }
    }
    return $loads
}

# An input reaches its registers through repeaters. The handshake inputs
# meet logic first, and their first registers are the first stage of
# their fan-out cone within the units given, those of the group's data
# registers, less those that feed registers of other units and clock
# gates that clock none of the group's data registers.
proc unit_of {inst} {
    lindex [split [$inst getName] .] 0
}

proc feeds_other_units {register} {
    set seen {}
    set cells [list $register]
    while {[llength $cells] > 0} {
        set cells [lassign $cells inst]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach pin [[$output getNet] getITerms] {
                if {![$pin isInputSignal]} continue
                set next [$pin getInst]
                if {[dict exists $seen $next]} continue
                dict set seen $next 1
                switch [kind $next] {
                    register {
                        if {[unit_of $next] ne [unit_of $register]} {
                            return 1
                        }
                    }
                    block {}
                    default { lappend cells $next }
                }
            }
        }
    }
    return 0
}

proc clocks_any {gate registers} {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach inst [loads_through_repeaters [$output getNet]] {
        if {$inst in $registers} {
            return 1
        }
    }
    return 0
}

proc first_registers {net {units {}} {own {}}} {
    set registers {}
    set logic {}
    foreach inst [loads_through_repeaters $net] {
        switch [kind $inst] {
            register { lappend registers $inst }
            logic    { lappend logic $inst }
        }
    }
    if {[llength $registers] > 0} {
        return [lsort -unique $registers]
    }

    set seen {}
    while {[llength $logic] > 0} {
        set logic [lassign $logic inst]
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach next [loads_through_repeaters [$output getNet]] {
                switch [kind $next] {
                    register { lappend registers $next }
                    logic    { lappend logic $next }
                }
            }
        }
    }
    set kept {}
    foreach inst [lsort -unique $registers] {
        if {[unit_of $inst] ni $units || [feeds_other_units $inst]} continue
        if {[$inst findITerm GCLK] ne "NULL" && ![clocks_any $inst $own]} continue
        lappend kept $inst
    }
    return $kept
}

proc driving_register {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch [kind $driver] {
            register { return $driver }
            repeater { set net [[$driver findITerm A] getNet] }
            default  { return "" }
        }
    }
    return ""
}

# --------------------------------------------------------------
# Distances
# --------------------------------------------------------------

# Manhattan distance from the pin's centre to the register's centre
proc distance {bterm inst} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set dx [expr {abs(([$pin xMin] + [$pin xMax]) - ([$cell xMin] + [$cell xMax])) / 2}]
    set dy [expr {abs(([$pin yMin] + [$pin yMax]) - ([$cell yMin] + [$cell yMax])) / 2}]
    ord::dbu_to_microns [expr {$dx + $dy}]
}

set results {}
foreach {pattern limit} $port_distance {
    dict set results $pattern [list 0 0 -1.0 "" "" {} {}]
}

proc group_of {name} {
    set group ""
    foreach {pattern limit} $::port_distance {
        if {[string match $pattern $name]} {
            set group $pattern
        }
    }
    return $group
}

# Units of each group's data registers, from the ports that reach or
# leave a register through repeaters alone
set group_units {}
set group_registers {}
foreach bterm [$block getBTerms] {
    set group [group_of [$bterm getName]]
    set net [$bterm getNet]
    if {$group eq "" || $net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [lmap inst [loads_through_repeaters $net] {
            expr {[kind $inst] eq "register" ? $inst : [continue]}
        }]
    } else {
        set registers [driving_register $net]
    }
    foreach inst $registers {
        dict lappend group_units $group [unit_of $inst]
        dict lappend group_registers $group $inst
    }
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set group [group_of $name]
    if {$group eq ""} continue
    lassign [dict get $results $group] ports over worst worst_port worst_register unused missing
    set net [$bterm getNet]

    if {[$bterm getIoType] eq "INPUT"} {
        set registers {}
        if {$net ne "NULL"} {
            set units {}
            set own {}
            if {[dict exists $group_units $group]} {
                set units [lsort -unique [dict get $group_units $group]]
                set own [dict get $group_registers $group]
            }
            set registers [first_registers $net $units $own]
        }
        if {$net eq "NULL" || [llength $registers] == 0} {
            lappend unused $name
            dict set results $group [list $ports $over $worst $worst_port $worst_register $unused $missing]
            continue
        }
    } else {
        set registers [driving_register $net]
    }
    incr ports
    if {[llength $registers] == 0} {
        lappend missing $name
    }
    set port_worst 0.0
    foreach inst $registers {
        set length [distance $bterm $inst]
        if {$length > $port_worst} {
            set port_worst $length
        }
        if {$length > $worst} {
            set worst $length
            set worst_port $name
            set worst_register [string map {\\ {}} [$inst getName]]
        }
    }
    if {$port_worst > [dict get $port_distance $group]} {
        incr over
        lappend far($group) [list $name [format %.1f $port_worst]]
    }
    dict set results $group [list $ports $over $worst $worst_port $worst_register $unused $missing]
}

# --------------------------------------------------------------
# Verdict
# --------------------------------------------------------------

set failures 0
dict for {group result} $results {
    lassign $result ports over worst worst_port worst_register unused missing
    set limit [dict get $port_distance $group]
    set key [string trimright $group *_]
    if {$ports > 0 && $over == 0 && [llength $missing] == 0} {
        set verdict PASS
    } elseif {$key in $pending_groups} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s  %-10s %4d ports, worst %6.1f um (limit %.1f um), %d over the limit, worst %s from %s" \
              $verdict $group $ports $worst $limit $over $worst_port $worst_register]
    if {[info exists far($group)]} {
        puts "      farthest: [lrange [lsort -real -decreasing -index 1 $far($group)] 0 4]"
    }
    if {[llength $missing] > 0} {
        puts "      [llength $missing] outputs are not driven by a register through repeaters: [lrange $missing 0 4]"
    }
    if {[llength $unused] > 0} {
        puts "      [llength $unused] inputs without loads or first registers of their own are not judged: [lrange $unused 0 4]"
    }
}

if {$failures > 0} {
    puts "check_ports: $failures port groups have registers too far from their pins"
    exit 1
}
puts "check_ports: every port group is within its distance"
