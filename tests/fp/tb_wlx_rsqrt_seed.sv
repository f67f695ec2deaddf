// ============================================================================
// tb_wlx_rsqrt_seed.sv
// Vector testbench of the rsqrt seed and Newton step
// ============================================================================

module tb_wlx_rsqrt_seed;

  import wlx_fp_pkg::*;

  localparam int CAPACITY = 8192;
  localparam int REPORT_LIMIT = 10;

  // vector fields: d [131:100], special [96], special_y [95:64], x0 [63:32], y [31:0]
  logic         clk;
  logic [131:0] vectors [CAPACITY];
  logic [31:0]  seed_history [CAPACITY];
  logic [31:0]  half_history [CAPACITY];
  logic [31:0]  d;
  logic [31:0]  x0;
  logic         special;
  logic [31:0]  special_y;
  logic [31:0]  product_a;
  logic [31:0]  product_b;
  logic [31:0]  product_y;
  logic [31:0]  half_a;
  logic [31:0]  half_y;
  logic [31:0]  error_a;
  logic [31:0]  error_b;
  logic [31:0]  error_y;
  logic [31:0]  step_a;
  logic [31:0]  step_b;
  logic [31:0]  step_c;
  logic [31:0]  step_y;

  wlx_rsqrt_seed dut (
    .d         (d),
    .x0        (x0),
    .special   (special),
    .special_y (special_y)
  );

  // t = fmul(d, x0)
  wlx_fma product_unit (
    .clk (clk),
    .a   (product_a),
    .b   (product_b),
    .c   (FP32_NEGATIVE_ZERO),
    .y   (product_y)
  );

  // h = fmul(x0, 0.5)
  wlx_fma half_unit (
    .clk (clk),
    .a   (half_a),
    .b   (FP32_HALF),
    .c   (FP32_NEGATIVE_ZERO),
    .y   (half_y)
  );

  // u = fma(neg(t), x0, 1.0)
  wlx_fma error_unit (
    .clk (clk),
    .a   (error_a),
    .b   (error_b),
    .c   (FP32_ONE),
    .y   (error_y)
  );

  // y = fma(h, u, x0)
  wlx_fma step_unit (
    .clk (clk),
    .a   (step_a),
    .b   (step_b),
    .c   (step_c),
    .y   (step_y)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // One operand enters every cycle, and each of the three dependent passes takes DELAY
  // falling edges.
  initial begin
    string path;
    int    count;
    int    failures;
    int    delay;
    int    index;
    logic  [131:0] vector;
    logic  [31:0]  result;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp/rsqrt.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    failures = 0;
    delay = step_unit.LATENCY + 1;
    d = '0;
    product_a = '0;
    product_b = '0;
    half_a = '0;
    error_a = '0;
    error_b = '0;
    step_a = '0;
    step_b = '0;
    step_c = '0;

    for (int cycle = 0; cycle < count + 3 * delay; cycle++) begin
      @(negedge clk);

      // final result
      index = cycle - 3 * delay;
      if (index >= 0) begin
        vector = vectors[index + 1];
        result = vector[96] ? vector[95:64] : step_y;
        if (result !== vector[31:0]) begin
          failures++;
          if (failures <= REPORT_LIMIT) begin
            $display("MISMATCH rsqrt(%h) = %h, expected %h", vector[131:100], result, vector[31:0]);
          end
        end
      end

      // Newton step
      index = cycle - 2 * delay;
      if (index >= 0 && index < count) begin
        step_a = half_history[index];
        step_b = error_y;
        step_c = seed_history[index];
      end

      // error term
      index = cycle - delay;
      if (index >= 0 && index < count) begin
        half_history[index] = half_y;
        error_a = fp32_neg(product_y);
        error_b = seed_history[index];
      end

      // seed, product and half seed
      if (cycle < count) begin
        vector = vectors[cycle + 1];
        d = vector[131:100];
        #1;
        seed_history[cycle] = x0;
        if ((special !== vector[96]) || (special && (special_y !== vector[95:64])) || (!special && (x0 !== vector[63:32]))) begin
          failures++;
          if (failures <= REPORT_LIMIT) begin
            $display("MISMATCH seed(%h) = %b %h %h, expected %b %h %h", d, special, special_y, x0, vector[96], vector[95:64], vector[63:32]);
          end
        end
        product_a = d;
        product_b = x0;
        half_a = x0;
      end
    end

    if (count == 0) begin
      $fatal(1, "FAIL wlx_rsqrt_seed: no vectors read from %s", path);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL wlx_rsqrt_seed: %0d of %0d checks differ", failures, count);
    end
    $display("PASS wlx_rsqrt_seed: %0d vectors", count);
    $finish;
  end

endmodule
