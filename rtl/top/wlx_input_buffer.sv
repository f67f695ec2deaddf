// ============================================================================
// wlx_input_buffer.sv
// Vertex input register with skid entry
// ============================================================================

module wlx_input_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_enable,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [159:0] vtx_data,

  output logic         head_valid,
  output logic [139:0] head_beat,
  input  logic         head_take,
  output logic         port_take,
  output logic         port_to_main,
  output logic         skid_opens,
  output logic [1:0]   held
);

  logic         ready_q;
  logic         main_valid;
  logic         skid_valid;
  logic [139:0] main_beat;
  logic [139:0] skid_beat;
  logic         incoming;
  logic         main_free;
  logic         load_main;
  logic         load_skid;
  logic         main_valid_next;
  logic         skid_valid_next;
  logic         main_clk;
  logic         skid_clk;

  // Bits above the index are reserved and not kept
  assign incoming  = vtx_valid && ready_q && port_enable;
  assign main_free = !main_valid || head_take;
  assign load_main = main_free && (skid_valid || incoming);
  assign load_skid = incoming && (skid_valid || !main_free);

  assign main_valid_next = main_free ? (skid_valid || incoming) : 1'b1;
  assign skid_valid_next = load_skid || (skid_valid && !main_free);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(main_valid_next && skid_valid_next);
    end
  end

  // Beat registers
  wlx_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  wlx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : vtx_data[139:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= vtx_data[139:0];
  end

  // Ready falls with the asynchronous reset, ahead of the synchronous one
  assign vtx_ready  = ready_q && port_enable;
  assign held       = 2'(main_valid) + 2'(skid_valid);
  assign head_valid = main_valid;
  assign head_beat  = main_beat;

  // Taken beat and where it goes, for the cache read at acceptance
  assign port_take    = incoming;
  assign port_to_main = incoming && main_free && !skid_valid;

  // A point or line start beat in the skid entry
  assign skid_opens = skid_valid && !skid_beat[129];

endmodule
