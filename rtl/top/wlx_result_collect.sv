// ============================================================================
// wlx_result_collect.sv
// Lane beat buffers and reorder bank arbitration
// ============================================================================

module wlx_result_collect #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   credit_reset_n,
  input  logic                   scan_en,

  // Lane result buses
  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0][63:0] res_data,
  input  logic [LANES-1:0][6:0]  res_slot,
  input  logic [LANES-1:0][2:0]  res_beat,
  input  logic [LANES-1:0]       res_cull,
  output logic [LANES-1:0]       res_credit,

  // Bank writes
  output logic [5:0]             write_valid,
  output logic [5:0][6:0]        write_slot,
  output logic [5:0][63:0]       write_data,
  output logic                   write_cull,

  // Completions of the oldest slots among this cycle's writes, and beats 4
  // and 5 of the two oldest at the heads of the buffers
  input  logic [2:0][6:0]        watch_slot,
  output logic [2:0]             watch_done,
  output logic [2:0]             watch_culled,
  output logic [1:0]             watch_last,
  output logic [1:0]             watch_fourth,
  output logic                   watch_last_alone,
  output logic [63:0]            watch_last_data
);

  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][63:0] head_data;
  logic [LANES-1:0][6:0]  head_slot;
  logic [LANES-1:0][2:0]  head_beat;
  logic [LANES-1:0]       head_cull;
  logic [LANES-1:0]       head_take;
  logic [5:0][LANES-1:0]  bank_request;
  logic [5:0][LANES-1:0]  bank_grant;
  logic [5:0][2:0]        bank_grant_lane;
  logic [5:0][2:0]        bank_last;
  logic [LANES-1:0][2:0]  slot_match;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    wlx_beat_buffer u_buffer (
      .clk            (clk),
      .reset_n        (reset_n),
      .credit_reset_n (credit_reset_n),
      .scan_en        (scan_en),
      .res_valid      (res_valid[l]),
      .res_data       (res_data[l]),
      .res_slot       (res_slot[l]),
      .res_beat       (res_beat[l]),
      .res_cull       (res_cull[l]),
      .res_credit     (res_credit[l]),
      .head_valid     (head_valid[l]),
      .head_data      (head_data[l]),
      .head_slot      (head_slot[l]),
      .head_beat      (head_beat[l]),
      .head_cull      (head_cull[l]),
      .head_take      (head_take[l])
    );
  end

  // One round robin per bank, straight to its write port
  for (genvar k = 0; k < 6; k++) begin : g_bank
    logic [63:0] data_pick;
    logic [6:0]  slot_pick;

    for (genvar l = 0; l < LANES; l++) begin : g_request
      assign bank_request[k][l] = head_valid[l] && (int'(head_beat[l]) == k);
    end

    wlx_round_robin #(
      .COUNT      (LANES),
      .INDEX_BITS (3)
    ) u_arbiter (
      .request     (bank_request[k]),
      .last        (bank_last[k]),
      .grant       (bank_grant[k]),
      .grant_index (bank_grant_lane[k]),
      .any         (write_valid[k])
    );

    always_comb begin
      data_pick = '0;
      slot_pick = '0;
      for (int l = 0; l < LANES; l++) begin
        if (bank_grant[k][l]) begin
          data_pick = data_pick | head_data[l];
          slot_pick = slot_pick | head_slot[l];
        end
      end
    end

    assign write_data[k] = data_pick;
    assign write_slot[k] = slot_pick;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_last[k] <= 3'(LANES - 1);
      end else if (write_valid[k]) begin
        bank_last[k] <= bank_grant_lane[k];
      end
    end
  end

  // Only bank 0 takes cull beats
  always_comb begin
    write_cull = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (bank_grant[0][l]) begin
        write_cull = write_cull | head_cull[l];
      end
    end
  end

  // Slots are compared per lane, so that the grant is the last term
  for (genvar l = 0; l < LANES; l++) begin : g_match
    for (genvar j = 0; j < 3; j++) begin : g_slot
      assign slot_match[l][j] = (head_slot[l] == watch_slot[j]);
    end
  end

  always_comb begin
    watch_done   = '0;
    watch_culled = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 3; j++) begin
        if (slot_match[l][j] && (bank_grant[5][l] || (bank_grant[0][l] && head_cull[l]))) begin
          watch_done[j] = 1'b1;
        end
        if (slot_match[l][j] && bank_grant[0][l] && head_cull[l]) begin
          watch_culled[j] = 1'b1;
        end
      end
    end
  end

  // From the buffers' registers alone, ahead of the grant. A beat that is
  // alone in asking for its bank is written in this cycle, whatever the
  // round robin.
  logic [1:0][LANES-1:0] last_match;
  logic [1:0][LANES-1:0] fourth_match;

  for (genvar l = 0; l < LANES; l++) begin : g_watch
    for (genvar j = 0; j < 2; j++) begin : g_slot
      assign last_match[j][l]   = slot_match[l][j] && bank_request[5][l];
      assign fourth_match[j][l] = slot_match[l][j] && bank_request[4][l];
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_watch_slot
    assign watch_last[j]   = (last_match[j] != '0);
    assign watch_fourth[j] = (fourth_match[j] != '0) && ((bank_request[4] & ~fourth_match[j]) == '0);
  end

  assign watch_last_alone = watch_last[0] && ((bank_request[5] & ~last_match[0]) == '0);

  always_comb begin
    watch_last_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (last_match[0][l]) begin
        watch_last_data = watch_last_data | head_data[l];
      end
    end
  end

  always_comb begin
    head_take = '0;
    for (int k = 0; k < 6; k++) begin
      head_take = head_take | bank_grant[k];
    end
  end

endmodule
