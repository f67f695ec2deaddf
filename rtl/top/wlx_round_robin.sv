// ============================================================================
// wlx_round_robin.sv
// Round-robin pick starting after the last grant
// ============================================================================

module wlx_round_robin #(
  parameter int COUNT        = 6,
  parameter int INDEX_BITS   = (COUNT > 1) ? $clog2(COUNT) : 1
) (
  input  logic [COUNT-1:0]      request,
  input  logic [INDEX_BITS-1:0] last,
  output logic [COUNT-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index,
  output logic                  any
);

  logic [COUNT-1:0] after_last;
  logic [COUNT-1:0] request_after;
  logic [COUNT-1:0] pick_after;
  logic [COUNT-1:0] pick_all;

  // Requests above the last grant first
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      after_last[i] = (i > int'(last));
    end
  end

  assign request_after = request & after_last;

  // Lowest set bit
  assign pick_after = request_after & (~request_after + 1'b1);
  assign pick_all   = request & (~request + 1'b1);

  assign grant = (request_after != '0) ? pick_after : pick_all;
  assign any   = (request != '0);

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_BITS'(i);
      end
    end
  end

endmodule
