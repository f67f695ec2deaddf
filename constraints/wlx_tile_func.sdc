# ============================================================================
# wlx_tile_func.sdc
# Lane tile timing in functional mode
# ============================================================================

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The period is the speed grade's, from its settings under grades/. A
# grade's own constraints name it in wlx_grade and read this file, which
# otherwise takes the grade of release 1.0 and 1.1.
set grade [expr {[info exists ::wlx_grade] ? $::wlx_grade : 1125}]
source [file join [file dirname [info script]] .. grades $grade.tcl]
set period $grade_period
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
# Vertex bus, result beats, credits, reset and scan
# ----------------------------------------------------------------------------

# Every tile port meets a flop on each side, and the wire between a hub flop
# and the tile pin gets 60% of the period.
set budget [expr {0.6 * $period}]
set inputs [get_ports {vin_valid vin_data* res_credit rst_n scan_in*}]
set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0       $inputs
set outputs [get_ports {vin_credit res_valid res_data* res_slot* res_beat* res_cull scan_out*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0       $outputs

# scan_en is held low in this mode, and only the layout, which frees it,
# times it here. It takes 30% of the period, as the top's test ports do, so
# that its tree to every scan flop fits in the cycle.
set_input_delay  {*}$outside -max [expr {0.3 * $period}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0 [get_ports scan_en]
