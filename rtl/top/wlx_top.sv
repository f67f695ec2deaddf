// ============================================================================
// wlx_top.sv
// Epazote-WLX top partition with hub and lane tiles
// ============================================================================

module wlx_top #(
  parameter int LANES       = 6,
  parameter int SCAN_CHAINS = 12 * LANES + 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Vertex input
  input  logic                   vtx_valid,
  output logic                   vtx_ready,
  input  logic [159:0]           vtx_data,

  // Quad output
  output logic                   quad_valid,
  input  logic                   quad_ready,
  output logic [383:0]           quad_data,

  // AHB-Lite
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_hsel,
  input  logic [7:0]             ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Descriptors per lane, so that a long strip waits in the vertex cache and
  // not at the input
  localparam int DEPTH = 16;

  logic                   port_enable;
  logic                   port_reset_n;
  logic                   hub_reset_n;
  logic                   credit_reset_n;
  logic [LANES-1:0]       tile_reset_n;
  logic                   core_in_reset;

  logic                   commit_request;
  logic                   commit_acknowledge;
  logic [347:0]           held_packet;
  logic [347:0]           committed_packet;
  logic                   capture;
  logic                   capture_allowed;

  logic                   send_valid;
  logic [2:0]             send_lane;
  logic [2:0]             send_kind;
  logic [6:0]             send_slot;
  logic [1:0]             send_source;
  logic [127:0]           forward_data;
  logic [127:0]           bank_data [2];
  logic                   slot_release;
  logic                   direct_armed;
  logic                   direct_valid;
  logic [2:0]             direct_lane;
  logic [2:0]             direct_kind;
  logic [6:0]             direct_slot;
  logic [127:0]           direct_data;

  logic [LANES-1:0]       vin_valid;
  logic [137:0]           vin_data;
  logic [LANES-1:0]       vin_credit;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0][63:0] res_data;
  logic [LANES-1:0][6:0]  res_slot;
  logic [LANES-1:0][2:0]  res_beat;
  logic [LANES-1:0]       res_cull;
  logic [LANES-1:0]       res_credit;

  logic [5:0]             write_valid;
  logic [5:0][6:0]        write_slot;
  logic [5:0][63:0]       write_data;
  logic                   write_cull;
  logic [2:0][6:0]        watch_slot;
  logic [2:0]             watch_done;
  logic [2:0]             watch_culled;
  logic [1:0]             watch_last;
  logic [1:0]             watch_fourth;
  logic                   watch_last_alone;
  logic [63:0]            watch_last_data;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wlx_reset_control #(
    .LANES (LANES)
  ) u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .port_enable    (port_enable),
    .port_reset_n   (port_reset_n),
    .hub_reset_n    (hub_reset_n),
    .credit_reset_n (credit_reset_n),
    .tile_reset_n   (tile_reset_n),
    .core_in_reset  (core_in_reset)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  wlx_ahb_slave u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .commit_acknowledge (commit_acknowledge),
    .core_in_reset      (core_in_reset),
    .commit_request     (commit_request),
    .held_packet        (held_packet)
  );

  wlx_commit_capture u_commit (
    .clk                (clk),
    .reset_n            (hub_reset_n),
    .scan_en            (scan_en),
    .commit_request     (commit_request),
    .held_packet        (held_packet),
    .capture_allowed    (capture_allowed),
    .commit_acknowledge (commit_acknowledge),
    .capture            (capture),
    .committed_packet   (committed_packet)
  );

  // ==========================================================================
  // Feeder and vertex bus
  // ==========================================================================

  wlx_feeder #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_feeder (
    .clk             (clk),
    .reset_n         (hub_reset_n),
    .port_enable     (port_enable),
    .port_reset_n    (port_reset_n),
    .scan_en         (scan_en),
    .vtx_valid       (vtx_valid),
    .vtx_ready       (vtx_ready),
    .vtx_data        (vtx_data),
    .capture         (capture),
    .capture_allowed (capture_allowed),
    .slot_release    (slot_release),
    .vin_credit      (vin_credit),
    .send_valid      (send_valid),
    .send_lane       (send_lane),
    .send_kind       (send_kind),
    .send_slot       (send_slot),
    .send_source     (send_source),
    .forward_data    (forward_data),
    .bank_data       (bank_data),
    .direct_armed    (direct_armed),
    .direct_valid    (direct_valid),
    .direct_lane     (direct_lane),
    .direct_kind     (direct_kind),
    .direct_slot     (direct_slot),
    .direct_data     (direct_data)
  );

  wlx_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk          (clk),
    .reset_n      (hub_reset_n),
    .scan_en      (scan_en),
    .send_valid   (send_valid),
    .send_lane    (send_lane),
    .send_kind    (send_kind),
    .send_slot    (send_slot),
    .send_source  (send_source),
    .forward_data (forward_data),
    .bank_data    (bank_data),
    .packet       (committed_packet),
    .direct_armed (direct_armed),
    .direct_valid (direct_valid),
    .direct_lane  (direct_lane),
    .direct_kind  (direct_kind),
    .direct_slot  (direct_slot),
    .direct_data  (direct_data),
    .bus_valid    (vin_valid),
    .bus_data     (vin_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar i = 0; i < LANES; i++) begin : g_tile
    wlx_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_reset_n[i]),
      .vin_valid  (vin_valid[i]),
      .vin_data   (vin_data),
      .vin_credit (vin_credit[i]),
      .res_valid  (res_valid[i]),
      .res_data   (res_data[i]),
      .res_slot   (res_slot[i]),
      .res_beat   (res_beat[i]),
      .res_cull   (res_cull[i]),
      .res_credit (res_credit[i]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[12*i +: 12]),
      .scan_out   (scan_out[12*i +: 12])
    );
  end

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:12*LANES] = '0;

  // ==========================================================================
  // Results and reorder buffer
  // ==========================================================================

  wlx_result_collect #(
    .LANES (LANES)
  ) u_collect (
    .clk            (clk),
    .reset_n        (hub_reset_n),
    .credit_reset_n (credit_reset_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_slot       (res_slot),
    .res_beat       (res_beat),
    .res_cull       (res_cull),
    .res_credit     (res_credit),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_data     (write_data),
    .write_cull     (write_cull),
    .watch_slot     (watch_slot),
    .watch_done     (watch_done),
    .watch_culled   (watch_culled),
    .watch_last       (watch_last),
    .watch_fourth     (watch_fourth),
    .watch_last_alone (watch_last_alone),
    .watch_last_data  (watch_last_data)
  );

  wlx_reorder u_reorder (
    .clk          (clk),
    .reset_n      (hub_reset_n),
    .port_enable  (port_enable),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_data   (write_data),
    .write_cull   (write_cull),
    .watch_slot   (watch_slot),
    .watch_done   (watch_done),
    .watch_culled (watch_culled),
    .watch_last       (watch_last),
    .watch_fourth     (watch_fourth),
    .watch_last_alone (watch_last_alone),
    .watch_last_data  (watch_last_data),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_data    (quad_data),
    .slot_release (slot_release)
  );

endmodule
