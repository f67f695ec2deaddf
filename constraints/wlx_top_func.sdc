# ============================================================================
# wlx_top_func.sdc
# Top partition timing in functional mode
# ============================================================================

# Scan shift and the reset bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The period is the speed grade's, from its settings under grades/. A
# grade's own constraints name it in wlx_grade and read this file, which
# otherwise takes the grade of release 1.0 and 1.1.
set grade [expr {[info exists ::wlx_grade] ? $::wlx_grade : 1125}]
source [file join [file dirname [info script]] .. grades $grade.tcl]
set core_period $grade_period
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Fabric clock
# ----------------------------------------------------------------------------

set fabric_period 2500
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% each way.
foreach sram {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Vertex input
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 400 [get_ports {vtx_valid vtx_data*}]
set_input_delay  {*}$core -min 0   [get_ports {vtx_valid vtx_data*}]
set_output_delay {*}$core -max 400 [get_ports vtx_ready]
set_output_delay {*}$core -min 0   [get_ports vtx_ready]

# ----------------------------------------------------------------------------
# Quad output
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 355 [get_ports quad_ready]
set_input_delay  {*}$core -min 0   [get_ports quad_ready]
set_output_delay {*}$core -max 355 [get_ports {quad_valid quad_data*}]
set_output_delay {*}$core -min 0   [get_ports {quad_valid quad_data*}]

# ----------------------------------------------------------------------------
# AHB-Lite slave
# ----------------------------------------------------------------------------

# hresetn is released on an hclk edge and read as a synchronous reset, so it
# takes the AHB budget.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set_input_delay  {*}$fabric -max 1250 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Test ports take 30% of their clock's period. The last chain holds the
# fabric-clock flops and every other chain the core-clock flops.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max [expr {0.3 * $core_period}] $test_inputs
set_input_delay  {*}$core -min 0 $test_inputs

set chains       [llength [get_ports scan_in*]]
set fabric_chain [expr {$chains - 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $fabric_chain} {
    set clock $fabric
    set budget [expr {0.3 * $fabric_period}]
  } else {
    set clock $core
    set budget [expr {0.3 * $core_period}]
  }
  set_input_delay  {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$clock -min 0       [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0       [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings and resets
# ----------------------------------------------------------------------------

# The commit request reaches clk through a synchroniser, and the held
# configuration is captured behind it while it stands still, so each path
# from hclk is bounded by one core period from its launching flop.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The same paths have no hold check, since their capture waits on the
# synchronised request.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The acknowledge and the core-in-reset status reach hclk through
# synchronisers, so each path from clk is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# The same paths have no hold check, since they end on synchroniser inputs.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n is asserted asynchronously and released through the reset
# synchroniser, so its paths are bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no hold check, since the synchroniser takes its release.
set_false_path -hold -from [get_ports rst_n]

# The clear arcs of the reset synchronisers carry the drop of vtx_ready and
# quad_valid by rst_n, and only the grade's settings turn their timing on.
if {$top_reset_clear_arcs} {
  set ::sta_preset_clear_arcs_enabled 1
}
