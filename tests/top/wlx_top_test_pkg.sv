// ============================================================================
// wlx_top_test_pkg.sv
// Settings shared by the top testbench and stand-in lanes
// ============================================================================

package wlx_top_test_pkg;

  import wlx_model_pkg::*;

  // Stand-in lane behaviour, set by the testbench between tests
  int unsigned lane_latency_min = 20;
  int unsigned lane_latency_max = 20;
  int unsigned lane_interval    = 14;
  int unsigned lane_credit_hold = 0;

  // One random stream for all lanes, because processes of one module may
  // draw alike and keep the lanes in step
  int unsigned lane_seed = 32'h1234_5678;

  function automatic int unsigned lane_draw(int unsigned low, int unsigned high);
    lane_seed = lane_seed ^ (lane_seed << 13);
    lane_seed = lane_seed ^ (lane_seed >> 17);
    lane_seed = lane_seed ^ (lane_seed << 5);
    return low + (lane_seed % (high - low + 1));
  endfunction

  // Faults seen inside the stand-in lanes
  int unsigned lane_faults = 0;

  function automatic void lane_fault(string where, string what);
    lane_faults++;
    if (lane_faults <= 20) begin
      $display("FAULT %s: %s", where, what);
    end
  endfunction

  // The model is called through these two, kept out of line so that the
  // simulator builds it once and not at every call
  function automatic wlx_item_t segment(wlx_cfg_t cfg, logic [127:0] a, logic [127:0] b,
                                        logic [19:0] carry_in, logic first);
    /*verilator no_inline_task*/
    return wlx_segment(cfg, a, b, carry_in, first);
  endfunction

  function automatic wlx_item_t point(wlx_cfg_t cfg, logic [127:0] p);
    /*verilator no_inline_task*/
    return wlx_point(cfg, p);
  endfunction

endpackage
