// ============================================================================
// wlx_recip_seed.f
// Files of the reciprocal seed unit test
// ============================================================================

rtl/fp/wlx_fp_pkg.sv
rtl/fp/wlx_fma.sv
rtl/fp/wlx_recip_seed.sv
tests/fp/tb_wlx_recip_seed.sv
