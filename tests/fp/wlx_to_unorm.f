// ============================================================================
// wlx_to_unorm.f
// Files of the unorm conversion unit test
// ============================================================================

tests/fp/reference/wlx_to_unorm.sv
tests/fp/tb_wlx_to_unorm.sv
