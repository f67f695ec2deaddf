// ============================================================================
// wlx_beat_buffer.sv
// Four-entry result beat buffer of one lane
// ============================================================================

module wlx_beat_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        credit_reset_n,
  input  logic        scan_en,

  // Lane result bus
  input  logic        res_valid,
  input  logic [63:0] res_data,
  input  logic [6:0]  res_slot,
  input  logic [2:0]  res_beat,
  input  logic        res_cull,
  output logic        res_credit,

  // Oldest beat
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [6:0]  head_slot,
  output logic [2:0]  head_beat,
  output logic        head_cull,
  input  logic        head_take
);

  localparam int BEAT_BITS = 64 + 7 + 3 + 1;

  logic                 input_valid;
  logic [BEAT_BITS-1:0] input_beat;
  logic [BEAT_BITS-1:0] entry [3];
  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [1:0]           stored;
  logic                 store_empty;
  logic                 take_input;
  logic                 take_stored;
  logic                 input_to_store;
  logic                 input_offered;
  logic                 input_hold;
  logic                 input_clk;
  logic [2:0]           owed;
  logic [BEAT_BITS-1:0] head;
  logic [BEAT_BITS-1:0] stored_head;

  // The input register is the fourth entry. With the store empty its beat is
  // offered to its bank at once. Otherwise it moves to the store when the
  // store has room and is held when it has none, which is safe because the
  // lane then has no credit and sends nothing.
  assign store_empty    = (stored == 2'd0);
  assign take_input     = head_take && store_empty;
  assign take_stored    = head_take && !store_empty;
  assign input_offered  = input_valid && (stored != 2'd3);
  assign input_to_store = input_offered && !take_input;
  assign input_hold     = input_valid && (stored == 2'd3);

  wlx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!input_hold || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_beat <= {res_cull, res_beat, res_slot, res_data};
  end

  // Store of three, inverted to spare an inverter per bit on the copy. The
  // free entry at the write pointer takes every offered beat, so that its
  // gate waits for no grant, and counts it only if the beat was not taken.
  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry_inverted;

    wlx_clock_gate u_gate (
      .clk         (clk),
      .enable      ((input_offered && int'(write_pointer) == e) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_inverted <= ~input_beat;
    end

    assign entry[e] = ~entry_inverted;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid   <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      input_valid <= input_hold || res_valid;
      if (input_to_store) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (take_stored) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= stored + 2'(input_to_store) - 2'(take_stored);
    end
  end

  always_comb begin
    stored_head = entry[0];
    for (int e = 1; e < 3; e++) begin
      if (int'(read_pointer) == e) begin
        stored_head = entry[e];
      end
    end
  end

  assign head       = store_empty ? input_beat : stored_head;
  assign head_valid = !store_empty || input_valid;
  assign {head_cull, head_beat, head_slot, head_data} = head;

  // A credit leaves with the edge that frees its entry, so that four cover
  // the lane's round trip. The four of a reset go out one a cycle, each
  // deferred by a freed entry.
  always_ff @(posedge clk) begin
    if (!credit_reset_n) begin
      owed       <= 3'd4;
      res_credit <= 1'b0;
    end else begin
      owed       <= (head_take || owed == 3'd0) ? owed : owed - 3'd1;
      res_credit <= head_take || (owed != 3'd0);
    end
  end

endmodule
