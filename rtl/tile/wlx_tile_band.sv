// ============================================================================
// wlx_tile_band.sv
// Point sprite edges against the screen guard band
// ============================================================================

module wlx_tile_band (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [13:0] phase_hot,
  input  logic [13:0] phase_next,
  input  logic [31:0] band_value,
  input  logic [31:0] bottom,
  input  logic [31:0] top,
  input  logic [31:0] left,
  input  logic [31:0] right,
  output logic [31:0] corner_left,
  output logic [31:0] corner_right,
  output logic [31:0] corner_bottom,
  output logic [31:0] corner_top,
  output logic [31:0] left_edge,
  output logic [31:0] bottom_edge,
  output logic        band_cull,
  output logic        clipped
);

  // The band ends arrive one after the other from one unit, the low guard
  // plane at offsets 30 and 34 and the high one at 31 and 35. They are compared
  // at offsets 33 and 35 and ordered a cycle later. The edges arrive in pairs
  // at offsets 42 and 43, wait in registers, and meet the band one a cycle from
  // 43 to 46: bottom, top, left and right. Comparator L takes the low end of
  // the band, comparator H the high end. Each result is registered and picks
  // its word in the next cycle, from registers that still hold the operands.

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic first_clk;
  logic second_clk;
  logic [8:0] phase_clk;

  wlx_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (reset | phase_hot[2] | phase_hot[6]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  wlx_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (reset | phase_hot[3] | phase_hot[7]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  for (genvar p = 0; p < 9; p++) begin : gates
    if (p != 7) begin : used
      wlx_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | phase_hot[p]),
        .test_enable (scan_en),
        .gated_clk   (phase_clk[p])
      );
    end
    else begin : unused
      assign phase_clk[p] = 1'b0;
    end
  end

  logic [31:0] band_first;
  logic [31:0] band_second;
  logic [31:0] x_low;
  logic [31:0] x_high;
  logic [31:0] y_low;
  logic [31:0] y_high;
  logic [31:0] top_edge;
  logic [31:0] right_edge;

  always_ff @(posedge first_clk) begin
    band_first <= band_value;
  end

  always_ff @(posedge second_clk) begin
    band_second <= band_value;
  end

  always_ff @(posedge phase_clk[0]) begin
    bottom_edge <= bottom;
    top_edge <= top;
  end

  always_ff @(posedge phase_clk[1]) begin
    left_edge <= left;
    right_edge <= right;
  end

  // ==========================================================================
  // Comparators
  // ==========================================================================

  // One-hot selects, registered a cycle ahead in eight copies, each of which
  // drives four bits: bottom, top, left, right, the x band at offset 33 and
  // the y band at offset 35.
  (* dont_touch *) logic [5:0] low_select [8];
  (* dont_touch *) logic [5:0] high_select [8];

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 8; copy++) begin
      low_select[copy] <= {phase_next[7], phase_next[5], phase_next[4], phase_next[3], phase_next[2],
                           phase_next[1]};
      high_select[copy] <= {phase_next[7], phase_next[5], phase_next[4], phase_next[3], phase_next[2],
                            phase_next[1]};
    end
  end

  function automatic logic [31:0] pick(input logic [5:0] select [8], input logic [31:0] first,
                                       input logic [31:0] second, input logic [31:0] third,
                                       input logic [31:0] fourth, input logic [31:0] fifth,
                                       input logic [31:0] sixth);
    logic [31:0] word;
    for (int copy = 0; copy < 8; copy++) begin
      word[4*copy +: 4] = ({4{select[copy][0]}} & first[4*copy +: 4]) |
                          ({4{select[copy][1]}} & second[4*copy +: 4]) |
                          ({4{select[copy][2]}} & third[4*copy +: 4]) |
                          ({4{select[copy][3]}} & fourth[4*copy +: 4]) |
                          ({4{select[copy][4]}} & fifth[4*copy +: 4]) |
                          ({4{select[copy][5]}} & sixth[4*copy +: 4]);
    end
    return word;
  endfunction

  logic [31:0] low_edge;
  logic [31:0] low_end;
  logic [31:0] high_edge;
  logic [31:0] high_end;
  logic        low_equal;
  logic        high_equal;
  logic        high_greater;

  // The comparator outputs are kept, so that the copies of the registered
  // results below share one comparator.
  (* keep *) logic low_less;
  (* keep *) logic low_greater;
  (* keep *) logic high_less;

  assign low_edge = pick(low_select, bottom_edge, top_edge, left_edge, right_edge, band_first,
                         band_first);
  assign low_end = pick(low_select, y_low, y_low, x_low, x_low, band_second, band_value);
  assign high_edge = pick(high_select, bottom_edge, top_edge, left_edge, right_edge, 32'd0, 32'd0);
  assign high_end = pick(high_select, y_high, y_high, x_high, x_high, 32'd0, 32'd0);

  wlx_tile_order u_low (
    .a       (low_edge),
    .b       (low_end),
    .less    (low_less),
    .equal   (low_equal),
    .greater (low_greater)
  );

  wlx_tile_order u_high (
    .a       (high_edge),
    .b       (high_end),
    .less    (high_less),
    .equal   (high_equal),
    .greater (high_greater)
  );

  // results for the next cycle, in copies by the words that they steer
  (* dont_touch *) logic       took_less;
  (* dont_touch *) logic [2:0] took_greater;
  (* dont_touch *) logic [1:0] took_high_less;

  always_ff @(posedge clk) begin
    took_less <= low_less;
    took_greater <= {3{low_greater}};
    took_high_less <= {2{high_less}};
  end

  // ==========================================================================
  // Band ends, the min and max of the two guard planes
  // ==========================================================================

  // min and max return the second operand on ties
  logic [31:0] band_min;
  logic [31:0] band_max;

  assign band_min = took_less ? band_first : band_second;
  assign band_max = took_greater[0] ? band_first : band_second;

  always_ff @(posedge phase_clk[6]) begin
    x_low <= band_min;
    x_high <= band_max;
  end

  always_ff @(posedge phase_clk[8]) begin
    y_low <= band_min;
    y_high <= band_max;
  end

  // ==========================================================================
  // Clipped corners
  // ==========================================================================

  // Bottom and left are kept by max, top and right by min. An edge keeps its
  // value when it is taken or when the band end equals it.
  always_ff @(posedge phase_clk[2]) begin
    corner_bottom <= took_greater[1] ? bottom_edge : y_low;
  end

  always_ff @(posedge phase_clk[3]) begin
    corner_top <= took_high_less[0] ? top_edge : y_high;
  end

  always_ff @(posedge phase_clk[4]) begin
    corner_left <= took_greater[2] ? left_edge : x_low;
  end

  always_ff @(posedge phase_clk[5]) begin
    corner_right <= took_high_less[1] ? right_edge : x_high;
  end

  // Cull and clip flags of each edge, registered and read a cycle later
  logic lower_edge;

  assign lower_edge = phase_hot[1] | phase_hot[3];

  always_ff @(posedge clk) begin
    band_cull <= lower_edge ? (high_greater | high_equal) : (low_less | low_equal);
    clipped <= lower_edge ? ~(low_greater | low_equal) : ~(high_less | high_equal);
  end

endmodule
