// ============================================================================
// wlx_top.f
// Sources of the top unit test
// ============================================================================

../../model/wlx_model_pkg.sv
wlx_top_test_pkg.sv
../../sim/asap7_cells.sv
../../sim/fakeram_256x128.sv
../../sim/fakeregfile_128x64.sv
../../rtl/lib/wlx_clock_gate.sv
../../rtl/lib/wlx_sync.sv
../../rtl/lib/wlx_reset_sync.sv
../../rtl/lib/wlx_vcache_ram.sv
../../rtl/lib/wlx_rob_ram.sv
../../rtl/top/wlx_round_robin.sv
../../rtl/top/wlx_lane_choice.sv
../../rtl/top/wlx_lane_queue.sv
../../rtl/top/wlx_input_buffer.sv
../../rtl/top/wlx_feeder.sv
../../rtl/top/wlx_broadcast.sv
../../rtl/top/wlx_beat_buffer.sv
../../rtl/top/wlx_result_collect.sv
../../rtl/top/wlx_reorder.sv
../../rtl/top/wlx_reset_control.sv
../../rtl/top/wlx_commit_capture.sv
../../rtl/top/wlx_ahb_slave.sv
../../rtl/top/wlx_top.sv
wlx_tile.sv
wlx_top_tb.sv
