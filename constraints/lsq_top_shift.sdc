# ==============================================================
# lsq_top_shift.sdc
# Top-level constraints, scan shift mode
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold   8 [get_clocks fab_clk]

# No chain mixes the two clocks and no path joins them, so no clock
# group is set, as in functional mode.

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Shift mode: scan enable held high, so every scan flop takes SI and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# --------------------------------------------------------------
# Core reset
# --------------------------------------------------------------

# core_rst_n is asynchronous and lands only in the first stage of its
# synchroniser. The bound keeps its wire within one core period, and it
# has no hold check because it may change at any time.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

set port_budget 2500.0

# The last of the top's own chains holds the texture stages on fab_clk
set texture_chain [expr {[llength [get_ports {scan_in[*]}]] - 97}]
set texture_scan_in  [get_ports "scan_in\[$texture_chain\]"]
set texture_scan_out [get_ports "scan_out\[$texture_chain\]"]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    if {$chain != $texture_chain} {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_in  [get_ports {req_valid req_op[*] req_addr[*] req_mask[*] req_data[*] req_group[*]
                         req_tag[*] ret_ready l1_req_ready l1_rsp_valid l1_rsp_id[*]
                         l1_rsp_data[*] scan_en}]
set core_out [get_ports {req_ready ret_valid ret_kind[*] ret_data[*] ret_group[*] ret_tag[*]
                         l1_req_valid l1_req_write l1_req_addr[*] l1_req_mask[*] l1_req_data[*]
                         l1_req_id[*] l1_rsp_ready}]

set_input_delay  {*}$core_outside -max $port_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $port_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set_input_delay  {*}$fab_outside -max $port_budget $texture_scan_in
set_input_delay  {*}$fab_outside -min 0 $texture_scan_in
set_output_delay {*}$fab_outside -max $port_budget $texture_scan_out
set_output_delay {*}$fab_outside -min 0 $texture_scan_out

set_input_delay  {*}$core_outside -max $port_budget $core_in
set_input_delay  {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $port_budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out

set texture_in  [get_ports {tex_in[*]}]
set texture_out [get_ports {tex_out[*]}]

set_input_delay  {*}$fab_outside -max $port_budget $texture_in
set_input_delay  {*}$fab_outside -min 0 $texture_in
set_output_delay {*}$fab_outside -max $port_budget $texture_out
set_output_delay {*}$fab_outside -min 0 $texture_out
