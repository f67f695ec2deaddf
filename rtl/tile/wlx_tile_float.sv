// ============================================================================
// wlx_tile_float.sv
// Signed 1/256 magnitude below 2^24 to binary32
// ============================================================================

module wlx_tile_float (
  input  logic [3:0]  choose_first,
  input  logic        first_sign,
  input  logic [23:0] first_magnitude,
  input  logic        second_sign,
  input  logic [23:0] second_magnitude,
  output logic [31:0] y
);

  // Magnitudes below 2^24 fit the significand, so the conversion never rounds.
  // Both operands are counted at once and the choice comes after the count.
  // It arrives in four copies, each for six bits of the magnitude.

  // ==========================================================================
  // Leading zeros
  // ==========================================================================

  // The count is built as a tree of blocks, each with a flag for all zeros and
  // the count of its upper half or, when that half is empty, of its lower
  // half. The levels are kept, because synthesis would otherwise fold the tree
  // into a priority chain as long as the word. A one below the magnitude
  // bounds the count at 24.
  logic [23:0] source [2];
  logic [4:0]  count [2];

  assign source = '{first_magnitude, second_magnitude};

  for (genvar k = 0; k < 2; k++) begin : counters
    logic [31:0] word;

    assign word = {source[k], 8'h80};

    (* keep *) logic [15:0] empty_1;
    (* keep *) logic [7:0]  empty_2;
    (* keep *) logic [3:0]  empty_3;
    (* keep *) logic [1:0]  empty_4;
    (* keep *) logic [15:0] count_1;
    (* keep *) logic [15:0] count_2;
    (* keep *) logic [11:0] count_3;
    logic [3:0] count_4 [2];

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        empty_1[i] = ~word[2*i+1] & ~word[2*i];
        count_1[i] = ~word[2*i+1];
      end
      for (int i = 0; i < 8; i++) begin
        empty_2[i] = empty_1[2*i+1] & empty_1[2*i];
        count_2[2*i+1] = empty_1[2*i+1];
        count_2[2*i] = empty_1[2*i+1] ? count_1[2*i] : count_1[2*i+1];
      end
      for (int i = 0; i < 4; i++) begin
        empty_3[i] = empty_2[2*i+1] & empty_2[2*i];
        count_3[3*i+2] = empty_2[2*i+1];
        count_3[3*i+1 -: 2] = empty_2[2*i+1] ? count_2[4*i+1 -: 2] : count_2[4*i+3 -: 2];
      end
      for (int i = 0; i < 2; i++) begin
        empty_4[i] = empty_3[2*i+1] & empty_3[2*i];
        count_4[i] = {empty_3[2*i+1], empty_3[2*i+1] ? count_3[6*i+2 -: 3] : count_3[6*i+5 -: 3]};
      end
      count[k] = {empty_4[1], empty_4[1] ? count_4[0] : count_4[1]};
    end
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================

  logic        sign;
  logic [23:0] magnitude;
  logic [4:0]  leading_zeros;
  logic [23:0] normalized;
  logic        nonzero;

  assign sign = choose_first[0] ? first_sign : second_sign;
  assign leading_zeros = choose_first[0] ? count[0] : count[1];

  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      magnitude[6*copy +: 6] = choose_first[copy] ? first_magnitude[6*copy +: 6] :
                                                    second_magnitude[6*copy +: 6];
    end
  end

  assign normalized = magnitude << leading_zeros;
  assign nonzero = magnitude != 24'd0;
  assign y = {sign & nonzero, nonzero ? 8'd142 - {3'd0, leading_zeros} : 8'd0, normalized[22:0]};

endmodule
