// ============================================================================
// wlx_tile_queue.sv
// Four-entry input queue with credit return
// ============================================================================

module wlx_tile_queue (
  input  logic         clk,
  input  logic         storage_clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [137:0] in_data,
  output logic         head_valid,
  output logic [137:0] head_data,
  input  logic         pop,
  output logic         credit
);

  localparam int DEPTH = 4;

  logic [137:0] entry [DEPTH];
  logic [2:0]   count;
  logic [2:0]   pending;
  logic         from_queue;
  logic         store;
  logic [2:0]   kept;
  logic [2:0]   write_index;

  // head
  assign from_queue = count != 3'd0;
  assign head_valid = from_queue | in_valid;
  assign head_data = from_queue ? entry[0] : in_data;

  // A word that is taken straight from the input register never enters the queue.
  assign store = in_valid & (from_queue | ~pop);
  assign kept = count - 3'(pop & from_queue);
  assign write_index = kept;

  always_ff @(posedge storage_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (store && (3'(i) == write_index)) begin
        entry[i] <= in_data;
      end
      else if (pop && from_queue && (i < DEPTH - 1)) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
    end
    else begin
      count <= kept + 3'(store);
    end
  end

  // credits, four returned after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 3'd4;
      credit <= 1'b0;
    end
    else begin
      pending <= pending + 3'(pop) - 3'(pending != 3'd0);
      credit <= pending != 3'd0;
    end
  end

endmodule
