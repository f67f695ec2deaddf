// ============================================================================
// wlx_to_fix.f
// Files of the fixed-point conversion unit test
// ============================================================================

tests/fp/reference/wlx_to_fix.sv
tests/fp/tb_wlx_to_fix.sv
