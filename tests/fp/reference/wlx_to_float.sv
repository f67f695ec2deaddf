// ============================================================================
// wlx_to_float.sv
// Signed 1/256 integer to binary32
// ============================================================================

module wlx_to_float (
  input  logic [25:0] k,
  output logic [31:0] y
);

  // magnitude
  logic        sign;
  logic [25:0] magnitude;

  assign sign = k[25];
  assign magnitude = sign ? -k : k;

  // leading zero count
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (magnitude[i]) begin
        leading_zeros = 5'(25 - i);
      end
    end
  end

  // normalize and round
  logic [25:0] normalized;
  logic        round_up;
  logic [24:0] mantissa_rounded;
  logic [7:0]  exponent;

  assign normalized = magnitude << leading_zeros;
  assign round_up = normalized[1] & (normalized[0] | normalized[2]);
  assign mantissa_rounded = {1'b0, normalized[25:2]} + 25'(round_up);
  assign exponent = 8'd144 - {3'd0, leading_zeros} + {7'd0, mantissa_rounded[24]};

  // pack
  assign y = (k == 26'd0) ? 32'd0 : {sign, exponent, mantissa_rounded[22:0]};

endmodule
