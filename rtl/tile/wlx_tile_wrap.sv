// ============================================================================
// wlx_tile_wrap.sv
// Stipple sum modulo the pattern length
// ============================================================================

module wlx_tile_wrap (
  input  logic [7:0]  base_high,
  input  logic [12:0] low_sum,
  input  logic [8:0]  high,
  input  logic [8:0]  divisor,
  output logic [19:0] wrapped
);

  // The base and the added length are each below (divisor x 4096), so the sum
  // wraps at most once. The modulus has twelve zero bits, so only the bits
  // above 12 take part in the wrap, as the sum and as the sum less the divisor.
  // The low twelve bits arrive summed, with their carry in bit 12.
  logic [10:0] high_sum;
  logic        unused_sum;

  wlx_tile_sum #(.WIDTH(11)) u_high (
    .a         ({3'd0, base_high}),
    .b         ({3'd0, high[7:0]}),
    .carry_in  (low_sum[12]),
    .sum       (high_sum),
    .carry_out (unused_sum)
  );

  // carry-save step for the sum less the divisor
  logic [10:0] first;
  logic [10:0] second;
  logic [10:0] third;
  logic [10:0] partial;
  logic [10:0] carries;
  logic [10:0] high_wrapped;
  logic        unused_wrapped;

  assign first = {3'd0, base_high};
  assign second = {3'd0, high[7:0]};
  assign third = ~{2'd0, divisor};
  assign partial = first ^ second ^ third;
  assign carries = {(first[9:0] & second[9:0]) | (first[9:0] & third[9:0]) | (second[9:0] & third[9:0]), 1'b1};

  wlx_tile_sum #(.WIDTH(11)) u_wrapped (
    .a         (partial),
    .b         (carries),
    .carry_in  (low_sum[12]),
    .sum       (high_wrapped),
    .carry_out (unused_wrapped)
  );

  assign wrapped = {high_wrapped[10] ? high_sum[7:0] : high_wrapped[7:0], low_sum[11:0]};

endmodule
