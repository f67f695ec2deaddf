// ============================================================================
// files.f
// Sources of the lane tile testbench
// ============================================================================
rtl/fp/wlx_fp_pkg.sv
rtl/tile/wlx_tile_pkg.sv
model/wlx_model_pkg.sv
rtl/fp/wlx_fma.sv
rtl/fp/wlx_recip_seed.sv
rtl/fp/wlx_rsqrt_seed.sv
rtl/lib/wlx_clock_gate.sv
sim/asap7_cells.sv
rtl/tile/wlx_tile_sum.sv
rtl/tile/wlx_tile_compare.sv
rtl/tile/wlx_tile_order.sv
rtl/tile/wlx_tile_span.sv
rtl/tile/wlx_tile_fix.sv
rtl/tile/wlx_tile_float.sv
rtl/tile/wlx_tile_unorm.sv
rtl/tile/wlx_tile_wrap.sv
rtl/tile/wlx_tile_queue.sv
rtl/tile/wlx_tile_config.sv
rtl/tile/wlx_tile_sequencer.sv
rtl/tile/wlx_tile_stipple.sv
rtl/tile/wlx_tile_clip.sv
rtl/tile/wlx_tile_band.sv
rtl/tile/wlx_tile_screen.sv
rtl/tile/wlx_tile_datapath.sv
rtl/tile/wlx_tile_result.sv
rtl/tile/wlx_tile.sv
tests/tile/wlx_tile_tb.sv
