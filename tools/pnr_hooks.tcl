# ==============================================================
# pnr_hooks.tcl
# Layout steps that use laypnr's own commands
# ==============================================================

# The layout scripts call these procedures by name, so that a tool
# without these commands only needs its own version of this file.

# Failing paths by register, with the share of logic, wire and skew
proc write_failing_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}

# Repair keeps the buffer that buffer_ports puts on each port
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}
