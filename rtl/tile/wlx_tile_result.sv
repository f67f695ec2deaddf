// ============================================================================
// wlx_tile_result.sv
// Result register and beat sender with hub credits
// ============================================================================

module wlx_tile_result (
  input  logic         clk,
  input  logic         storage_clk,
  input  logic         attribute_clk,
  input  logic         reset,
  input  logic         assemble,
  input  logic [287:0] corners,
  input  logic [95:0]  attributes,
  input  logic         cull,
  input  logic [6:0]   slot,
  output logic         freeze,
  output logic         loading,
  output logic         loading_late,
  input  logic         res_credit,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic [6:0]   res_slot,
  output logic [2:0]   res_beat,
  output logic         res_cull
);

  logic [287:0] corners_q;
  logic [95:0]  attributes_q;
  logic [383:0] quad_q;
  logic         cull_q;
  logic [6:0]   slot_q;
  logic [2:0]   next_beat;
  logic [2:0]   last_beat;
  logic [2:0]   credits;
  logic         busy;
  logic         load;
  logic         send;
  logic         send_new;
  logic [63:0]  beat_data;

  assign busy = next_beat <= last_beat;
  assign load = assemble & ~busy;
  assign loading = load;
  assign freeze = assemble & busy;

  // The first beat of a new quad leaves in the cycle it is assembled when a credit is held.
  assign send_new = load & (credits != 3'd0);
  assign send = send_new | (busy & (credits != 3'd0));

  assign quad_q = {attributes_q, corners_q};

  always_comb begin
    case (next_beat)
      3'd0: beat_data = quad_q[63:0];
      3'd1: beat_data = quad_q[127:64];
      3'd2: beat_data = quad_q[191:128];
      3'd3: beat_data = quad_q[255:192];
      3'd4: beat_data = quad_q[319:256];
      default: beat_data = quad_q[383:320];
    endcase
  end

  // Result register, loaded through its clock gates. The attributes arrive one cycle
  // after the corners, well ahead of beat 4.
  always_ff @(posedge storage_clk) begin
    corners_q <= corners;
    cull_q <= cull;
    slot_q <= slot;
  end

  always_ff @(posedge attribute_clk) begin
    attributes_q <= attributes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loading_late <= 1'b0;
    end
    else begin
      loading_late <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_beat <= 3'd1;
      last_beat <= 3'd0;
    end
    else if (load) begin
      next_beat <= send_new ? 3'd1 : 3'd0;
      last_beat <= cull ? 3'd0 : 3'd5;
    end
    else if (send) begin
      next_beat <= next_beat + 3'd1;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'd0;
    end
    else begin
      credits <= credits + 3'(res_credit) - 3'(send);
    end
  end

  // beat registers
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send_new) begin
      res_data <= cull ? 64'd0 : corners[63:0];
      res_slot <= slot;
      res_beat <= 3'd0;
      res_cull <= cull;
    end
    else if (send) begin
      res_data <= cull_q ? 64'd0 : beat_data;
      res_slot <= slot_q;
      res_beat <= next_beat;
      res_cull <= cull_q;
    end
  end

endmodule
