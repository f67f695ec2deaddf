// ============================================================================
// wlx_lane_choice.sv
// Registered lane choice for start and point beats
// ============================================================================

module wlx_lane_choice #(
  parameter int LANES     = 6,
  parameter int FREE_BITS = 5
) (
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic [LANES-1:0][FREE_BITS-1:0] lane_free,
  input  logic                            assign_now,
  output logic [2:0]                      chosen_lane
);

  logic [2:0]                      chosen_q;
  logic [2:0]                      last_q;
  logic [2:0]                      last_next;
  logic [2:0]                      first;
  logic [LANES-1:0][FREE_BITS-1:0] free;
  logic [LANES-1:0][2:0]           distance;
  logic [LANES-1:0][LANES-1:0]     beats;
  logic [LANES-1:0]                best;
  logic [2:0]                      best_lane;

  // A lane's free entries count its descriptor queue and its credits. They
  // are a cycle old, so a beat assigned in this cycle is taken off here.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      free[l] = lane_free[l];
      if (assign_now && l == int'(chosen_q) && lane_free[l] != '0) begin
        free[l] = lane_free[l] - 1'b1;
      end
    end
  end

  // Ties go round robin from the lane after the last one used
  assign last_next = assign_now ? chosen_q : last_q;
  assign first     = (int'(last_next) == LANES - 1) ? 3'd0 : last_next + 3'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      distance[l] = (l >= int'(first)) ? 3'(l - int'(first)) : 3'(l + LANES - int'(first));
    end
  end

  // Every pair compared at once
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        beats[i][j] = (i == j) || (free[i] > free[j])
                      || (free[i] == free[j] && distance[i] < distance[j]);
      end
      best[i] = &beats[i];
    end
  end

  always_comb begin
    best_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (best[l]) begin
        best_lane = best_lane | 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen_q <= '0;
      last_q   <= 3'(LANES - 1);
    end else begin
      chosen_q <= best_lane;
      last_q   <= last_next;
    end
  end

  assign chosen_lane = chosen_q;

endmodule
