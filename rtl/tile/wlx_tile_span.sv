// ============================================================================
// wlx_tile_span.sv
// Magnitude and sign of a 16.8 difference
// ============================================================================

module wlx_tile_span (
  input  logic [23:0] to,
  input  logic [7:0]  to_negative,
  input  logic        to_carry,
  input  logic [23:0] from,
  input  logic [7:0]  from_negative,
  input  logic        from_carry,
  output logic [23:0] magnitude,
  output logic        negative
);

  // Each operand is (value ^ {negative}) + carry, as a converter leaves it
  // before its last carry, or a plain value with both flags clear. Both
  // differences are formed at once and the sign picks one. A negated operand
  // flips both flags, and one carry-save step takes the second carry. Each
  // flag comes in eight copies, bits 0 to 3 for the quarters of the forward
  // difference and bits 4 to 7 for those of the backward one.
  function automatic logic [24:0] widen(input logic [23:0] value, input logic [3:0] invert);
    return {value[23], value} ^ {{7{invert[3]}}, {6{invert[2]}}, {6{invert[1]}}, {6{invert[0]}}};
  endfunction

  logic [24:0] forward_first;
  logic [24:0] forward_second;
  logic [24:0] backward_first;
  logic [24:0] backward_second;
  logic [24:0] forward_sum;
  logic [24:0] forward_carries;
  logic [24:0] backward_sum;
  logic [24:0] backward_carries;

  assign forward_first = widen(to, to_negative[3:0]);
  assign forward_second = widen(from, ~from_negative[3:0]);
  assign backward_first = widen(from, from_negative[7:4]);
  assign backward_second = widen(to, ~to_negative[7:4]);

  // bit 0 of the third operand is the carry of the subtracted operand
  assign forward_sum = forward_first ^ forward_second ^ {24'd0, ~from_carry};
  assign forward_carries = {(forward_first[23:0] & forward_second[23:0]) |
                            (forward_first[23:0] & {23'd0, ~from_carry}) |
                            (forward_second[23:0] & {23'd0, ~from_carry}), 1'b0};
  assign backward_sum = backward_first ^ backward_second ^ {24'd0, ~to_carry};
  assign backward_carries = {(backward_first[23:0] & backward_second[23:0]) |
                             (backward_first[23:0] & {23'd0, ~to_carry}) |
                             (backward_second[23:0] & {23'd0, ~to_carry}), 1'b0};

  logic [24:0] forward;
  logic [24:0] backward;
  logic        unused_forward;
  logic        unused_backward;

  wlx_tile_sum #(.WIDTH(25)) u_forward (
    .a         (forward_sum),
    .b         (forward_carries),
    .carry_in  (to_carry),
    .sum       (forward),
    .carry_out (unused_forward)
  );

  wlx_tile_sum #(.WIDTH(25)) u_backward (
    .a         (backward_sum),
    .b         (backward_carries),
    .carry_in  (from_carry),
    .sum       (backward),
    .carry_out (unused_backward)
  );

  assign negative = forward[24];
  assign magnitude = negative ? backward[23:0] : forward[23:0];

endmodule
