# ==============================================================
# lsq_slice_shift.sdc
# Slice partition constraints, scan shift mode
# ==============================================================

# --------------------------------------------------------------
# Clock
# --------------------------------------------------------------

set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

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

# --------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------

set port_budget 2500.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
