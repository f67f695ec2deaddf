// ============================================================================
// tb_wlx_to_unorm.sv
// Vector testbench of the unorm conversions
// ============================================================================

module tb_wlx_to_unorm;

  localparam int CAPACITY = 8192;
  localparam int REPORT_LIMIT = 10;

  // vector fields: a [55:24], y [23:0] for depth; a [47:16], y [15:0] for texture
  logic [55:0] depth_vectors [CAPACITY];
  logic [47:0] texture_vectors [CAPACITY];
  logic [31:0] a;
  logic [23:0] depth;
  logic [15:0] texture;

  wlx_to_unorm #(
    .WIDTH (24)
  ) depth_unit (
    .a (a),
    .y (depth)
  );

  wlx_to_unorm #(
    .WIDTH (16)
  ) texture_unit (
    .a (a),
    .y (texture)
  );

  initial begin
    string depth_path;
    string texture_path;
    int    depth_count;
    int    texture_count;
    int    failures;

    if (!$value$plusargs("depth_vectors=%s", depth_path)) begin
      depth_path = "tests/cases/fp/to_unorm24.hex";
    end
    if (!$value$plusargs("texture_vectors=%s", texture_path)) begin
      texture_path = "tests/cases/fp/to_unorm16.hex";
    end
    $readmemh(depth_path, depth_vectors);
    $readmemh(texture_path, texture_vectors);
    depth_count = int'(depth_vectors[0]);
    texture_count = int'(texture_vectors[0]);
    failures = 0;

    for (int i = 1; i <= depth_count; i++) begin
      a = depth_vectors[i][55:24];
      #1;
      if (depth !== depth_vectors[i][23:0]) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("MISMATCH to_unorm(%h, 24) = %h, expected %h", a, depth, depth_vectors[i][23:0]);
        end
      end
    end

    for (int i = 1; i <= texture_count; i++) begin
      a = texture_vectors[i][47:16];
      #1;
      if (texture !== texture_vectors[i][15:0]) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("MISMATCH to_unorm(%h, 16) = %h, expected %h", a, texture, texture_vectors[i][15:0]);
        end
      end
    end

    if (depth_count == 0 || texture_count == 0) begin
      $fatal(1, "FAIL wlx_to_unorm: no vectors read from %s or %s", depth_path, texture_path);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL wlx_to_unorm: %0d of %0d vectors differ", failures, depth_count + texture_count);
    end
    $display("PASS wlx_to_unorm: %0d vectors", depth_count + texture_count);
    $finish;
  end

endmodule
