// ============================================================================
// tb_wlx_fma.sv
// Vector testbench of the fused multiply-add
// ============================================================================

module tb_wlx_fma;

  import wlx_fp_pkg::*;

  localparam int CAPACITY = 32768;
  localparam int REPORT_LIMIT = 10;

  logic         clk;
  logic [31:0]  a;
  logic [31:0]  b;
  logic [31:0]  c;
  logic [31:0]  y;
  logic [127:0] vectors [CAPACITY];

  wlx_fma dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .c   (c),
    .y   (y)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // One operation enters every cycle. Operands change after the falling edge, and the
  // result of operation n is read after the falling edge that follows edge n + LATENCY.
  initial begin
    string path;
    int    count;
    int    failures;
    int    index;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp/fma.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    failures = 0;
    a = '0;
    b = '0;
    c = '0;

    for (int cycle = 0; cycle < count + dut.LATENCY + 1; cycle++) begin
      @(negedge clk);
      index = cycle - dut.LATENCY - 1;
      if (index >= 0) begin
        if (y !== vectors[index + 1][31:0]) begin
          failures++;
          if (failures <= REPORT_LIMIT) begin
            $display("MISMATCH fma(%h, %h, %h) = %h, expected %h", vectors[index + 1][127:96], vectors[index + 1][95:64], vectors[index + 1][63:32], y, vectors[index + 1][31:0]);
          end
        end
      end
      if (cycle < count) begin
        a = vectors[cycle + 1][127:96];
        b = vectors[cycle + 1][95:64];
        c = vectors[cycle + 1][63:32];
      end
    end

    if (count == 0) begin
      $fatal(1, "FAIL wlx_fma: no vectors read from %s", path);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL wlx_fma: %0d of %0d vectors differ", failures, count);
    end
    $display("PASS wlx_fma: %0d vectors", count);
    $finish;
  end

endmodule
