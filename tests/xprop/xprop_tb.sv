// ============================================================================
// xprop_tb.sv
// Control outputs of the top from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_PERIOD  = 0.889;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  CHAINS      = 80;
  localparam int  WAIT_LIMIT  = 100;

  localparam logic [7:0] LINE_WIDTH = 8'h04;
  localparam logic [7:0] COMMIT     = 8'h30;
  localparam logic [7:0] STATUS     = 8'h34;
  localparam logic [7:0] ID         = 8'h38;

  logic               clk = 1'b0;
  logic               hclk = 1'b0;
  logic               rst_n;
  logic               hresetn;

  logic               vtx_valid = 1'b0;
  logic               vtx_ready;
  logic [159:0]       vtx_data = '0;
  logic               quad_valid;
  logic               quad_ready = 1'b1;
  logic [383:0]       quad_data;

  logic               ahb_hsel = 1'b0;
  logic [7:0]         ahb_haddr = '0;
  logic [1:0]         ahb_htrans = 2'b00;
  logic               ahb_hwrite = 1'b0;
  logic [2:0]         ahb_hsize = 3'd2;
  logic [31:0]        ahb_hwdata = '0;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic [31:0]        ahb_hrdata;

  logic [CHAINS-1:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // The slave is alone on its bus, so its ready is the bus ready
  wlx_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit core_held;
  bit fabric_held;
  bit core_running;
  bit fabric_running;
  int unknown;
  int wrong;
  int core_edges;
  int fabric_edges;

  task automatic report_unknown(input string name);
    if (unknown < 10) begin
      $display("%t  %s is unknown", $realtime, name);
    end
    unknown++;
  endtask

  task automatic report_wrong(input string name, input logic value, input logic expected);
    if (wrong < 10) begin
      $display("%t  %s is %b in reset, expected %b", $realtime, name, value, expected);
    end
    wrong++;
  endtask

  // Core outputs at both edges of clk
  always @(clk) begin
    if (core_held) begin
      if (vtx_ready !== 1'b0) report_wrong("vtx_ready", vtx_ready, 1'b0);
      if (quad_valid !== 1'b0) report_wrong("quad_valid", quad_valid, 1'b0);
    end
    if (core_running) begin
      core_edges++;
      if ($isunknown(vtx_ready)) report_unknown("vtx_ready");
      if ($isunknown(quad_valid)) report_unknown("quad_valid");
      if ($isunknown(scan_out)) report_unknown("scan_out");
      if (quad_valid === 1'b1 && $isunknown(quad_data)) report_unknown("quad_data while valid");
    end
  end

  // Fabric outputs at both edges of hclk
  always @(hclk) begin
    if (fabric_held) begin
      if (ahb_hreadyout !== 1'b1) report_wrong("ahb_hreadyout", ahb_hreadyout, 1'b1);
      if (ahb_hresp !== 1'b0) report_wrong("ahb_hresp", ahb_hresp, 1'b0);
    end
    if (fabric_running) begin
      fabric_edges++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp");
    end
  end

  int quads;

  always @(posedge clk) begin
    if (quad_valid === 1'b1 && quad_ready === 1'b1) begin
      quads++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [159:0] vertex(input logic [1:0] kind, input logic [8:0] index,
                                          input logic [31:0] x, input logic [31:0] y);
    return {20'd0, index, 1'b0, kind, 32'h3F80_0000, 32'h0000_0000, y, x};
  endfunction

  // Waits are bounded, so that an unknown ready ends the run
  task automatic send_vertex(input logic [159:0] data);
    int cycles;

    @(posedge clk);
    vtx_valid <= 1'b1;
    vtx_data  <= data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (vtx_ready !== 1'b1 && cycles < WAIT_LIMIT);
    if (vtx_ready !== 1'b1) begin
      $display("%t  vertex not taken in %0d cycles", $realtime, WAIT_LIMIT);
      wrong++;
    end
    vtx_valid <= 1'b0;
    vtx_data  <= '0;
  endtask

  // One transfer. Values read just after an edge are those the edge samples.
  task automatic ahb_transfer(input bit write, input logic [7:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output logic response);
    int cycles;

    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'd2;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < WAIT_LIMIT);

    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? write_data : '0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < WAIT_LIMIT);
    if (ahb_hreadyout !== 1'b1) begin
      $display("%t  transfer to %h not completed in %0d cycles", $realtime, address, WAIT_LIMIT);
      wrong++;
    end
    read_data = ahb_hrdata;
    response  = ahb_hresp;
    ahb_hwdata <= '0;
  endtask

  task automatic ahb_expect(input bit write, input logic [7:0] address,
                            input logic [31:0] write_data, input logic response_expected,
                            input logic [31:0] read_expected = 'x);
    logic [31:0] read_data;
    logic        response;

    ahb_transfer(write, address, write_data, read_data, response);
    if (response !== response_expected
        || (!write && !response_expected && !$isunknown(read_expected)
            && read_data !== read_expected)) begin
      $display("%t  %s of %h gave response %b, data %h", $realtime, write ? "write" : "read",
               address, response, read_data);
      wrong++;
    end
  endtask

  initial begin
    #5000;
    $error("XPROP FAIL: no end by %t", $realtime);
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic        response;
    int          ready_wait;
    int          polls;

    $timeformat(-9, 3, " ns", 10);

    // Start from X
    #(CLK_PERIOD * 0.1);
    if (!$isunknown({vtx_ready, quad_valid, ahb_hreadyout, ahb_hresp})) begin
      $display("control outputs are known before any edge, so the start was not unknown");
      wrong++;
    end

    // Both resets, asserted off the clock edges. The core reset is released
    // off the edges too, and the fabric reset on an hclk edge.
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(CLK_PERIOD * 0.2);
    core_held = 1'b1;
    repeat (2) @(posedge hclk);
    #(HCLK_PERIOD / 4);
    fabric_held = 1'b1;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    fabric_held = 1'b0;
    fabric_running = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD * 0.3);
    rst_n = 1'b1;
    core_held = 1'b0;
    core_running = 1'b1;

    // Idle until the stretched core reset has ended
    ready_wait = 0;
    while (vtx_ready !== 1'b1 && ready_wait < 2 * WAIT_LIMIT) begin
      @(posedge clk);
      ready_wait++;
    end
    $display("vtx_ready rose %0d cycles after rst_n", ready_wait);
    if (vtx_ready !== 1'b1) begin
      $display("vtx_ready never rose");
      wrong++;
    end
    repeat (20) @(posedge clk);

    // Register accesses, an error response and a commit
    ahb_expect(1'b0, ID, '0, 1'b0, 32'h574C_5801);
    ahb_expect(1'b1, LINE_WIDTH, 32'h4000_0000, 1'b0);
    ahb_expect(1'b0, LINE_WIDTH, '0, 1'b0, 32'h4000_0000);
    ahb_expect(1'b0, COMMIT, '0, 1'b1);
    ahb_expect(1'b1, COMMIT, 32'd1, 1'b0);
    polls = 0;
    do begin
      ahb_transfer(1'b0, STATUS, '0, status, response);
      polls++;
    end while (status[0] !== 1'b0 && polls < 20);
    $display("commit done after %0d status reads", polls);
    if (status !== 32'd0) begin
      $display("STATUS reads %h after the commit", status);
      wrong++;
    end

    // A point and a segment
    send_vertex(vertex(2'd0, 9'd0, 32'h0000_0000, 32'h0000_0000));
    send_vertex(vertex(2'd1, 9'd2, 32'h3F00_0000, 32'h3E80_0000));
    send_vertex(vertex(2'd2, 9'd4, 32'hBE80_0000, 32'h3E80_0000));
    repeat (200) @(posedge clk);

    $display("%0d quads out, %0d core and %0d fabric edges checked", quads, core_edges,
             fabric_edges);
    if (quads != 2) begin
      $display("expected 2 quads");
      wrong++;
    end
    if (core_edges < 400 || fabric_edges < 100) begin
      $display("too few edges checked");
      wrong++;
    end
    if (unknown != 0 || wrong != 0) begin
      $error("XPROP FAIL: %0d unknown samples, %0d wrong values", unknown, wrong);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
