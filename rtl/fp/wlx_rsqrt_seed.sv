// ============================================================================
// wlx_rsqrt_seed.sv
// Reciprocal square root seed and special results
// ============================================================================

module wlx_rsqrt_seed
  import wlx_fp_pkg::*;
(
  input  logic [31:0] d,
  output logic [31:0] x0,
  output logic        special,
  output logic [31:0] special_y
);

  // seed table
  // Entry j holds n - 256 for the n with (2n - 1)^2 w <= N < (2n + 1)^2 w, where
  // w = 129 + 2 (j mod 64) and N is 2^27 below index 64 and 2^26 from it on.
  function automatic logic [127:0][7:0] build_table();
    logic [127:0][7:0] entries;
    int                weight;
    int                limit;

    for (int j = 0; j < 128; j++) begin
      weight = 129 + 2 * (j % 64);
      limit = (j < 64) ? 134217728 : 67108864;
      entries[j] = 8'd0;
      for (int n = 256; n <= 512; n++) begin
        if (((2 * n - 1) * (2 * n - 1) * weight <= limit) && (limit < (2 * n + 1) * (2 * n + 1) * weight)) begin
          entries[j] = 8'(n - 256);
        end
      end
    end
    return entries;
  endfunction

  localparam logic [127:0][7:0] TABLE = build_table();

  // classify
  logic       sign;
  logic       zero;
  logic       all_ones;
  logic       nan;
  logic [6:0] index;

  assign sign = d[31];
  assign zero = d[30:23] == 8'd0;
  assign all_ones = d[30:23] == 8'hFF;
  assign nan = all_ones & (d[22:0] != 23'd0);

  // seed
  // The unbiased exponent is odd when the biased one is even. The seed exponent
  // 126 - floor(E / 2) is then 190 - floor(e / 2) - e[0] for the biased e.
  assign index = {~d[23], d[22:17]};
  assign x0 = {1'b0, 8'd190 - {1'b0, d[30:24]} - {7'd0, d[23]}, TABLE[index], 15'd0};

  // special results
  // A zero gives an infinity of its own sign, so -0 is not a negative operand here.
  assign special = zero | all_ones | sign;

  always_comb begin
    if (zero) begin
      special_y = {sign, 8'hFF, 23'd0};
    end
    else if (nan | sign) begin
      special_y = FP32_QUIET_NAN;
    end
    else begin
      special_y = FP32_POSITIVE_ZERO;
    end
  end

endmodule
