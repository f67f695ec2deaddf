// ============================================================================
// wlx_tile_order.sv
// Ordered comparison of two binary32 values
// ============================================================================

module wlx_tile_order
  import wlx_fp_pkg::*;
(
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        less,
  output logic        equal,
  output logic        greater
);

  // The magnitudes are compared as they stand and the signs join afterwards,
  // so that no sign has to turn a whole word over before the comparison.
  // Denormals and both zeros count as zero, and a NaN makes every answer false.
  logic zero_a;
  logic zero_b;
  logic ordered;
  logic magnitude_not_below;
  logic magnitude_same;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign ordered = ~fp32_is_nan(a) & ~fp32_is_nan(b);
  assign magnitude_same = a[30:0] == b[30:0];

  wlx_tile_compare #(.WIDTH(31)) u_compare (
    .a             (a[30:0]),
    .b             (b[30:0]),
    .greater_equal (magnitude_not_below)
  );

  logic below;
  logic same;
  logic above;

  always_comb begin
    below = 1'b0;
    same = 1'b0;
    above = 1'b0;
    if (zero_a & zero_b) begin
      same = 1'b1;
    end
    else if (zero_a) begin
      below = ~b[31];
      above = b[31];
    end
    else if (zero_b) begin
      below = a[31];
      above = ~a[31];
    end
    else if (a[31] != b[31]) begin
      below = a[31];
      above = b[31];
    end
    else if (!a[31]) begin
      below = ~magnitude_not_below;
      same = magnitude_same;
      above = magnitude_not_below & ~magnitude_same;
    end
    else begin
      below = magnitude_not_below & ~magnitude_same;
      same = magnitude_same;
      above = ~magnitude_not_below;
    end
  end

  assign less = ordered & below;
  assign equal = ordered & same;
  assign greater = ordered & above;

endmodule
