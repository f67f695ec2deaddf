// ============================================================================
// tb_wlx_to_fix.sv
// Vector testbench of the fixed-point conversion
// ============================================================================

module tb_wlx_to_fix;

  localparam int CAPACITY = 8192;
  localparam int REPORT_LIMIT = 10;

  // vector fields: a [55:24], y [23:0]
  logic [55:0] vectors [CAPACITY];
  logic [31:0] a;
  logic [23:0] y;

  wlx_to_fix dut (
    .a (a),
    .y (y)
  );

  initial begin
    string path;
    int    count;
    int    failures;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp/to_fix.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    failures = 0;

    for (int i = 1; i <= count; i++) begin
      a = vectors[i][55:24];
      #1;
      if (y !== vectors[i][23:0]) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("MISMATCH to_fix(%h) = %h, expected %h", a, y, vectors[i][23:0]);
        end
      end
    end

    if (count == 0) begin
      $fatal(1, "FAIL wlx_to_fix: no vectors read from %s", path);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL wlx_to_fix: %0d of %0d vectors differ", failures, count);
    end
    $display("PASS wlx_to_fix: %0d vectors", count);
    $finish;
  end

endmodule
