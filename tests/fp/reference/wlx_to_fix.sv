// ============================================================================
// wlx_to_fix.sv
// Binary32 to signed 16.8 fixed point
// ============================================================================

module wlx_to_fix (
  input  logic [31:0] a,
  output logic [23:0] y
);

  // classify
  logic       sign;
  logic [7:0] exponent;
  logic       nan;
  logic       saturate;
  logic       vanish;

  assign sign = a[31];
  assign exponent = a[30:23];
  assign nan = (exponent == 8'hFF) & (a[22:0] != 23'd0);
  assign saturate = exponent >= 8'd142;
  assign vanish = exponent < 8'd117;

  // scale by 256 and shift right by 142 - e
  // Below exponent 117 the scaled value is under a half and rounds to zero, which also
  // covers zeros and denormals.
  logic [4:0]  shift;
  logic [47:0] shifted;
  logic        round_up;
  logic [23:0] magnitude;

  assign shift = 5'(8'd142 - exponent);
  assign shifted = {1'b1, a[22:0], 24'd0} >> shift;
  assign round_up = shifted[23] & ((shifted[22:0] != 23'd0) | shifted[24]);
  assign magnitude = shifted[47:24] + 24'(round_up);

  // sign and saturation
  always_comb begin
    if (nan | vanish) begin
      y = 24'd0;
    end
    else if (sign) begin
      y = saturate ? 24'h80_0000 : -magnitude;
    end
    else begin
      y = (saturate | magnitude[23]) ? 24'h7F_FFFF : magnitude;
    end
  end

endmodule
