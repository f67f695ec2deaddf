// ============================================================================
// wlx_fma.sv
// Pipelined binary32 fused multiply-add
// ============================================================================

module wlx_fma
  import wlx_fp_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);

  localparam int LATENCY = FMA_LATENCY;

  // ==========================================================================
  // Operand stage: classify, encode the multiplier
  // ==========================================================================

  // The operands are not registered. This logic shares the cycle with the operand
  // selection in front of the unit, so the operands must settle within 350 ps of the
  // clock edge.

  // classify
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        all_ones_a;
  logic        all_ones_b;
  logic        all_ones_c;
  logic        nan_a;
  logic        nan_b;
  logic        nan_c;
  logic        infinite_a;
  logic        infinite_b;
  logic        infinite_c;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign zero_c = c[30:23] == 8'd0;
  assign all_ones_a = a[30:23] == 8'hFF;
  assign all_ones_b = b[30:23] == 8'hFF;
  assign all_ones_c = c[30:23] == 8'hFF;
  assign nan_a = all_ones_a & (a[22:0] != 23'd0);
  assign nan_b = all_ones_b & (b[22:0] != 23'd0);
  assign nan_c = all_ones_c & (c[22:0] != 23'd0);
  assign infinite_a = all_ones_a & (a[22:0] == 23'd0);
  assign infinite_b = all_ones_b & (b[22:0] == 23'd0);
  assign infinite_c = all_ones_c & (c[22:0] == 23'd0);

  // operand classes
  logic product_sign;
  logic product_zero;
  logic product_infinite;
  logic any_nan;

  assign product_sign = a[31] ^ b[31];
  assign product_zero = zero_a | zero_b;
  assign product_infinite = infinite_a | infinite_b;
  assign any_nan = nan_a | nan_b | nan_c;

  // significands
  // A zero product clears the multiplicand, not the multiplier, which keeps the zero test
  // off the Booth encoder.
  logic [23:0] multiplicand;
  logic [23:0] addend_mantissa;

  assign multiplicand = product_zero ? 24'd0 : {1'b1, a[22:0]};
  assign addend_mantissa = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // radix-4 Booth digits of the multiplier
  logic [26:0] booth_window;
  logic [12:0] booth_one;
  logic [12:0] booth_two;
  logic [12:0] booth_negative;

  assign booth_window = {3'b001, b[22:0], 1'b0};

  for (genvar i = 0; i < 13; i++) begin : booth_digit
    logic [2:0] triplet;

    assign triplet = booth_window[2*i+2:2*i];
    assign booth_one[i] = triplet[1] ^ triplet[0];
    assign booth_two[i] = (triplet == 3'b100) | (triplet == 3'b011);
    assign booth_negative[i] = triplet[2];
  end

  // stage 1 inputs
  logic [23:0] multiplicand_s1;
  logic [12:0] booth_one_s1;
  logic [12:0] booth_two_s1;
  logic [12:0] booth_negative_s1;
  logic [23:0] addend_mantissa_s1;
  logic [7:0]  exponent_a_s1;
  logic [7:0]  exponent_b_s1;
  logic [7:0]  exponent_c_s1;
  logic        product_zero_s1;
  logic        addend_zero_s1;
  logic        product_infinite_s1;
  logic        addend_infinite_s1;
  logic        any_nan_s1;
  logic        subtract_s1;
  logic        product_sign_s1;
  logic        addend_sign_s1;

  always_ff @(posedge clk) begin
    multiplicand_s1 <= multiplicand;
    booth_one_s1 <= booth_one;
    booth_two_s1 <= booth_two;
    booth_negative_s1 <= booth_negative;
    addend_mantissa_s1 <= addend_mantissa;
    exponent_a_s1 <= a[30:23];
    exponent_b_s1 <= b[30:23];
    exponent_c_s1 <= c[30:23];
    product_zero_s1 <= product_zero;
    addend_zero_s1 <= zero_c;
    product_infinite_s1 <= product_infinite;
    addend_infinite_s1 <= infinite_c;
    any_nan_s1 <= any_nan;
    subtract_s1 <= product_sign ^ c[31];
    product_sign_s1 <= product_sign;
    addend_sign_s1 <= c[31];
  end

  // ==========================================================================
  // Stage 1: multiply to carry-save form, align the addend
  // ==========================================================================

  // Booth rows
  // Sign extension is folded into constant ones at the top of each row, which holds
  // modulo 2^50. The increment of a negative row sits at the bottom of the next row.
  logic [49:0] partial_product [13];

  for (genvar i = 0; i < 13; i++) begin : booth_row
    logic [24:0] multiple;
    logic [24:0] term;

    assign multiple = ({25{booth_one_s1[i]}} & {1'b0, multiplicand_s1}) | ({25{booth_two_s1[i]}} & {multiplicand_s1, 1'b0});
    assign term = multiple ^ {25{booth_negative_s1[i]}};

    if (i == 0) begin : first_row
      assign partial_product[i] = {22'd0, ~booth_negative_s1[i], booth_negative_s1[i], booth_negative_s1[i], term};
    end
    else if (i < 12) begin : middle_row
      assign partial_product[i] = (50'({1'b1, ~booth_negative_s1[i], term}) << (2 * i)) | (50'(booth_negative_s1[i-1]) << (2 * i - 2));
    end
    else begin : last_row
      assign partial_product[i] = {~booth_negative_s1[i], term, 1'b0, booth_negative_s1[i-1], 22'd0};
    end
  end

  // carry-save tree, 13 rows to 2
  function automatic logic [49:0] carry_of(input logic [49:0] first, input logic [49:0] second, input logic [49:0] third);
    logic [49:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[48:0], 1'b0};
  endfunction

  logic [49:0] level_one [9];
  logic [49:0] level_two [6];
  logic [49:0] level_three [4];
  logic [49:0] level_four [3];
  logic [49:0] product_sum;
  logic [49:0] product_carry;

  for (genvar i = 0; i < 4; i++) begin : tree_one
    assign level_one[2*i] = partial_product[3*i] ^ partial_product[3*i+1] ^ partial_product[3*i+2];
    assign level_one[2*i+1] = carry_of(partial_product[3*i], partial_product[3*i+1], partial_product[3*i+2]);
  end
  assign level_one[8] = partial_product[12];

  for (genvar i = 0; i < 3; i++) begin : tree_two
    assign level_two[2*i] = level_one[3*i] ^ level_one[3*i+1] ^ level_one[3*i+2];
    assign level_two[2*i+1] = carry_of(level_one[3*i], level_one[3*i+1], level_one[3*i+2]);
  end

  for (genvar i = 0; i < 2; i++) begin : tree_three
    assign level_three[2*i] = level_two[3*i] ^ level_two[3*i+1] ^ level_two[3*i+2];
    assign level_three[2*i+1] = carry_of(level_two[3*i], level_two[3*i+1], level_two[3*i+2]);
  end

  assign level_four[0] = level_three[0] ^ level_three[1] ^ level_three[2];
  assign level_four[1] = carry_of(level_three[0], level_three[1], level_three[2]);
  assign level_four[2] = level_three[3];

  assign product_sum = level_four[0] ^ level_four[1] ^ level_four[2];
  assign product_carry = carry_of(level_four[0], level_four[1], level_four[2]);

  // addend alignment
  // The addend starts 50 bits above the product's least significant bit and moves right by
  // ea + eb - ec - 100. A negative amount leaves it there, because the product then lies
  // wholly below the guard bit and rounds as it would at its true place.
  logic signed [10:0] shift_raw;
  logic [6:0]         shift;
  logic [73:0]        aligned_addend;
  logic [23:0]        lost_mask;
  logic               addend_sticky;

  assign shift_raw = 11'(exponent_a_s1) + 11'(exponent_b_s1) - 11'(exponent_c_s1) - 11'sd100;
  assign shift = (product_zero_s1 | shift_raw[10]) ? 7'd0 : (shift_raw > 11'sd127) ? 7'd127 : shift_raw[6:0];
  assign aligned_addend = {addend_mantissa_s1, 50'd0} >> shift;

  for (genvar i = 0; i < 24; i++) begin : addend_lost
    assign lost_mask[i] = shift >= 7'(51 + i);
  end
  assign addend_sticky = |(addend_mantissa_s1 & lost_mask);

  // base exponent
  // This is the biased exponent of a result whose leading digit sits at window bit 74. The
  // window's bit 0 weighs 2^(ea + eb - 300), or 2^(ec - 200) when the addend was held.
  logic               addend_held;
  logic signed [10:0] base_exponent;

  assign addend_held = ~addend_zero_s1 & (product_zero_s1 | shift_raw[10]);
  assign base_exponent = addend_held ? 11'(exponent_c_s1) + 11'sd1 : 11'(exponent_a_s1) + 11'(exponent_b_s1) - 11'sd99;

  // special results
  logic invalid;
  logic special;
  logic special_infinite;
  logic special_sign;

  assign invalid = any_nan_s1 | (product_infinite_s1 & product_zero_s1) | (product_infinite_s1 & addend_infinite_s1 & subtract_s1);
  assign special = invalid | product_infinite_s1 | addend_infinite_s1 | (product_zero_s1 & addend_zero_s1);
  assign special_infinite = product_infinite_s1 | addend_infinite_s1;
  assign special_sign = product_infinite_s1 ? product_sign_s1 : addend_infinite_s1 ? addend_sign_s1 : product_sign_s1 & addend_sign_s1;

  // stage 2 inputs
  // The addend is stored inverted for a subtraction.
  logic [49:0]        product_sum_s2;
  logic [49:0]        product_carry_s2;
  logic [73:0]        addend_term_s2;
  logic               addend_sticky_s2;
  logic signed [10:0] base_exponent_s2;
  logic               subtract_s2;
  logic               product_sign_s2;
  logic               addend_sign_s2;
  logic               special_s2;
  logic               invalid_s2;
  logic               special_infinite_s2;
  logic               special_sign_s2;

  always_ff @(posedge clk) begin
    product_sum_s2 <= product_sum;
    product_carry_s2 <= product_carry;
    addend_term_s2 <= aligned_addend ^ {74{subtract_s1}};
    addend_sticky_s2 <= addend_sticky;
    base_exponent_s2 <= base_exponent;
    subtract_s2 <= subtract_s1;
    product_sign_s2 <= product_sign_s1;
    addend_sign_s2 <= addend_sign_s1;
    special_s2 <= special;
    invalid_s2 <= invalid;
    special_infinite_s2 <= special_infinite;
    special_sign_s2 <= special_sign;
  end

  // ==========================================================================
  // Stage 2: add in the window, anticipate the leading digit
  // ==========================================================================

  // widen and merge
  // The two rows sum to the product modulo 2^50, and to the product plus 2^50 whenever
  // any of their top two bits is set, because the product is below 2^48. The merge is one
  // bit wider than the adder, so that its outputs are signed values whose sum cannot
  // overflow, which the anticipator needs.
  logic        wrap;
  logic [76:0] sum_wide;
  logic [76:0] carry_wide;
  logic [76:0] addend_wide;
  logic [76:0] merge_sum;
  logic [76:0] merge_carry;

  assign wrap = |{product_sum_s2[49:48], product_carry_s2[49:48]};
  assign sum_wide = {{27{wrap}}, product_sum_s2};
  assign carry_wide = {27'd0, product_carry_s2};
  assign addend_wide = {{3{subtract_s2}}, addend_term_s2};
  assign merge_sum = sum_wide ^ carry_wide ^ addend_wide;
  assign merge_carry = {(sum_wide[75:0] & carry_wide[75:0]) | (sum_wide[75:0] & addend_wide[75:0]) | (carry_wide[75:0] & addend_wide[75:0]), 1'b0};

  // compound Sklansky adder, giving the sum and the sum plus one
  logic [75:0] generate_bit;
  logic [75:0] propagate_bit;
  logic [75:0] group_generate [8];
  logic [75:0] group_propagate [8];
  logic [75:0] window_sum;
  logic [75:0] window_sum_plus_one;

  assign generate_bit = merge_sum[75:0] & merge_carry[75:0];
  assign propagate_bit = merge_sum[75:0] ^ merge_carry[75:0];
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  for (genvar level = 0; level < 7; level++) begin : prefix
    for (genvar i = 0; i < 76; i++) begin : node
      if (((i >> level) & 1) == 1) begin : combine
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][((i >> level) << level) - 1]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][((i >> level) << level) - 1];
      end
      else begin : pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign window_sum = propagate_bit ^ {group_generate[7][74:0], 1'b0};
  assign window_sum_plus_one = propagate_bit ^ {group_generate[7][74:0] | group_propagate[7][74:0], 1'b1};

  // magnitude and sign
  // For a subtraction the adder forms P - A - 1. Without a lost addend bit the difference is
  // the sum plus one, or the complement of the sum when that is negative. With a lost bit the
  // true value lies between the sum and the sum plus one, and the sticky bit stands for it.
  logic        exact_subtract;
  logic        reverse;
  logic [74:0] magnitude;
  logic        result_sign;

  assign exact_subtract = subtract_s2 & ~addend_sticky_s2;
  assign reverse = exact_subtract & window_sum_plus_one[75];
  assign magnitude = reverse ? ~window_sum[74:0] : exact_subtract ? window_sum_plus_one[74:0] : window_sum[74:0];
  assign result_sign = reverse ? addend_sign_s2 : product_sign_s2;

  // leading digit anticipation
  // The indicator's leading one marks the leading digit of the sum or the place above it.
  // The sum plus one can carry into a new digit, so the magnitude may also start one place
  // higher. Stage 3 corrects both.
  logic [76:0] transfer;
  logic [76:0] both_ones;
  logic [76:0] both_zeros;
  logic [76:0] transfer_above;
  logic [76:0] ones_below;
  logic [76:0] zeros_below;
  logic [76:0] indicator;

  assign transfer = merge_sum ^ merge_carry;
  assign both_ones = merge_sum & merge_carry;
  assign both_zeros = ~(merge_sum | merge_carry);
  assign transfer_above = {1'b0, transfer[76:1]};
  assign ones_below = {both_ones[75:0], 1'b0};
  assign zeros_below = {both_zeros[75:0], 1'b1};
  assign indicator = (transfer_above & ((both_ones & ~zeros_below) | (both_zeros & ~ones_below))) | (~transfer_above & ((both_zeros & ~zeros_below) | (both_ones & ~ones_below)));

  // leading zero count of the indicator, 77 for none
  function automatic logic [6:0] count_leading_zeros(input logic [76:0] value);
    logic [127:0] valid;
    logic [6:0]   count [128];

    valid = {value, 1'b1, 50'd0};
    for (int i = 0; i < 128; i++) begin
      count[i] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        count[i] = valid[2*i+1] ? count[2*i+1] : count[2*i] | 7'(1 << (level - 1));
        valid[i] = valid[2*i+1] | valid[2*i];
      end
    end
    return count[0];
  endfunction

  logic [6:0] shift_estimate;

  assign shift_estimate = count_leading_zeros(indicator);

  // stage 3 inputs
  logic [74:0]        magnitude_s3;
  logic [6:0]         shift_estimate_s3;
  logic               result_sign_s3;
  logic               addend_sticky_s3;
  logic signed [10:0] base_exponent_s3;
  logic               special_s3;
  logic               invalid_s3;
  logic               special_infinite_s3;
  logic               special_sign_s3;

  always_ff @(posedge clk) begin
    magnitude_s3 <= magnitude;
    shift_estimate_s3 <= shift_estimate;
    result_sign_s3 <= result_sign;
    addend_sticky_s3 <= addend_sticky_s2;
    base_exponent_s3 <= base_exponent_s2;
    special_s3 <= special_s2;
    invalid_s3 <= invalid_s2;
    special_infinite_s3 <= special_infinite_s2;
    special_sign_s3 <= special_sign_s2;
  end

  // ==========================================================================
  // Stage 3: normalize, round, apply the exponent limits
  // ==========================================================================

  // normalize
  // The shift by the estimate puts the leading digit at bit 75, 76 or 77. Only the top 27
  // bits of the shift are built, and the bits below them reach the sticky bit through a mask
  // on the unshifted magnitude.
  logic [77:0] normalized;
  logic [50:0] lost;
  logic        lost_sticky;
  logic        top_high;
  logic        top_middle;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;

  assign normalized = {3'd0, magnitude_s3} << shift_estimate_s3;

  for (genvar i = 0; i < 51; i++) begin : below
    assign lost[i] = magnitude_s3[i] & (shift_estimate_s3 <= 7'(50 - i));
  end
  assign lost_sticky = (lost != 51'd0) | addend_sticky_s3;

  assign top_high = normalized[77];
  assign top_middle = normalized[76];

  always_comb begin
    if (top_high) begin
      mantissa = normalized[77:54];
      guard = normalized[53];
      sticky = lost_sticky | normalized[52] | normalized[51];
    end
    else if (top_middle) begin
      mantissa = normalized[76:53];
      guard = normalized[52];
      sticky = lost_sticky | normalized[51];
    end
    else begin
      mantissa = normalized[75:52];
      guard = normalized[51];
      sticky = lost_sticky;
    end
  end

  // round
  logic        round_up;
  logic [24:0] mantissa_rounded;

  assign round_up = guard & (sticky | mantissa[0]);
  assign mantissa_rounded = {1'b0, mantissa} + 25'(round_up);

  // exponent and limits
  logic signed [10:0] exponent_low;
  logic signed [10:0] exponent_final;
  logic               exact_zero;
  logic               overflow;
  logic               underflow;
  logic [31:0]        result;

  assign exponent_low = base_exponent_s3 + 11'sd1 - 11'(shift_estimate_s3);
  assign exponent_final = exponent_low + 11'({top_high, top_middle & ~top_high}) + 11'(mantissa_rounded[24]);
  assign exact_zero = normalized[77:75] == 3'd0;
  assign overflow = exponent_final > 11'sd254;
  assign underflow = exponent_final < 11'sd1;

  // pack
  always_comb begin
    if (special_s3) begin
      result = invalid_s3 ? FP32_QUIET_NAN : {special_sign_s3, special_infinite_s3 ? 8'hFF : 8'h00, 23'd0};
    end
    else if (exact_zero) begin
      result = FP32_POSITIVE_ZERO;
    end
    else if (overflow) begin
      result = {result_sign_s3, 8'hFF, 23'd0};
    end
    else if (underflow) begin
      result = {result_sign_s3, 31'd0};
    end
    else begin
      result = {result_sign_s3, exponent_final[7:0], mantissa_rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
