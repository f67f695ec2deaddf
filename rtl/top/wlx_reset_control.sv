// ============================================================================
// wlx_reset_control.sv
// Core reset synchroniser, stretch and pipeline
// ============================================================================

module wlx_reset_control #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  output logic             port_enable,
  output logic             port_reset_n,
  output logic             hub_reset_n,
  output logic             credit_reset_n,
  output logic [LANES-1:0] tile_reset_n,
  output logic             core_in_reset
);

  // The first result credit reaches a tile eight cycles after its rst_n
  // rises, so that the tile's own reset stages have ended by then
  localparam int HUB_RELEASE    = 16;
  localparam int CREDIT_RELEASE = 24;

  logic       sync_reset_n;
  logic       port_sync_n;
  logic [4:0] stretch_count;
  logic       core_reset_n;
  logic       credit_ready_n;
  logic       tile_stage_n;

  wlx_reset_sync u_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (sync_reset_n)
  );

  // Ports close at once on the asynchronous reset, through a synchroniser
  // of their own that keeps the port path short. It may release a cycle
  // apart from the first, which the stretch hides. The port flops take the
  // stretched reset a cycle ahead of the hub, so that they stay closed
  // through the cycle in which the hub's reset arrives.
  wlx_reset_sync u_port_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_sync_n)
  );

  assign port_enable  = port_sync_n;
  assign port_reset_n = core_reset_n;

  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      stretch_count  <= '0;
      core_reset_n   <= 1'b0;
      credit_ready_n <= 1'b0;
    end else begin
      if (int'(stretch_count) != CREDIT_RELEASE) begin
        stretch_count <= stretch_count + 5'd1;
      end
      core_reset_n   <= (int'(stretch_count) >= HUB_RELEASE);
      credit_ready_n <= (int'(stretch_count) == CREDIT_RELEASE);
    end
  end

  // Pipeline to the hub and, one stage further, to each tile
  always_ff @(posedge clk) begin
    hub_reset_n    <= core_reset_n;
    core_in_reset  <= !core_reset_n;
    credit_reset_n <= credit_ready_n;
    tile_stage_n   <= core_reset_n;
    tile_reset_n   <= {LANES{tile_stage_n}};
  end

endmodule
