// ============================================================================
// scan_tb.sv
// Scan shift of every chain of one level
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 80;
`else
  localparam int CHAINS = 12;
`endif
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  // --------------------------------------------------------------------------
  // Level under test, in shift mode
  // --------------------------------------------------------------------------

`ifdef SCAN_TOP
  wlx_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .vtx_valid     (1'b0),
    .vtx_ready     (),
    .vtx_data      ('0),
    .quad_valid    (),
    .quad_ready    (1'b0),
    .quad_data     (),
    .hclk          (clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wlx_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .vin_valid  (1'b0),
    .vin_data   ('0),
    .vin_credit (),
    .res_valid  (),
    .res_data   (),
    .res_slot   (),
    .res_beat   (),
    .res_cull   (),
    .res_credit (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  int length [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inversions;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    foreach (length[index]) begin
      length[index] = -1;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain %0d of %s is not a port of this level", chain, path);
      end
      length[chain]  = flops;
      inverts[chain] = inversions % 2;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Bits are driven and sampled at the falling edge, well clear of the
  // rising edge at which every chain shifts.
  initial begin
    bit    sent [CHAINS][$];
    int    compared [CHAINS];
    int    wrong [CHAINS];
    int    bits;
    int    failed;
    int    broken;

    #1;
    failed = 0;
    broken = 0;
    bits = 2 * longest + 64;

    for (int cycle = 0; cycle < bits + longest; cycle++) begin
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        bit expected;

        offset = cycle - length[chain];
        if (length[chain] < 0 || offset < 0 || offset >= bits) begin
          continue;
        end
        expected = sent[chain][offset] ^ inverts[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < 3) begin
            $display("chain %0d: bit %0d left as %b, expected %b after %0d shifts", chain, offset,
                     scan_out[chain], expected, length[chain]);
          end
          wrong[chain]++;
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1, 0);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %2d  not traced, not shifted", chain);
        broken++;
        continue;
      end
      $display("chain %2d  %4d flops  %5d bits compared  %5d wrong", chain, length[chain],
               compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < 2 * length[chain] + 64) begin
        failed++;
      end
    end
    if (failed != 0 || broken != 0) begin
      $error("SCAN FAIL: %0d chains wrong, %0d not traced", failed, broken);
    end else begin
      $display("SCAN PASS: %0d chains, longest %0d, %0d bits a chain", CHAINS, longest, bits);
    end
    $finish;
  end

endmodule
