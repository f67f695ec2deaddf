// ============================================================================
// wlx_tile.sv
// Lane tile of the line and point expander
// ============================================================================

module wlx_tile
  import wlx_tile_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         vin_valid,
  input  logic [137:0] vin_data,
  output logic         vin_credit,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic [6:0]   res_slot,
  output logic [2:0]   res_beat,
  output logic         res_cull,
  input  logic         res_credit,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Scan flops are swapped in and stitched after synthesis.
  assign scan_out = 12'd0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         reset;
  logic         in_valid;
  logic [137:0] in_data;
  logic         credit_in;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    in_valid <= vin_valid;
    in_data <= vin_data;
    credit_in <= res_credit;
  end

  // ==========================================================================
  // Input queue and sequencer
  // ==========================================================================

  logic         head_valid;
  logic [2:0]   head_kind;
  logic [137:0] head_data;
  logic         pop;
  logic         credit;
  logic         dispatch_ready;
  logic [1:0]   bank_in_use;
  logic         dispatch;
  logic         dispatch_point;
  logic         dispatch_first;
  logic         dispatch_bank;
  logic [6:0]   dispatch_slot;
  logic [127:0] dispatch_a;
  logic [127:0] dispatch_b;
  logic         config_write;
  logic         config_bank;
  logic [1:0]   config_word;
  logic [127:0] config_data;
  logic         hold;

  wlx_tile_queue u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_data   (head_data),
    .pop         (pop),
    .credit      (credit)
  );

  assign vin_credit = credit;

  logic vertex_clk;
  logic vertex_write;

  wlx_clock_gate u_vertex_gate (
    .clk         (clk),
    .enable      (reset | vertex_write),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  wlx_tile_sequencer u_sequencer (
    .clk            (clk),
    .vertex_clk     (vertex_clk),
    .reset          (reset),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_data      (head_data),
    .pop            (pop),
    .dispatch_ready (dispatch_ready & ~reset & ~hold),
    .bank_in_use    (bank_in_use),
    .dispatch       (dispatch),
    .dispatch_point (dispatch_point),
    .dispatch_first (dispatch_first),
    .dispatch_bank  (dispatch_bank),
    .dispatch_slot  (dispatch_slot),
    .dispatch_a     (dispatch_a),
    .dispatch_b     (dispatch_b),
    .config_write   (config_write),
    .config_bank    (config_bank),
    .config_word    (config_word),
    .config_data    (config_data),
    .vertex_write   (vertex_write)
  );

  // ==========================================================================
  // Configuration banks
  // ==========================================================================

  tile_config_t bank0;
  tile_config_t bank1;

  wlx_tile_config u_config (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (config_write),
    .write_bank (config_bank),
    .write_word (config_word),
    .write_data (config_data),
    .bank0      (bank0),
    .bank1      (bank1)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // The gate enable carries reset, so that the synchronous reset always reaches
  // the stage control behind it. A quad whose beats have not all left by the
  // hold phase stops the whole datapath, multiply-add pipelines included, until
  // the hub returns credits.
  logic         datapath_clk;
  logic         busy;
  logic         hold_phase;
  logic         assemble;
  logic         quad_cull;
  logic [6:0]   quad_slot;
  logic         quad_point;
  logic [23:0]  quad_start_x;
  logic [23:0]  quad_start_y;
  logic [23:0]  quad_end_x;
  logic [23:0]  quad_end_y;
  logic [25:0]  quad_offset_x;
  logic [25:0]  quad_offset_y;
  logic [23:0]  quad_depth_start;
  logic [23:0]  quad_depth_end;
  logic [95:0]  quad_attributes;
  logic         pending;

  assign hold = hold_phase & pending;

  wlx_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (reset | dispatch | (busy & ~hold)),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  wlx_tile_datapath u_datapath (
    .clk              (datapath_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .dispatch         (dispatch),
    .dispatch_point   (dispatch_point),
    .dispatch_first   (dispatch_first),
    .dispatch_bank    (dispatch_bank),
    .dispatch_slot    (dispatch_slot),
    .dispatch_a       (dispatch_a),
    .dispatch_b       (dispatch_b),
    .bank0            (bank0),
    .bank1            (bank1),
    .dispatch_ready   (dispatch_ready),
    .busy             (busy),
    .hold_phase       (hold_phase),
    .bank_in_use      (bank_in_use),
    .assemble         (assemble),
    .quad_cull        (quad_cull),
    .quad_slot        (quad_slot),
    .quad_point       (quad_point),
    .quad_start_x     (quad_start_x),
    .quad_start_y     (quad_start_y),
    .quad_end_x       (quad_end_x),
    .quad_end_y       (quad_end_y),
    .quad_offset_x    (quad_offset_x),
    .quad_offset_y    (quad_offset_y),
    .quad_depth_start (quad_depth_start),
    .quad_depth_end   (quad_depth_end),
    .quad_attributes  (quad_attributes)
  );

  // ==========================================================================
  // Result beats
  // ==========================================================================

  wlx_tile_result u_result (
    .clk            (clk),
    .reset          (reset),
    .assemble       (assemble & ~reset),
    .cull           (quad_cull),
    .slot           (quad_slot),
    .point          (quad_point),
    .start_x        (quad_start_x),
    .start_y        (quad_start_y),
    .end_x          (quad_end_x),
    .end_y          (quad_end_y),
    .offset_x       (quad_offset_x),
    .offset_y       (quad_offset_y),
    .depth_start    (quad_depth_start),
    .depth_end      (quad_depth_end),
    .attributes     (quad_attributes),
    .pending        (pending),
    .res_credit     (credit_in),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_slot       (res_slot),
    .res_beat       (res_beat),
    .res_cull       (res_cull)
  );

endmodule
