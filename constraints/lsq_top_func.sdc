# ==============================================================
# lsq_top_func.sdc
# Top-level constraints, functional mode
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

set core_period 833.3
set fab_period  1000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold   8 [get_clocks fab_clk]

# The two clocks are asynchronous, but no path joins them: the texture
# stages hold the only fab_clk registers and read nothing of core_clk.
# So no clock group is set. A path that joins them later is then timed
# and fails visibly instead of being hidden by a group.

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside  [at_mean_arrival fab_clk]

# --------------------------------------------------------------
# Core reset
# --------------------------------------------------------------

# core_rst_n is asynchronous and lands only in the first stage of its
# synchroniser. The bound keeps its wire within one core period, and it
# has no hold check because it may change at any time.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# --------------------------------------------------------------
# Request and return port, south edge
# --------------------------------------------------------------

set port_budget 375.0

# ret_ready drives the hold enable of the return output registers
# directly, so it has what is left of the cycle (433 ps).
set request_in  [get_ports {req_valid req_op[*] req_addr[*] req_mask[*] req_data[*]
                            req_group[*] req_tag[*] ret_ready}]
set request_out [get_ports {req_ready ret_valid ret_kind[*] ret_data[*] ret_group[*] ret_tag[*]}]

set_input_delay  {*}$core_outside -max $port_budget $request_in
set_input_delay  {*}$core_outside -min 0 $request_in
set_output_delay {*}$core_outside -max $port_budget $request_out
set_output_delay {*}$core_outside -min 0 $request_out

# --------------------------------------------------------------
# L1 link, north edge
# --------------------------------------------------------------

set port_budget 460.0

# l1_req_ready drives the hold enable of the L1 request output registers
# directly, so it has what is left of the cycle (348 ps).
set l1_in  [get_ports {l1_req_ready l1_rsp_valid l1_rsp_id[*] l1_rsp_data[*]}]
set l1_out [get_ports {l1_req_valid l1_req_write l1_req_addr[*] l1_req_mask[*] l1_req_data[*]
                       l1_req_id[*] l1_rsp_ready}]

set_input_delay  {*}$core_outside -max $port_budget $l1_in
set_input_delay  {*}$core_outside -min 0 $l1_in
set_output_delay {*}$core_outside -max $port_budget $l1_out
set_output_delay {*}$core_outside -min 0 $l1_out

# --------------------------------------------------------------
# Texture bus, west in and east out
# --------------------------------------------------------------

set port_budget 500.0

set texture_in  [get_ports {tex_in[*]}]
set texture_out [get_ports {tex_out[*]}]

set_input_delay  {*}$fab_outside -max $port_budget $texture_in
set_input_delay  {*}$fab_outside -min 0 $texture_in
set_output_delay {*}$fab_outside -max $port_budget $texture_out
set_output_delay {*}$fab_outside -min 0 $texture_out

# --------------------------------------------------------------
# Scan ports, south edge
# --------------------------------------------------------------

# Scan ports carry no functional data. They get the request port's budget
# on core_clk, since they stand beside it.
set port_budget 375.0

# The last of the top's own chains holds the texture stages, so its two
# ports are timed on fab_clk. The slices' 96 chains follow it.
set texture_chain [expr {[llength [get_ports {scan_in[*]}]] - 97}]
set texture_scan_in  [get_ports "scan_in\[$texture_chain\]"]
set texture_scan_out [get_ports "scan_out\[$texture_chain\]"]

set core_scan_in  {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    if {$chain != $texture_chain} {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set scan_in  [get_ports $core_scan_in]
set scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core_outside -max $port_budget $scan_in
set_input_delay  {*}$core_outside -min 0 $scan_in
set_output_delay {*}$core_outside -max $port_budget $scan_out
set_output_delay {*}$core_outside -min 0 $scan_out

set_input_delay  {*}$fab_outside -max $port_budget $texture_scan_in
set_input_delay  {*}$fab_outside -min 0 $texture_scan_in
set_output_delay {*}$fab_outside -max $port_budget $texture_scan_out
set_output_delay {*}$fab_outside -min 0 $texture_scan_out

# scan_en is held at 0 in this mode, so no scan flop takes its scan
# input and the scan outputs carry nothing that is used. The equivalence
# proof of the stitched netlist against the RTL, with scan_en held at 0,
# shows that no functional output depends on scan_in. Setup on the scan
# data ports is therefore left to the shift mode, which times them, and
# their hold checks stay in this mode.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]
