// ============================================================================
// wlx_tile_clip.sv
// Clip parameter reduction over the six planes
// ============================================================================

module wlx_tile_clip
  import wlx_fp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [13:0] phase_hot,
  input  logic [13:0] phase_next,
  input  logic [5:0]  entering,
  input  logic [5:0]  exiting,
  input  logic        point,
  input  logic [31:0] near,
  input  logic [31:0] first,
  input  logic [31:0] second,
  input  logic [31:0] bottom,
  output logic [31:0] start_parameter,
  output logic [31:0] end_parameter,
  output logic        parameter_nan,
  output logic        order_cull
);

  // Plane bits: 0 left, 1 right, 2 bottom, 3 top, 4 near, 5 far. The near
  // parameter arrives at offset 17, left, right and bottom at 20 (left and
  // right on the first and second inputs), and top and far at 21 (on the first
  // and second inputs again). The last parameters are registered at offset 21.
  //
  // Parameters of entering and exiting planes are never negative, and the sign
  // of a zero parameter never reaches a quad, because every clipped coordinate
  // ends in a conversion that maps both zeros alike. The reduction therefore
  // compares the low 31 bits as integers and ignores the plane order on ties.
  // A NaN parameter culls the segment, so its rank does not matter. Planes that
  // neither enter nor exit take part in the comparisons and are dropped by
  // their flags.

  // ==========================================================================
  // Near plane, at offset 17
  // ==========================================================================

  logic near_below_one;

  wlx_tile_compare #(.WIDTH(31)) u_near (
    .a             (FP32_ONE[30:0]),
    .b             (near[30:0]),
    .greater_equal (near_below_one)
  );

  logic [31:0] running_in;
  logic [31:0] running_out;

  // ==========================================================================
  // Left, right and bottom planes, at offset 20
  // ==========================================================================

  // Left meets the running value, right meets bottom, and both results wait a
  // cycle to meet top and far.
  logic        left_over_in;
  logic        left_over_out;
  logic        right_over_bottom;
  logic        in_take_left;
  logic        in_take_right;
  logic        out_take_left;
  logic        out_take_right;
  logic [31:0] in_pair;
  logic [31:0] out_pair;
  logic        in_pair_valid;
  logic        out_pair_valid;

  wlx_tile_compare #(.WIDTH(31)) u_left_in (
    .a             (first[30:0]),
    .b             (running_in[30:0]),
    .greater_equal (left_over_in)
  );

  wlx_tile_compare #(.WIDTH(31)) u_left_out (
    .a             (first[30:0]),
    .b             (running_out[30:0]),
    .greater_equal (left_over_out)
  );

  wlx_tile_compare #(.WIDTH(31)) u_right_bottom (
    .a             (second[30:0]),
    .b             (bottom[30:0]),
    .greater_equal (right_over_bottom)
  );

  // largest entering and smallest exiting parameter of each pair
  assign in_take_left = entering[0] & left_over_in;
  assign in_take_right = entering[1] & (~entering[2] | right_over_bottom);
  assign out_take_left = exiting[0] & ~left_over_out;
  assign out_take_right = exiting[1] & (~exiting[2] | ~right_over_bottom);

  logic running_clk;
  logic pair_clk;
  (* dont_touch *) logic near_phase;

  always_ff @(posedge clk) begin
    near_phase <= phase_next[3];
  end

  wlx_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (reset | phase_hot[3] | phase_hot[6]),
    .test_enable (scan_en),
    .gated_clk   (running_clk)
  );

  wlx_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (reset | phase_hot[6]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge running_clk) begin
    if (near_phase) begin
      running_in <= entering[4] ? near : FP32_POSITIVE_ZERO;
      running_out <= (exiting[4] & near_below_one) ? near : FP32_ONE;
    end
    else begin
      running_in <= in_take_left ? first : running_in;
      running_out <= out_take_left ? first : running_out;
    end
  end

  always_ff @(posedge pair_clk) begin
    in_pair <= in_take_right ? second : bottom;
    out_pair <= out_take_right ? second : bottom;
    in_pair_valid <= entering[1] | entering[2];
    out_pair_valid <= exiting[1] | exiting[2];
  end

  // ==========================================================================
  // Top and far planes, at offset 21
  // ==========================================================================

  // The running value and the pair are each compared with top and with far at
  // once, and the ranks of the pair and of the last plane then pick the
  // answer, so that no comparison waits for a chosen word.
  logic top_over_far;
  logic running_over_pair_in;
  logic running_over_pair_out;

  wlx_tile_compare #(.WIDTH(31)) u_top_far (
    .a             (first[30:0]),
    .b             (second[30:0]),
    .greater_equal (top_over_far)
  );

  wlx_tile_compare #(.WIDTH(31)) u_pair_in (
    .a             (running_in[30:0]),
    .b             (in_pair[30:0]),
    .greater_equal (running_over_pair_in)
  );

  wlx_tile_compare #(.WIDTH(31)) u_pair_out (
    .a             (running_out[30:0]),
    .b             (out_pair[30:0]),
    .greater_equal (running_over_pair_out)
  );

  // running in, pair in, running out and pair out, each against top and far
  logic [31:0] candidate [4];
  logic [3:0]  over_top;
  logic [3:0]  over_far;

  assign candidate = '{running_in, in_pair, running_out, out_pair};

  for (genvar k = 0; k < 4; k++) begin : against_last
    wlx_tile_compare #(.WIDTH(31)) u_top (
      .a             (candidate[k][30:0]),
      .b             (first[30:0]),
      .greater_equal (over_top[k])
    );

    wlx_tile_compare #(.WIDTH(31)) u_far (
      .a             (candidate[k][30:0]),
      .b             (second[30:0]),
      .greater_equal (over_far[k])
    );
  end

  logic in_pair_best;
  logic out_pair_best;
  logic in_take_top;
  logic out_take_top;
  logic in_last_valid;
  logic out_last_valid;
  logic best_over_in;
  logic best_over_out;
  logic in_take_last;
  logic out_take_last;

  assign in_pair_best = in_pair_valid & ~running_over_pair_in;
  assign out_pair_best = out_pair_valid & running_over_pair_out;
  assign in_take_top = entering[3] & (~entering[5] | top_over_far);
  assign out_take_top = exiting[3] & (~exiting[5] | ~top_over_far);
  assign in_last_valid = entering[3] | entering[5];
  assign out_last_valid = exiting[3] | exiting[5];

  always_comb begin
    unique case ({in_pair_best, in_take_top})
      2'b00: best_over_in = over_far[0];
      2'b01: best_over_in = over_top[0];
      2'b10: best_over_in = over_far[1];
      default: best_over_in = over_top[1];
    endcase
    unique case ({out_pair_best, out_take_top})
      2'b00: best_over_out = over_far[2];
      2'b01: best_over_out = over_top[2];
      2'b10: best_over_out = over_far[3];
      default: best_over_out = over_top[3];
    endcase
  end

  assign in_take_last = in_last_valid & ~best_over_in;
  assign out_take_last = out_last_valid & best_over_out;

  // A point runs its projection through the start path, so its parameter is +0.
  logic last_clk;

  wlx_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (reset | phase_hot[7]),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    start_parameter <= point ? FP32_POSITIVE_ZERO :
                       in_take_last ? (in_take_top ? first : second) :
                       in_pair_best ? in_pair : running_in;
    end_parameter <= out_take_last ? (out_take_top ? first : second) :
                     out_pair_best ? out_pair : running_out;
  end

  // ==========================================================================
  // Culls
  // ==========================================================================

  logic [5:0] active;

  assign active = entering | exiting;

  always_comb begin
    parameter_nan = 1'b0;
    if (phase_hot[3]) begin
      parameter_nan = active[4] & fp32_is_nan(near);
    end
    if (phase_hot[6]) begin
      parameter_nan = (active[0] & fp32_is_nan(first)) | (active[1] & fp32_is_nan(second)) |
                      (active[2] & fp32_is_nan(bottom));
    end
    if (phase_hot[7]) begin
      parameter_nan = (active[3] & fp32_is_nan(first)) | (active[5] & fp32_is_nan(second));
    end
  end

  logic end_not_below;

  wlx_tile_compare #(.WIDTH(31)) u_order (
    .a             (end_parameter[30:0]),
    .b             (start_parameter[30:0]),
    .greater_equal (end_not_below)
  );

  assign order_cull = phase_hot[8] & ~end_not_below;

endmodule
