// ============================================================================
// wlx_fp_pkg.sv
// Binary32 tests, comparisons and selections
// ============================================================================

package wlx_fp_pkg;

  localparam int          FMA_LATENCY        = 3;

  localparam logic [31:0] FP32_QUIET_NAN     = 32'h7FC0_0000;
  localparam logic [31:0] FP32_POSITIVE_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP32_ONE           = 32'h3F80_0000;
  localparam logic [31:0] FP32_HALF          = 32'h3F00_0000;

  // classes
  function automatic logic [31:0] fp32_flush(input logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    return value;
  endfunction

  function automatic logic fp32_is_zero(input logic [31:0] value);
    return value[30:23] == 8'd0;
  endfunction

  function automatic logic fp32_is_nan(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic fp32_is_infinite(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  function automatic logic [31:0] fp32_neg(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  // ordered comparison
  // Denormals and both zeros map to one key, so -0 and +0 compare equal. A comparison
  // with a NaN is false.
  function automatic logic [31:0] fp32_order_key(input logic [31:0] value);
    logic [31:0] flushed;
    flushed = fp32_flush(value);
    if (flushed[30:0] == 31'd0) begin
      return 32'h8000_0000;
    end
    if (flushed[31]) begin
      return ~flushed;
    end
    return {1'b1, flushed[30:0]};
  endfunction

  function automatic logic fp32_less(input logic [31:0] left, input logic [31:0] right);
    if (fp32_is_nan(left) || fp32_is_nan(right)) begin
      return 1'b0;
    end
    return fp32_order_key(left) < fp32_order_key(right);
  endfunction

  function automatic logic fp32_greater(input logic [31:0] left, input logic [31:0] right);
    return fp32_less(right, left);
  endfunction

  function automatic logic fp32_is_negative(input logic [31:0] value);
    return fp32_less(value, FP32_POSITIVE_ZERO);
  endfunction

  function automatic logic fp32_is_positive(input logic [31:0] value);
    return fp32_greater(value, FP32_POSITIVE_ZERO);
  endfunction

  // selections
  // The chosen operand is returned as given, without a flush.
  function automatic logic [31:0] fp32_max(input logic [31:0] left, input logic [31:0] right);
    if (fp32_greater(left, right)) begin
      return left;
    end
    return right;
  endfunction

  function automatic logic [31:0] fp32_min(input logic [31:0] left, input logic [31:0] right);
    if (fp32_less(left, right)) begin
      return left;
    end
    return right;
  endfunction

endpackage
