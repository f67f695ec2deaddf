# ============================================================================
# wlx_tile_shift.sdc
# Lane tile timing in scan shift mode
# ============================================================================

# Scan shift is on
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_budget [expr {0.3 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Vertex bus, result beats, credits and reset
# ----------------------------------------------------------------------------

set budget [expr {0.6 * $period}]
set inputs [get_ports {vin_valid vin_data* res_credit rst_n scan_en}]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set outputs [get_ports {vin_credit res_valid res_data* res_slot* res_beat* res_cull}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs
