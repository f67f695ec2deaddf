// ============================================================================
// wlx_to_unorm.f
// Files of the unorm conversion unit test
// ============================================================================

rtl/fp/wlx_to_unorm.sv
tests/fp/tb_wlx_to_unorm.sv
