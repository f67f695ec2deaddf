// ============================================================================
// wlx_reset_sync.sv
// Reset synchroniser, asynchronous assert and synchronous release
// ============================================================================

module wlx_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // These are the only flops with an asynchronous reset
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The test-mode bypass is built from kit cells, so that synthesis cannot
  // merge it into the logic it feeds. A merged form can keep a path from the
  // raw reset that test_mode = 0 does not block.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (reset_out_n)
  );

endmodule
