// ============================================================================
// wlx_tile_pkg.sv
// Lane tile types, constants and fixed-point helpers
// ============================================================================

package wlx_tile_pkg;

  import wlx_fp_pkg::*;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam int STAGES = 6;
  localparam int UNITS = 7;

  localparam logic [3:0] LAST_PHASE = 4'd13;
  localparam logic [3:0] ASSEMBLY_PHASE = 4'd2;

  localparam logic [31:0] TWO = 32'h4000_0000;

  // ==========================================================================
  // Bus word kinds
  // ==========================================================================

  localparam logic [2:0] KIND_START = 3'd0;
  localparam logic [2:0] KIND_END = 3'd1;
  localparam logic [2:0] KIND_POINT = 3'd2;
  localparam logic [2:0] KIND_STATE0 = 3'd3;
  localparam logic [2:0] KIND_STATE1 = 3'd4;
  localparam logic [2:0] KIND_STATE2 = 3'd5;

  // ==========================================================================
  // Configuration bank
  // ==========================================================================

  typedef struct packed {
    logic [1:0]  cap_mode;
    logic        aa_enable;
    logic        stipple_enable;
    logic [7:0]  stipple_repeat;
    logic [15:0] stipple_pattern;
    logic [31:0] point_size;
    logic [31:0] line_width;
    logic [31:0] guard_y;
    logic [31:0] guard_x;
    logic [31:0] vp_offset_z;
    logic [31:0] vp_offset_y;
    logic [31:0] vp_scale_z;
    logic [31:0] vp_scale_y;
    logic [31:0] vp_scale_x;
    logic [31:0] vp_offset_x;
  } tile_config_t;

  // ==========================================================================
  // Item descriptor, carried from stage to stage
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       point;
    logic       bank;
    logic       first;
    logic [6:0] slot;
    logic       input_cull;
    logic       clip_cull;
    logic       start_clipped;
    logic       end_clipped;
    logic       screen_a;
    logic       screen_b;
    logic       zero_length;
    logic       x_major;
    logic       point_cull;
    logic       point_clipped;
  } tile_item_t;

  // ==========================================================================
  // Binary32 helpers
  // ==========================================================================

  // fmul(value, 0.5), exact below the rounding rules of the lane
  function automatic logic [31:0] fp32_half(input logic [31:0] value);
    if (fp32_is_nan(value)) begin
      return FP32_QUIET_NAN;
    end
    if (value[30:23] == 8'hFF) begin
      return value;
    end
    if (value[30:23] <= 8'd1) begin
      return {value[31], 31'd0};
    end
    return {value[31], value[30:23] - 8'd1, value[22:0]};
  endfunction

  function automatic logic fp32_equal(input logic [31:0] left, input logic [31:0] right);
    if (fp32_is_nan(left) || fp32_is_nan(right)) begin
      return 1'b0;
    end
    return fp32_order_key(left) == fp32_order_key(right);
  endfunction

  function automatic logic fp32_less_equal(input logic [31:0] left, input logic [31:0] right);
    return fp32_less(left, right) | fp32_equal(left, right);
  endfunction

  function automatic logic fp32_is_bad(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  // ==========================================================================
  // Signed 16.8 helpers
  // ==========================================================================

  localparam logic signed [23:0] FIX_MAX = 24'sh7F_FFFF;
  localparam logic signed [23:0] FIX_MIN = 24'sh80_0000;

  // A value is in range when its three top bits agree.
  function automatic logic signed [23:0] fix_saturate(input logic signed [25:0] value);
    if ((value[25:23] == 3'b000) || (value[25:23] == 3'b111)) begin
      return value[23:0];
    end
    return value[25] ? FIX_MIN : FIX_MAX;
  endfunction

  // Two saturating steps, base + first + second, written as one sum and two guarded
  // alternatives so that the path is a single carry chain.
  function automatic logic signed [23:0] fix_add_twice(input logic signed [23:0] base,
                                                       input logic signed [24:0] first,
                                                       input logic signed [24:0] second);
    logic signed [25:0] partial;
    logic signed [25:0] direct;
    logic signed [25:0] from_high;
    logic signed [25:0] from_low;

    partial = 26'(base) + 26'(first);
    direct = partial + 26'(second);
    from_high = 26'(FIX_MAX) + 26'(second);
    from_low = 26'(FIX_MIN) + 26'(second);
    if ((partial[25:23] == 3'b000) || (partial[25:23] == 3'b111)) begin
      return fix_saturate(direct);
    end
    return partial[25] ? fix_saturate(from_low) : fix_saturate(from_high);
  endfunction

  function automatic logic [23:0] fix_magnitude(input logic signed [24:0] value);
    logic signed [24:0] negated;
    negated = -value;
    return value[24] ? negated[23:0] : value[23:0];
  endfunction

  // ==========================================================================
  // Clip parameter candidates
  // ==========================================================================

  // A candidate is one plane's parameter, with its order in the plane table so that a tie
  // between -0 and +0 resolves to the earlier plane, whatever order the values arrive in.
  typedef struct packed {
    logic        active;
    logic [2:0]  order;
    logic [31:0] value;
  } clip_candidate_t;

  function automatic clip_candidate_t clip_max(input clip_candidate_t left,
                                               input clip_candidate_t right);
    logic take_right;
    take_right = right.active & (~left.active | fp32_greater(right.value, left.value) |
                 (fp32_equal(right.value, left.value) & (right.order < left.order)));
    return take_right ? right : left;
  endfunction

  function automatic clip_candidate_t clip_min(input clip_candidate_t left,
                                               input clip_candidate_t right);
    logic take_right;
    take_right = right.active & (~left.active | fp32_less(right.value, left.value) |
                 (fp32_equal(right.value, left.value) & (right.order < left.order)));
    return take_right ? right : left;
  endfunction

  // Three candidates ranked in one level of comparisons. A candidate wins when it ranks
  // at or above both others, with the plane order breaking ties.
  function automatic logic clip_above(input clip_candidate_t left, input clip_candidate_t right,
                                      input logic larger);
    logic better;
    better = larger ? fp32_greater(left.value, right.value) : fp32_less(left.value, right.value);
    return left.active & (~right.active | better |
           (fp32_equal(left.value, right.value) & (left.order < right.order)));
  endfunction

  function automatic clip_candidate_t clip_best3(input clip_candidate_t first,
                                                 input clip_candidate_t second,
                                                 input clip_candidate_t third,
                                                 input logic larger);
    logic second_over_first;
    logic third_over_first;
    logic third_over_second;
    second_over_first = clip_above(second, first, larger);
    third_over_first = clip_above(third, first, larger);
    third_over_second = clip_above(third, second, larger);
    if (third_over_first && third_over_second) begin
      return third;
    end
    if (second_over_first) begin
      return second;
    end
    return first;
  endfunction

  function automatic clip_candidate_t clip_max3(input clip_candidate_t first,
                                                input clip_candidate_t second,
                                                input clip_candidate_t third);
    return clip_best3(first, second, third, 1'b1);
  endfunction

  function automatic clip_candidate_t clip_min3(input clip_candidate_t first,
                                                input clip_candidate_t second,
                                                input clip_candidate_t third);
    return clip_best3(first, second, third, 1'b0);
  endfunction

endpackage
