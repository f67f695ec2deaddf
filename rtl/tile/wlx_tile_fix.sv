// ============================================================================
// wlx_tile_fix.sv
// Binary32 to 16.8 fixed point before the last carry
// ============================================================================

module wlx_tile_fix (
  input  logic [31:0] a,
  output logic [23:0] magnitude,
  output logic        negative,
  output logic        carry
);

  // The result is (magnitude ^ {24{negative}}) + carry, saturated already, so
  // that a reader can fold the carry into a sum of its own. magnitude never
  // exceeds 2^23 - 1.

  // ==========================================================================
  // Classes
  // ==========================================================================

  // A positive value whose rounding would reach 2^23 saturates, and that only
  // happens at exponent 141 with an all-ones mantissa.
  logic       sign;
  logic [7:0] exponent;
  logic       nan;
  logic       saturate;
  logic       vanish;

  assign sign = a[31];
  assign exponent = a[30:23];
  assign nan = (exponent == 8'hFF) & (a[22:0] != 23'd0);
  assign saturate = (exponent >= 8'd142) | (~sign & (exponent == 8'd141) & (a[22:0] == 23'h7F_FFFF));
  assign vanish = exponent < 8'd117;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The value is scaled by 256 and shifted right by 142 - e. Over the exponents
  // that convert (117 to 141), 159 - e equals the inverted bits {e[7], e[4:0]},
  // so the shift takes those bits as they are on a word 17 bits wider.
  logic [23:0] mantissa;
  logic [5:0]  shift;
  logic [64:0] shifted;
  logic        sticky;
  logic        round_up;

  assign mantissa = {1'b1, a[22:0]};
  assign shift = ~{exponent[7], exponent[4:0]};
  assign shifted = {mantissa, 41'd0} >> shift;

  // Mantissa bit j falls below the rounding bit when the shift reaches j + 19.
  always_comb begin
    sticky = 1'b0;
    for (int j = 0; j < 24; j++) begin
      sticky = sticky | (mantissa[j] & (shift >= 6'(j + 19)));
    end
  end

  assign round_up = shifted[23] & (sticky | shifted[24]);

  // ==========================================================================
  // Result
  // ==========================================================================

  always_comb begin
    if (nan | vanish) begin
      magnitude = 24'd0;
      negative = 1'b0;
      carry = 1'b0;
    end
    else if (saturate) begin
      magnitude = 24'h7F_FFFF;
      negative = sign;
      carry = 1'b0;
    end
    else begin
      magnitude = shifted[47:24];
      negative = sign;
      carry = sign ^ round_up;
    end
  end

endmodule
