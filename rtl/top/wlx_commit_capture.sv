// ============================================================================
// wlx_commit_capture.sv
// Core side of the commit handshake
// ============================================================================

module wlx_commit_capture (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         commit_request,
  input  logic [347:0] held_packet,
  input  logic         capture_allowed,

  output logic         commit_acknowledge,
  output logic         capture,
  output logic [347:0] committed_packet
);

  logic request_sync;
  logic committed_clk;

  wlx_sync u_request_sync (
    .clk      (clk),
    .data_in  (commit_request),
    .data_out (request_sync)
  );

  assign capture = reset_n && request_sync && !commit_acknowledge && capture_allowed;

  // Four-phase acknowledge. It has no reset, so that a commit captured just
  // before a core reset is not captured again after it. It falls once the
  // request has, which the fabric reset ensures at power-up.
  always_ff @(posedge clk) begin
    if (capture) begin
      commit_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // The committed copy has no reset, because it is read only for the packets
  // of its own capture and the lanes reset their own configuration.
  wlx_clock_gate u_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed_packet <= held_packet;
  end

endmodule
