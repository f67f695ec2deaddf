// ============================================================================
// wlx_to_float.f
// Files of the integer conversion unit test
// ============================================================================

tests/fp/reference/wlx_to_float.sv
tests/fp/tb_wlx_to_float.sv
