// ============================================================================
// wlx_tile_stipple.sv
// Stipple lengths reduced modulo the pattern length
// ============================================================================

module wlx_tile_stipple (
  input  logic        clk,
  input  logic        reset,
  input  logic [13:0] phase_hot,
  input  logic [13:0] phase_next,
  input  logic [7:0]  repeat_count,
  input  logic [23:0] length_count,
  input  logic [23:0] length_end,
  input  logic [23:0] length_cull,
  input  logic        segment,
  input  logic        first,
  input  logic        use_cull,
  input  logic        use_none,
  output logic [19:0] count
);

  // The pattern length is (repeat + 1) x 4096, so only the bits above 12 need a
  // remainder. It is formed one bit a cycle over offsets 52 to 63, and joins
  // the carry at offset 64. Everything the item contributes is taken at offset
  // 51, when its descriptor is final and the carry holds the result of the
  // item before it. The lengths of the next item arrive before offset 64.

  // ==========================================================================
  // Remainders of the upper twelve bits
  // ==========================================================================

  // The bits enter from the top of a shift register. The carry needs the
  // remainder of the end length, or of the length between the input vertices
  // when the segment is culled by clipping, never both. The divisor is kept
  // twice, one copy for each remainder, and the low twelve bits are added to
  // the base at once.
  (* dont_touch *) logic [8:0] divisor [2];
  (* keep *) logic [8:0] divisor_next;
  logic [8:0]  remainder_count;
  logic [8:0]  remainder_carry;
  logic [11:0] bits_count;
  logic [11:0] bits_carry;
  logic [12:0] low_count;
  logic [12:0] low_carry;
  logic [7:0]  base_high;
  logic        counted;
  logic [23:0] carry_length;
  logic [19:0] carry;
  logic [19:0] base;


  // The steps read registers of their own for their phase, not the shared
  // phase: the start in four copies (the two shift registers, the remainders
  // and the captures) and the step, every phase but 8, in two.
  (* dont_touch *) logic [3:0] start;
  (* dont_touch *) logic [1:0] stepping;

  always_ff @(posedge clk) begin
    start <= {4{phase_next[9]}};
    stepping <= {2{~phase_next[8]}};
  end

  assign carry_length = use_none ? 24'd0 : use_cull ? length_cull : length_end;
  assign divisor_next = 9'(repeat_count) + 9'd1;
  assign base = first ? 20'd0 : carry;

  logic [11:0] low_count_now;
  logic [11:0] low_carry_now;
  logic        low_count_over;
  logic        low_carry_over;

  wlx_tile_sum #(.WIDTH(12), .CARRY(1'b1)) u_low_count (
    .a         (base[11:0]),
    .b         (length_count[11:0]),
    .carry_in  (1'b0),
    .sum       (low_count_now),
    .carry_out (low_count_over)
  );

  wlx_tile_sum #(.WIDTH(12), .CARRY(1'b1)) u_low_carry (
    .a         (base[11:0]),
    .b         (carry_length[11:0]),
    .carry_in  (1'b0),
    .sum       (low_carry_now),
    .carry_out (low_carry_over)
  );

  always_ff @(posedge clk) begin
    if (start[3]) begin
      divisor <= '{divisor_next, divisor_next};
      low_count <= {low_count_over, low_count_now};
      low_carry <= {low_carry_over, low_carry_now};
      base_high <= base[19:12];
      counted <= segment;
    end
  end

  // Each step doubles the remainder, adds the next bit and takes the divisor
  // off when that does not go below zero, on a kept carry tree.
  logic [9:0] doubled_count;
  logic [9:0] doubled_carry;
  logic [9:0] less_count;
  logic [9:0] less_carry;
  logic       fits_count;
  logic       fits_carry;

  assign doubled_count = {remainder_count, bits_count[11]};
  assign doubled_carry = {remainder_carry, bits_carry[11]};

  wlx_tile_sum #(.WIDTH(10), .CARRY(1'b1)) u_step_count (
    .a         (doubled_count),
    .b         (~{1'b0, divisor[0]}),
    .carry_in  (1'b1),
    .sum       (less_count),
    .carry_out (fits_count)
  );

  wlx_tile_sum #(.WIDTH(10), .CARRY(1'b1)) u_step_carry (
    .a         (doubled_carry),
    .b         (~{1'b0, divisor[1]}),
    .carry_in  (1'b1),
    .sum       (less_carry),
    .carry_out (fits_carry)
  );

  always_ff @(posedge clk) begin
    if (stepping[0]) begin
      bits_count <= start[0] ? length_count[23:12] : {bits_count[10:0], 1'b0};
      remainder_count <= start[2] ? 9'd0 : fits_count ? less_count[8:0] : doubled_count[8:0];
    end
    if (stepping[1]) begin
      bits_carry <= start[1] ? carry_length[23:12] : {bits_carry[10:0], 1'b0};
      remainder_carry <= start[2] ? 9'd0 : fits_carry ? less_carry[8:0] : doubled_carry[8:0];
    end
  end

  // ==========================================================================
  // Count and carry, at offset 64
  // ==========================================================================

  // The sum stays below twice the modulus, so the sum less the modulus is
  // formed beside it and taken when it is not negative.
  logic [19:0] count_now;
  logic [19:0] carry_now;

  wlx_tile_wrap u_count (
    .base_high (base_high),
    .low_sum   (low_count),
    .high      (remainder_count),
    .divisor   (divisor[0]),
    .wrapped   (count_now)
  );

  wlx_tile_wrap u_carry (
    .base_high (base_high),
    .low_sum   (low_carry),
    .high      (remainder_carry),
    .divisor   (divisor[1]),
    .wrapped   (carry_now)
  );

  always_ff @(posedge clk) begin
    if (phase_hot[8]) begin
      count <= count_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      carry <= 20'd0;
    end
    else if (phase_hot[8] && counted) begin
      carry <= carry_now;
    end
  end

endmodule
