// ============================================================================
// wlx_tile_stipple.sv
// Stipple lengths reduced modulo the pattern length
// ============================================================================

module wlx_tile_stipple (
  input  logic        clk,
  input  logic [3:0]  phase,
  input  logic [7:0]  repeat_count,
  input  logic [23:0] length_count,
  input  logic [23:0] length_end,
  input  logic [23:0] length_cull,
  input  logic        use_cull,
  input  logic        use_none,
  input  logic [19:0] carry_in,
  output logic [19:0] count,
  output logic [19:0] carry
);

  // The pattern length is (repeat + 1) x 4096, so only the bits above 12 need a
  // remainder. It is formed two bits a cycle over phases 1 to 6 for each length, and
  // joins the carry in phase 11, once every reason to cull the segment is known.
  logic [8:0]  divisor;
  logic [8:0]  remainder_count;
  logic [8:0]  remainder_end;
  logic [8:0]  remainder_cull;
  logic [20:0] modulus;

  assign divisor = 9'(repeat_count) + 9'd1;
  assign modulus = {divisor, 12'd0};

  function automatic logic [8:0] reduce(input logic [8:0] partial, input logic next_bit,
                                        input logic [8:0] limit);
    logic [9:0] shifted;
    shifted = {partial, next_bit};
    return (shifted >= 10'(limit)) ? 9'(shifted - 10'(limit)) : 9'(shifted);
  endfunction

  function automatic logic [8:0] reduce_two(input logic [8:0] partial, input logic [1:0] bits,
                                            input logic [8:0] limit);
    return reduce(reduce(partial, bits[1], limit), bits[0], limit);
  endfunction

  logic [1:0] bits_count;
  logic [1:0] bits_end;
  logic [1:0] bits_cull;

  function automatic logic [1:0] pair(input logic [23:0] length, input logic [3:0] step);
    case (step)
      4'd1: return length[23:22];
      4'd2: return length[21:20];
      4'd3: return length[19:18];
      4'd4: return length[17:16];
      4'd5: return length[15:14];
      default: return length[13:12];
    endcase
  endfunction

  assign bits_count = pair(length_count, phase);
  assign bits_end = pair(length_end, phase);
  assign bits_cull = pair(length_cull, phase);

  always_ff @(posedge clk) begin
    if ((phase >= 4'd1) && (phase <= 4'd6)) begin
      remainder_count <= reduce_two((phase == 4'd1) ? 9'd0 : remainder_count, bits_count, divisor);
      remainder_end <= reduce_two((phase == 4'd1) ? 9'd0 : remainder_end, bits_end, divisor);
      remainder_cull <= reduce_two((phase == 4'd1) ? 9'd0 : remainder_cull, bits_cull, divisor);
    end
  end

  // sums below twice the modulus
  function automatic logic [19:0] wrap(input logic [19:0] base, input logic [8:0] high,
                                       input logic [11:0] low, input logic [20:0] limit);
    logic [20:0] sum;
    sum = 21'(base) + {high[7:0], low};
    return (sum >= limit) ? 20'(sum - limit) : 20'(sum);
  endfunction

  logic [8:0]  carry_high;
  logic [11:0] carry_low;

  always_comb begin
    carry_high = use_cull ? remainder_cull : remainder_end;
    carry_low = use_cull ? length_cull[11:0] : length_end[11:0];
    if (use_none) begin
      carry_high = 9'd0;
      carry_low = 12'd0;
    end
  end

  assign count = wrap(carry_in, remainder_count, length_count[11:0], modulus);
  assign carry = wrap(carry_in, carry_high, carry_low, modulus);

endmodule
