// ============================================================================
// wlx_tile_pkg.sv
// Lane tile types, constants and binary32 helpers
// ============================================================================

package wlx_tile_pkg;

  import wlx_fp_pkg::*;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  localparam int STAGES = 6;
  localparam int UNITS = 7;

  localparam logic [3:0] LAST_PHASE = 4'd13;

  // The first beat leaves in phase 1 of the last stage, and the stage holds its
  // beat sources to the end of phase 13, when the datapath stops for a quad that
  // the hub has not yet taken.
  localparam logic [3:0] ASSEMBLY_PHASE = 4'd1;
  localparam logic [3:0] HOLD_PHASE = 4'd13;

  localparam logic [31:0] FP32_TWO = 32'h4000_0000;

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
    logic [5:0] outside_a;
    logic [5:0] outside_b;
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
  // Reciprocal seeds
  // ==========================================================================

  typedef struct packed {
    logic        special;
    logic [31:0] value;
  } seed_t;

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

  function automatic logic fp32_is_bad(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  // ==========================================================================
  // Signed 16.8 helpers
  // ==========================================================================

  localparam logic [23:0] FIX_MAX = 24'h7F_FFFF;
  localparam logic [23:0] FIX_MIN = 24'h80_0000;

  // A 26-bit sum is in range when its three top bits agree.
  function automatic logic [23:0] fix_saturate(input logic [25:0] value);
    if ((value[25:23] == 3'b000) || (value[25:23] == 3'b111)) begin
      return value[23:0];
    end
    return value[25] ? FIX_MIN : FIX_MAX;
  endfunction

endpackage
