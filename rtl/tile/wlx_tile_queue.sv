// ============================================================================
// wlx_tile_queue.sv
// Four-entry input queue with credit return
// ============================================================================

module wlx_tile_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [137:0] in_data,
  output logic         head_valid,
  output logic [2:0]   head_kind,
  output logic [137:0] head_data,
  input  logic         pop,
  output logic         credit
);

  localparam int DEPTH = 4;

  // Every word that arrives is written at the write pointer, also one that is
  // taken straight from the input register, so the storage never waits for the
  // pop decision. Such a word is then skipped by moving both pointers.
  //
  // The read takes one-hot selects and an empty flag held in registers, one
  // copy for the kind of the head, which the pop decision reads, and one for
  // each quarter of the word, so that no select drives more than 35 bits.
  localparam int GROUPS = 4;

  logic [1:0] write_pointer;
  logic [2:0] count;
  (* dont_touch *) logic [DEPTH-1:0] kind_select;
  (* dont_touch *) logic             kind_from_queue;
  (* dont_touch *) logic [DEPTH-1:0] read_select [GROUPS];
  (* dont_touch *) logic [GROUPS-1:0] from_queue;

  assign head_valid = kind_from_queue | in_valid;

  // storage
  logic [137:0]     entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    wlx_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (in_valid & (write_pointer == 2'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    // Each entry is a register of its own clock, not an element of a memory
    // written on four clocks, which a netlist reader cannot map to flops.
    logic [137:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= in_data;
    end

    assign entry[i] = word;
  end

  always_comb begin
    head_kind = in_data[137:135];
    head_data = in_data;
    for (int i = 0; i < DEPTH; i++) begin
      if (kind_from_queue && kind_select[i]) begin
        head_kind = entry[i][137:135];
      end
      for (int bit_index = 0; bit_index < 138; bit_index++) begin
        if (from_queue[bit_index / 35] && read_select[bit_index / 35][i]) begin
          head_data[bit_index] = entry[i][bit_index];
        end
      end
    end
  end

  // Pointers. The pop and the next count are kept wires, so that the copies of
  // the selects share one decision.
  (* keep *) logic [2:0] count_next;
  (* keep *) logic       pop_kept;

  assign pop_kept = pop;

  assign count_next = count + 3'(in_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      kind_select <= 4'b0001;
      count <= 3'd0;
      kind_from_queue <= 1'b0;
      from_queue <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        read_select[g] <= 4'b0001;
      end
    end
    else begin
      write_pointer <= write_pointer + 2'(in_valid);
      kind_select <= pop_kept ? {kind_select[2:0], kind_select[3]} : kind_select;
      count <= count_next;
      kind_from_queue <= count_next != 3'd0;
      from_queue <= {GROUPS{count_next != 3'd0}};
      for (int g = 0; g < GROUPS; g++) begin
        read_select[g] <= pop_kept ? {read_select[g][2:0], read_select[g][3]} : read_select[g];
      end
    end
  end

  // credits, four returned after reset
  logic [2:0] pending;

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
