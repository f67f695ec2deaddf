// ============================================================================
// tb_wlx_fp_pkg.sv
// Vector testbench of the binary32 package functions
// ============================================================================

module tb_wlx_fp_pkg;

  import wlx_fp_pkg::*;

  localparam int CAPACITY = 8192;
  localparam int REPORT_LIMIT = 10;

  // vector fields: x [199:168], y [167:136], flush [135:104], neg [103:72], max [71:40],
  // min [39:8], then zero, nan, infinite, less, greater, negative and positive in [6:0]
  logic [199:0] vectors [CAPACITY];

  initial begin
    string        path;
    int           count;
    int           failures;
    logic [31:0]  x;
    logic [31:0]  y;
    logic [199:0] result;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp/package.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    failures = 0;

    for (int i = 1; i <= count; i++) begin
      x = vectors[i][199:168];
      y = vectors[i][167:136];
      result = {x, y, fp32_flush(x), fp32_neg(x), fp32_max(x, y), fp32_min(x, y), 1'b0, fp32_is_zero(x), fp32_is_nan(x), fp32_is_infinite(x), fp32_less(x, y), fp32_greater(x, y), fp32_is_negative(x), fp32_is_positive(x)};
      if (result !== vectors[i]) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("MISMATCH package(%h, %h) = %h, expected %h", x, y, result[135:0], vectors[i][135:0]);
        end
      end
    end

    if (count == 0) begin
      $fatal(1, "FAIL wlx_fp_pkg: no vectors read from %s", path);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL wlx_fp_pkg: %0d of %0d vectors differ", failures, count);
    end
    $display("PASS wlx_fp_pkg: %0d vectors", count);
    $finish;
  end

endmodule
