// ============================================================================
// wlx_fp_pkg.f
// Files of the package unit test
// ============================================================================

rtl/fp/wlx_fp_pkg.sv
tests/fp/tb_wlx_fp_pkg.sv
