// ============================================================================
// wlx_tile_sequencer.sv
// Turns bus words into items and configuration writes
// ============================================================================

module wlx_tile_sequencer
  import wlx_tile_pkg::*;
(
  input  logic         clk,
  input  logic         vertex_clk,
  input  logic         reset,
  input  logic         head_valid,
  input  logic [2:0]   head_kind,
  input  logic [137:0] head_data,
  output logic         pop,
  input  logic         dispatch_ready,
  input  logic [1:0]   bank_in_use,
  output logic         dispatch,
  output logic         dispatch_point,
  output logic         dispatch_first,
  output logic         dispatch_bank,
  output logic [6:0]   dispatch_slot,
  output logic [127:0] dispatch_a,
  output logic [127:0] dispatch_b,
  output logic         config_write,
  output logic         config_bank,
  output logic [1:0]   config_word,
  output logic [127:0] config_data,
  output logic         vertex_write
);

  logic [2:0]   kind;
  logic [127:0] data;
  logic [127:0] previous;
  logic         first_pending;
  logic         current_bank;
  logic         is_item;
  logic         is_state;

  assign kind = head_kind;
  assign data = head_data[127:0];

  // decode
  assign is_item = (kind == KIND_END) | (kind == KIND_POINT);
  assign is_state = (kind == KIND_STATE0) | (kind == KIND_STATE1) | (kind == KIND_STATE2);

  // A state packet waits while an item in flight still reads the bank it would overwrite.
  assign dispatch = head_valid & is_item & dispatch_ready;
  assign config_write = head_valid & is_state & ~bank_in_use[~current_bank];
  assign pop = dispatch | config_write | (head_valid & ~is_item & ~is_state);

  // The vertex choice decodes the kind apart from the other controls, in
  // eight copies of sixteen bits each, because it drives a whole vertex.
  (* dont_touch *) logic [7:0] vertex_choice;

  for (genvar copy = 0; copy < 8; copy++) begin : choices
    assign vertex_choice[copy] = kind == KIND_POINT;
    assign dispatch_a[16*copy +: 16] = vertex_choice[copy] ? data[16*copy +: 16] :
                                                             previous[16*copy +: 16];
  end

  assign dispatch_point = kind == KIND_POINT;
  assign dispatch_first = first_pending;
  assign dispatch_bank = current_bank;
  assign dispatch_slot = head_data[134:128];
  assign dispatch_b = data;

  assign config_bank = ~current_bank;
  assign config_word = 2'(kind - KIND_STATE0);
  assign config_data = data;

  // previous vertex
  assign vertex_write = head_valid & ((kind == KIND_START) | (dispatch & ~dispatch_point));

  always_ff @(posedge vertex_clk) begin
    if (vertex_write) begin
      previous <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
      current_bank <= 1'b0;
    end
    else begin
      if (head_valid && (kind == KIND_START)) begin
        first_pending <= 1'b1;
      end
      else if (dispatch && !dispatch_point) begin
        first_pending <= 1'b0;
      end

      if (config_write && (kind == KIND_STATE2)) begin
        current_bank <= ~current_bank;
      end
    end
  end

endmodule
