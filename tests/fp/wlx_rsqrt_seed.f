// ============================================================================
// wlx_rsqrt_seed.f
// Files of the rsqrt seed unit test
// ============================================================================

rtl/fp/wlx_fp_pkg.sv
rtl/fp/wlx_fma.sv
rtl/fp/wlx_rsqrt_seed.sv
tests/fp/tb_wlx_rsqrt_seed.sv
