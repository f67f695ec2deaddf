// ============================================================================
// wlx_recip_seed.sv
// Reciprocal seed and special results
// ============================================================================

module wlx_recip_seed
  import wlx_fp_pkg::*;
(
  input  logic [31:0] d,
  output logic [31:0] x0,
  output logic        special,
  output logic [31:0] special_y
);

  // seed table
  function automatic logic [127:0][7:0] build_table();
    logic [127:0][7:0] entries;
    int                divisor;

    for (int i = 0; i < 128; i++) begin
      divisor = 257 + 2 * i;
      entries[i] = 8'((2 * 131072 + divisor) / (2 * divisor) - 256);
    end
    return entries;
  endfunction

  localparam logic [127:0][7:0] TABLE = build_table();

  // classify
  logic sign;
  logic zero;
  logic all_ones;
  logic nan;
  logic too_large;

  assign sign = d[31];
  assign zero = d[30:23] == 8'd0;
  assign all_ones = d[30:23] == 8'hFF;
  assign nan = all_ones & (d[22:0] != 23'd0);
  assign too_large = d[30:23] >= 8'd253;

  // seed
  assign x0 = {sign, 8'd253 - d[30:23], TABLE[d[22:16]], 15'd0};

  // special results
  // Biased exponents 253 and 254 give a zero of the operand's sign, as infinities do.
  assign special = zero | too_large;

  always_comb begin
    if (nan) begin
      special_y = FP32_QUIET_NAN;
    end
    else if (zero) begin
      special_y = {sign, 8'hFF, 23'd0};
    end
    else begin
      special_y = {sign, 31'd0};
    end
  end

endmodule
