// ============================================================================
// wlx_tile_result.sv
// Corner sums and result beats with hub credits
// ============================================================================

module wlx_tile_result
  import wlx_tile_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         assemble,
  input  logic         cull,
  input  logic [6:0]   slot,
  input  logic         point,
  input  logic [23:0]  start_x,
  input  logic [23:0]  start_y,
  input  logic [23:0]  end_x,
  input  logic [23:0]  end_y,
  input  logic [25:0]  offset_x,
  input  logic [25:0]  offset_y,
  input  logic [23:0]  depth_start,
  input  logic [23:0]  depth_end,
  input  logic [95:0]  attributes,
  output logic         pending,
  input  logic         res_credit,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic [6:0]   res_slot,
  output logic [2:0]   res_beat,
  output logic         res_cull
);

  // The sources of a quad stay in the last stage of the datapath until every
  // beat has left, so each beat is formed when it is sent.

  // ==========================================================================
  // Beat sequence and credits
  // ==========================================================================

  // The beat index rests at 0 between quads, so the first beat needs no choice
  // on the assembly signal. A credit is spent in the cycle it arrives, so
  // that the four credits cover the round trip through the hub.
  logic       active;
  logic [2:0] beat;
  (* keep *) logic [2:0] beat_next;
  logic [2:0] credits;
  logic       credit_ready;
  logic [2:0] last;
  logic       send;
  logic       finish;

  assign last = cull ? 3'd0 : 3'd5;
  assign credit_ready = (credits != 3'd0) | res_credit;
  assign send = (assemble | active) & credit_ready;
  assign finish = send & (beat == last);
  assign pending = (assemble | active) & ~finish;
  assign beat_next = ((assemble | active) & ~finish) ? beat + 3'(send) : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      beat <= 3'd0;
    end
    else begin
      active <= pending;
      beat <= beat_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd0;
    end
    else begin
      credits <= credits + 3'(res_credit) - 3'(send);
    end
  end

  // ==========================================================================
  // Corner of the beat
  // ==========================================================================

  // Beats 0 to 3 carry corners 0 to 3 in the main, and beat 4 the rest of
  // corner 3. Corners 1 and 2 add the offset and corners 0 and 3 subtract it.
  // A point takes x from the end corner for corners 1 and 2, a line for
  // corners 2 and 3, and both take y from the end corner for corners 2 and 3.
  //
  // The corner of the current beat is summed in the cycle it is sent, from
  // operand choices registered a cycle ahead from the next beat index, in
  // copies that share one kept source. The index rests at 0, so corner 0 is
  // chosen while the lane waits for a quad.
  (* keep *) logic [1:0] corner_next;
  (* keep *) logic       add_next;

  assign corner_next = (beat_next == 3'd4) ? 2'd3 : beat_next[1:0];
  assign add_next = corner_next[0] ^ corner_next[1];

  // four copies of each choice, one for each quarter of the word
  (* dont_touch *) logic [3:0] add_x;
  (* dont_touch *) logic [3:0] add_y;
  (* dont_touch *) logic [3:0] end_x_select;
  (* dont_touch *) logic [3:0] end_y_select;

  always_ff @(posedge clk) begin
    add_x <= {4{add_next}};
    add_y <= {4{add_next}};
    end_x_select <= {4{point ? add_next : corner_next[1]}};
    end_y_select <= {4{corner_next[1]}};
  end

  logic [23:0] base_x;
  logic [23:0] base_y;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      base_x[i] = end_x_select[i / 6] ? end_x[i] : start_x[i];
      base_y[i] = end_y_select[i / 6] ? end_y[i] : start_y[i];
    end
  end

  // The offset is (value ^ {negative}) + carry. A negated operand of that form
  // flips its sign and its carry.
  function automatic logic [25:0] widen(input logic [25:0] operand, input logic [3:0] plus);
    logic [25:0] value;
    logic [3:0]  flip;
    value = {{2{operand[25]}}, operand[25:2]};
    flip = {4{operand[1]}} ^ ~plus;
    for (int i = 0; i < 26; i++) begin
      value[i] = value[i] ^ flip[i / 7];
    end
    return value;
  endfunction

  logic [25:0] sum_x;
  logic [25:0] sum_y;
  logic        unused_x;
  logic        unused_y;

  wlx_tile_sum #(.WIDTH(26)) u_sum_x (
    .a         ({{2{base_x[23]}}, base_x}),
    .b         (widen(offset_x, add_x)),
    .carry_in  (offset_x[0] ^ ~add_x[0]),
    .sum       (sum_x),
    .carry_out (unused_x)
  );

  wlx_tile_sum #(.WIDTH(26)) u_sum_y (
    .a         ({{2{base_y[23]}}, base_y}),
    .b         (widen(offset_y, add_y)),
    .carry_in  (offset_y[0] ^ ~add_y[0]),
    .sum       (sum_y),
    .carry_out (unused_y)
  );

  logic [23:0] corner_x;
  logic [23:0] corner_y;

  assign corner_x = fix_saturate(sum_x);
  assign corner_y = fix_saturate(sum_y);

  // ==========================================================================
  // Beat data
  // ==========================================================================

  logic [23:0] depth_late;
  logic [63:0] beat_word [6];
  logic [63:0] beat_data;

  assign depth_late = point ? depth_start : depth_end;
  assign beat_word[0] = {depth_start[15:0], corner_y, corner_x};
  assign beat_word[1] = {depth_start[7:0], corner_y, corner_x, depth_start[23:16]};
  assign beat_word[2] = {corner_y, corner_x, depth_start[23:8]};
  assign beat_word[3] = {corner_y[15:0], corner_x, depth_late};
  assign beat_word[4] = {attributes[31:0], depth_late, corner_y[23:16]};
  assign beat_word[5] = attributes[95:32];

  // one-hot beat, one copy for each half of the word
  (* dont_touch *) logic [5:0] beat_low;
  (* dont_touch *) logic [5:0] beat_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_low <= 6'd1;
      beat_high <= 6'd1;
    end
    else begin
      beat_low <= 6'd1 << beat_next;
      beat_high <= 6'd1 << beat_next;
    end
  end

  always_comb begin
    beat_data = 64'd0;
    for (int k = 0; k < 6; k++) begin
      beat_data[31:0] = beat_data[31:0] | ({32{beat_low[k]}} & beat_word[k][31:0]);
      beat_data[63:32] = beat_data[63:32] | ({32{beat_high[k]}} & beat_word[k][63:32]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= send;
    end
  end

  // The cull flag is stable in the last stage and reaches this copy before the
  // first beat.
  (* dont_touch *) logic cull_data;

  always_ff @(posedge clk) begin
    cull_data <= cull;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= cull_data ? 64'd0 : beat_data;
      res_slot <= slot;
      res_beat <= beat;
      res_cull <= cull;
    end
  end

endmodule
