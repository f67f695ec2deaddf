// ============================================================================
// wlx_tile_screen.sv
// Screen differences, snap and stipple lengths
// ============================================================================

module wlx_tile_screen (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [13:0] phase_hot,
  input  logic [13:0] phase_next,
  input  logic [23:0] fix_first,
  input  logic        fix_first_negative,
  input  logic        fix_first_carry,
  input  logic [23:0] fix_second,
  input  logic        fix_second_negative,
  input  logic        fix_second_carry,
  input  logic [23:0] start_x,
  input  logic [23:0] start_y,
  input  logic [23:0] end_x,
  input  logic [23:0] end_y,
  input  logic [23:0] base_start_x,
  input  logic [23:0] base_end_x,
  input  logic [23:0] screen_a_x,
  input  logic [23:0] screen_a_y,
  input  logic [23:0] screen_b_x,
  input  logic [23:0] screen_b_y,
  input  logic        screen_a,
  input  logic        screen_b,
  input  logic        snap,
  output logic [31:0] float_x,
  output logic [31:0] float_y,
  output logic [23:0] snap_start_x,
  output logic [23:0] snap_start_y,
  output logic [23:0] snap_end_x,
  output logic [23:0] snap_end_y,
  output logic        x_major,
  output logic        zero_length,
  output logic [23:0] length_cull,
  output logic [23:0] length_count,
  output logic [23:0] length_end
);

  // ==========================================================================
  // Difference unit
  // ==========================================================================

  // One unit serves every difference of the item, one a cycle: the clipped end
  // points at offsets 39 and 40, the snapped ones at 42 and 43, and the six
  // stipple differences from 44 to 49. Its operands are chosen a cycle ahead
  // into registers, so the end points enter straight from the converters,
  // before their last carry.
  logic [23:0] first_x;
  logic [23:0] first_y;
  logic [23:0] last_x;
  logic [23:0] last_y;
  logic [25:0] to_next;
  logic [25:0] from_next;
  logic [25:0] to;
  logic [25:0] from;
  logic [23:0] magnitude;
  logic        negative;

  // selects of the operand registers, kept apart from the shared phase
  (* dont_touch *) logic [7:0] span_phase;
  (* dont_touch *) logic       screen_a_local;
  (* dont_touch *) logic       screen_b_local;

  assign first_x = screen_a_local ? screen_a_x : start_x;
  assign first_y = screen_a_local ? screen_a_y : start_y;
  assign last_x = screen_b_local ? screen_b_x : end_x;
  assign last_y = screen_b_local ? screen_b_y : end_y;

  always_ff @(posedge clk) begin
    span_phase <= {phase_next[13], phase_next[6:0]};
    screen_a_local <= screen_a;
    screen_b_local <= screen_b;
  end

  always_comb begin
    to_next = {fix_second, fix_second_negative, fix_second_carry};
    from_next = {fix_first, fix_first_negative, fix_first_carry};
    // The span phase has no reset and is one-hot once the datapath's phase
    // has been reset; the items are taken in order before that.
    case (1'b1)
      span_phase[7]: {to_next, from_next} = {snap_end_y, 2'b00, snap_start_y, 2'b00};
      span_phase[0]: {to_next, from_next} = {base_end_x, 2'b00, base_start_x, 2'b00};
      span_phase[1]: {to_next, from_next} = {screen_b_x, 2'b00, screen_a_x, 2'b00};
      span_phase[2]: {to_next, from_next} = {screen_b_y, 2'b00, screen_a_y, 2'b00};
      span_phase[3]: {to_next, from_next} = {start_x, 2'b00, first_x, 2'b00};
      span_phase[4]: {to_next, from_next} = {start_y, 2'b00, first_y, 2'b00};
      span_phase[5]: {to_next, from_next} = {last_x, 2'b00, first_x, 2'b00};
      span_phase[6]: {to_next, from_next} = {last_y, 2'b00, first_y, 2'b00};
      default: begin
      end
    endcase
  end

  // Sign flags in eight copies, four for each difference of the span unit.
  // The kept wires give the copies one source.
  (* dont_touch *) logic [7:0] to_negative;
  (* dont_touch *) logic [7:0] from_negative;
  (* keep *) logic to_sign;
  (* keep *) logic from_sign;

  assign to_sign = to_next[1];
  assign from_sign = from_next[1];

  always_ff @(posedge clk) begin
    to <= to_next;
    from <= from_next;
    to_negative <= {8{to_sign}};
    from_negative <= {8{from_sign}};
  end

  wlx_tile_span u_span (
    .to            (to[25:2]),
    .to_negative   (to_negative),
    .to_carry      (to[0]),
    .from          (from[25:2]),
    .from_negative (from_negative),
    .from_carry    (from[0]),
    .magnitude     (magnitude),
    .negative      (negative)
  );

  // ==========================================================================
  // Registers, each behind the gate of its phase
  // ==========================================================================

  logic [13:0] phase_clk;

  for (genvar p = 0; p < 14; p++) begin : gates
    if ((p <= 8) || (p >= 11)) begin : used
      wlx_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | phase_hot[p]),
        .test_enable (scan_en),
        .gated_clk   (phase_clk[p])
      );
    end
    else begin : unused
      assign phase_clk[p] = 1'b0;
    end
  end

  logic [23:0] magnitude_y;
  logic        negative_y;
  logic [23:0] magnitude_x;
  logic        negative_x;
  logic [23:0] snapped_y;
  logic [23:0] snapped_x;
  logic [23:0] span_first;
  logic [23:0] span_second;

  always_ff @(posedge phase_clk[11]) begin
    magnitude_y <= magnitude;
    negative_y <= negative;
  end

  always_ff @(posedge phase_clk[12]) begin
    magnitude_x <= magnitude;
    negative_x <= negative;
  end

  always_ff @(posedge phase_clk[0]) begin
    snapped_y <= magnitude;
  end

  always_ff @(posedge phase_clk[1]) begin
    snapped_x <= magnitude;
  end

  logic first_clk;
  logic second_clk;

  wlx_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (reset | phase_hot[2] | phase_hot[4] | phase_hot[6]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  wlx_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (reset | phase_hot[3] | phase_hot[5] | phase_hot[7]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    span_first <= magnitude;
  end

  always_ff @(posedge second_clk) begin
    span_second <= magnitude;
  end

  // ==========================================================================
  // Floats of the antialiased differences
  // ==========================================================================

  logic [31:0] float_now;

  // four copies of the choice
  (* dont_touch *) logic [3:0] float_first;

  always_ff @(posedge clk) begin
    float_first <= {4{phase_next[12]}};
  end

  wlx_tile_float u_float (
    .choose_first     (float_first),
    .first_sign       (negative_y),
    .first_magnitude  (magnitude_y),
    .second_sign      (negative_x),
    .second_magnitude (magnitude_x),
    .y                (float_now)
  );

  always_ff @(posedge phase_clk[12]) begin
    float_y <= float_now;
  end

  always_ff @(posedge phase_clk[13]) begin
    float_x <= float_now;
  end

  // ==========================================================================
  // Snap, at offset 41
  // ==========================================================================

  // A point lies inside the diamond of its pixel when the distances from the
  // pixel centre (128) along x and y add to less than 128. With a and b the
  // low seven bits, the four quadrants give a + b < 128, a < b, b < a and
  // a + b > 128, all formed at once on kept carry trees.
  logic [23:0] corner_x [2];
  logic [23:0] corner_y [2];
  logic        in_diamond [2];
  logic [23:0] edge_x [2];
  logic [23:0] edge_y [2];
  logic        x_major_before;
  logic        forward;

  assign corner_x = '{start_x, end_x};
  assign corner_y = '{start_y, end_y};

  for (genvar k = 0; k < 2; k++) begin : diamonds
    logic [7:0] pair_sum;
    logic       unused_pair;
    logic       x_not_below;
    logic       y_not_below;

    wlx_tile_sum #(.WIDTH(8)) u_pair (
      .a         ({1'b0, corner_x[k][6:0]}),
      .b         ({1'b0, corner_y[k][6:0]}),
      .carry_in  (1'b0),
      .sum       (pair_sum),
      .carry_out (unused_pair)
    );

    wlx_tile_compare #(.WIDTH(7)) u_x (
      .a             (corner_x[k][6:0]),
      .b             (corner_y[k][6:0]),
      .greater_equal (x_not_below)
    );

    wlx_tile_compare #(.WIDTH(7)) u_y (
      .a             (corner_y[k][6:0]),
      .b             (corner_x[k][6:0]),
      .greater_equal (y_not_below)
    );

    always_comb begin
      unique case ({corner_x[k][7], corner_y[k][7]})
        2'b11: in_diamond[k] = ~pair_sum[7];
        2'b10: in_diamond[k] = ~x_not_below;
        2'b01: in_diamond[k] = ~y_not_below;
        default: in_diamond[k] = pair_sum[7] & (pair_sum[6:0] != 7'd0);
      endcase
    end

    // Each coordinate moves to the edge behind the point: down to the pixel
    // corner, or up to the next one, saturated.
    logic [16:0] pixel_x;
    logic [16:0] pixel_y;
    logic        unused_x;
    logic        unused_y;

    wlx_tile_sum #(.WIDTH(17)) u_next_x (
      .a         ({corner_x[k][23], corner_x[k][23:8]}),
      .b         (17'd0),
      .carry_in  (1'b1),
      .sum       (pixel_x),
      .carry_out (unused_x)
    );

    wlx_tile_sum #(.WIDTH(17)) u_next_y (
      .a         ({corner_y[k][23], corner_y[k][23:8]}),
      .b         (17'd0),
      .carry_in  (1'b1),
      .sum       (pixel_y),
      .carry_out (unused_y)
    );

    assign edge_x[k] = forward ? {corner_x[k][23:8], 8'd0} :
                       (pixel_x[16] != pixel_x[15]) ? 24'h7F_FFFF : {pixel_x[15:0], 8'd0};
    assign edge_y[k] = forward ? {corner_y[k][23:8], 8'd0} :
                       (pixel_y[16] != pixel_y[15]) ? 24'h7F_FFFF : {pixel_y[15:0], 8'd0};
  end

  logic snap_start;
  logic snap_end;

  wlx_tile_compare #(.WIDTH(24)) u_major_before (
    .a             (magnitude_x),
    .b             (magnitude_y),
    .greater_equal (x_major_before)
  );

  assign forward = x_major_before ? ~negative_x : ~negative_y;
  assign snap_start = snap & in_diamond[0];
  assign snap_end = snap & in_diamond[1];

  always_comb begin
    snap_start_x = start_x;
    snap_start_y = start_y;
    snap_end_x = end_x;
    snap_end_y = end_y;
    if (snap_start) begin
      if (x_major_before) begin
        snap_start_x = edge_x[0];
      end
      else begin
        snap_start_y = edge_y[0];
      end
    end
    if (snap_end) begin
      if (x_major_before) begin
        snap_end_x = edge_x[1];
      end
      else begin
        snap_end_y = edge_y[1];
      end
    end
  end

  // ==========================================================================
  // Major axis and zero length after the snap, at offset 44
  // ==========================================================================

  wlx_tile_compare #(.WIDTH(24)) u_major (
    .a             (snapped_x),
    .b             (snapped_y),
    .greater_equal (x_major)
  );

  assign zero_length = (snapped_x[23:1] == 23'd0) & (snapped_y[23:1] == 23'd0);

  // ==========================================================================
  // Stipple lengths, the larger of each pair of differences
  // ==========================================================================

  logic        first_larger;
  logic [23:0] larger;

  wlx_tile_compare #(.WIDTH(24)) u_larger (
    .a             (span_first),
    .b             (span_second),
    .greater_equal (first_larger)
  );

  assign larger = first_larger ? span_first : span_second;

  always_ff @(posedge phase_clk[4]) begin
    length_cull <= larger;
  end

  always_ff @(posedge phase_clk[6]) begin
    length_count <= larger;
  end

  always_ff @(posedge phase_clk[8]) begin
    length_end <= larger;
  end

endmodule
