// ============================================================================
// tb_wlx_to_float.sv
// Vector testbench of the integer to binary32 conversion
// ============================================================================

module tb_wlx_to_float;

  localparam int CAPACITY = 8192;
  localparam int REPORT_LIMIT = 10;

  // vector fields: k [57:32], y [31:0]
  logic [59:0] vectors [CAPACITY];
  logic [25:0] k;
  logic [31:0] y;

  wlx_to_float dut (
    .k (k),
    .y (y)
  );

  initial begin
    string path;
    int    count;
    int    failures;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp/to_float.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    failures = 0;

    for (int i = 1; i <= count; i++) begin
      k = vectors[i][57:32];
      #1;
      if (y !== vectors[i][31:0]) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("MISMATCH to_float(%h) = %h, expected %h", k, y, vectors[i][31:0]);
        end
      end
    end

    if (count == 0) begin
      $fatal(1, "FAIL wlx_to_float: no vectors read from %s", path);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL wlx_to_float: %0d of %0d vectors differ", failures, count);
    end
    $display("PASS wlx_to_float: %0d vectors", count);
    $finish;
  end

endmodule
