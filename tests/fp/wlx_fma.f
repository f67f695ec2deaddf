// ============================================================================
// wlx_fma.f
// Files of the multiply-add unit test
// ============================================================================

rtl/fp/wlx_fp_pkg.sv
rtl/fp/wlx_fma.sv
tests/fp/tb_wlx_fma.sv
