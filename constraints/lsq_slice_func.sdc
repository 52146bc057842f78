# ==============================================================
# lsq_slice_func.sdc
# Slice partition constraints, functional mode
# ==============================================================

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

set core_period 833.3

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Functional mode: scan enable held low, so every scan flop takes D
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays get 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# --------------------------------------------------------------
# Drive and load
# --------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# --------------------------------------------------------------
# Spine budgets
# --------------------------------------------------------------

# Every slice input comes straight from a top register over the spine,
# and every output goes to one, each in one core period. An input's outside
# part is the top register's clock to output (about 50 ps at SS) and at
# most about 100 um of buffered spine wire (about 80 ps): 35% of the period
# (292 ps) covers it with margin, and the slice uses grants, fills, releases
# and mreq_ready in the same cycle, so it keeps the rest. Outputs leave slice
# registers and feed the top's arbiters and crossbars, so each side of an
# output path gets half (417 ps).
#
# The dispatch bus fans out from the spine to every slice of a column, the
# longest spine wires of all, and lands in the slice's input register
# after one decode. It gets 45% outside (375 ps). At 35% the placed slice
# kept 177 ps on these inputs.
set input_share    [expr {0.35 * $core_period}]
set dispatch_share [expr {0.45 * $core_period}]
set output_share   [expr {0.50 * $core_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset and control
set control_in [get_ports {rst_n fwd_disable bist_start}]
set control_out [get_ports {bist_done bist_fail[*]}]

# Dispatch
set dispatch_in [get_ports {disp_valid disp_op[*] disp_entry[*] disp_addr[*] disp_mask[*]
                            disp_data[*] disp_group[*] disp_tag[*]}]

# Miss and drain requests
set miss_in  [get_ports {mreq_ready dack_valid dack_entry[*]}]
set miss_out [get_ports {mreq_valid mreq_write mreq_entry[*] mreq_addr[*] mreq_mask[*] mreq_data[*]}]

# Fills
set fill_in [get_ports {fill_valid fill_entry[*] fill_data[*]}]

# Return landing notices, grants and data
set return_in  [get_ports {grant_valid grant_entry[*] grant_staged}]
set return_out [get_ports {land_valid land_entry[*] land_group[*] writeback_pending ready_valid ready_entry[*]
                           ready_group[*] rdata_valid rdata_data[*] rdata_group[*] rdata_tag[*]}]

# Fences and freed entries
set fence_in  [get_ports {release_valid release_entry[*]}]
set fence_out [get_ports {fdone_valid fdone_entry[*] free_valid free_entry[*]}]

# Scan
set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

foreach ports [list $control_in $miss_in $fill_in $return_in $fence_in $scan_in] {
    set_input_delay {*}$outside -max $input_share $ports
    set_input_delay {*}$outside -min 0 $ports
}
set_input_delay {*}$outside -max $dispatch_share $dispatch_in
set_input_delay {*}$outside -min 0 $dispatch_in
foreach ports [list $control_out $miss_out $return_out $fence_out $scan_out] {
    set_output_delay {*}$outside -max $output_share $ports
    set_output_delay {*}$outside -min 0 $ports
}
