// ============================================================================
// wlx_tile_unorm.sv
// Binary32 to 24-bit or 16-bit unorm in three cycles
// ============================================================================

module wlx_tile_unorm (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [3:0]  texture,
  output logic [23:0] y
);

  // A depth is a x (2^24 - 1) and a texture coordinate a x (2^16 - 1), both
  // exact before the rounding. The texture product is shifted down by eight
  // bits against the depth product, so both leave in the same window. The
  // texture flag comes in four copies, each steering half of two words.

  // ==========================================================================
  // Product, split at bit 24
  // ==========================================================================

  // The depth product is m x 2^24 - m and the texture product m x 2^16 - m.
  // Both forms of each half are formed at once, so that the texture flag only
  // picks among finished words. A depth never borrows from the upper half,
  // because m is never zero.
  logic [23:0] mantissa;
  logic [23:0] low_depth;
  logic [23:0] low_texture;
  logic [23:0] less_depth;
  logic [15:0] less_texture;
  logic [23:0] low;
  logic [23:0] high_minuend;
  logic [23:0] high_less;
  logic        texture_borrow;
  logic        unused_depth;
  logic        unused_less_depth;
  logic        unused_less_texture;

  assign mantissa = {1'b1, a[22:0]};

  wlx_tile_sum #(.WIDTH(24)) u_low_depth (
    .a         (24'd0),
    .b         (~mantissa),
    .carry_in  (1'b1),
    .sum       (low_depth),
    .carry_out (unused_depth)
  );

  wlx_tile_sum #(.WIDTH(24), .CARRY(1'b1)) u_low_texture (
    .a         ({mantissa[7:0], 16'd0}),
    .b         (~mantissa),
    .carry_in  (1'b1),
    .sum       (low_texture),
    .carry_out (texture_borrow)
  );

  wlx_tile_sum #(.WIDTH(24)) u_less_depth (
    .a         (mantissa),
    .b         (24'hFF_FFFF),
    .carry_in  (1'b0),
    .sum       (less_depth),
    .carry_out (unused_less_depth)
  );

  wlx_tile_sum #(.WIDTH(16)) u_less_texture (
    .a         (mantissa[23:8]),
    .b         (16'hFFFF),
    .carry_in  (1'b0),
    .sum       (less_texture),
    .carry_out (unused_less_texture)
  );

  (* keep *) logic no_borrow;

  assign no_borrow = texture[3] & texture_borrow;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      low[i] = texture[i / 12] ? low_texture[i] : low_depth[i];
      high_minuend[i] = texture[i / 12] ? ((i < 16) ? mantissa[(i + 8) % 24] : 1'b0) : mantissa[i];
      high_less[i] = texture[2 + i / 12] ? ((i < 16) ? less_texture[i % 16] : 1'b0) : less_depth[i];
    end
  end

  // Every bit that the shift by 126 - e moves below the rounding bit joins the
  // sticky bit: bits 0 to 22 of the product always, and bit j above them while
  // j - 22 is at most the shift. Both candidates for the upper half are kept,
  // with sticky groups of their own, and the borrow picks one in the next
  // stage.
  (* keep *) logic [5:0] shift_now;
  logic [24:0] below;
  logic [23:0] lost_low;
  logic [23:0] lost_keep;
  logic [23:0] lost_less;
  logic [2:0]  sticky_low_now;
  logic [2:0]  sticky_keep_now;
  logic [2:0]  sticky_less_now;

  assign shift_now = 6'(8'd126 - a[30:23]);

  always_comb begin
    for (int j = 0; j < 25; j++) begin
      below[j] = shift_now >= 6'(j + 1);
    end
  end

  assign lost_low = {low[23] & below[0], low[22:0]};
  assign lost_keep = high_minuend & below[24:1];
  assign lost_less = high_less & below[24:1];

  for (genvar g = 0; g < 3; g++) begin : sticky_groups
    assign sticky_low_now[g] = lost_low[8*g +: 8] != 8'd0;
    assign sticky_keep_now[g] = lost_keep[8*g +: 8] != 8'd0;
    assign sticky_less_now[g] = lost_less[8*g +: 8] != 8'd0;
  end

  logic [23:0] product_low;
  logic [23:0] product_keep;
  logic [23:0] product_less;
  logic [2:0]  sticky_low;
  logic [2:0]  sticky_keep;
  logic [2:0]  sticky_less;
  logic        zero;
  logic        one;
  logic        texture_product;

  // The shift amount drives every bit of six shift levels and the borrow the
  // choice of the upper half, so both are kept in three copies, one for each
  // third of the bits that reach the result.
  (* dont_touch *) logic [5:0] shift [3];
  (* dont_touch *) logic [2:0] keep_high;

  always_ff @(posedge clk) begin
    product_low <= low;
    product_keep <= high_minuend;
    product_less <= high_less;
    shift <= '{shift_now, shift_now, shift_now};
    keep_high <= {3{no_borrow}};
    sticky_low <= sticky_low_now;
    sticky_keep <= sticky_keep_now;
    sticky_less <= sticky_less_now;
    zero <= ((a[30:23] == 8'hFF) & (a[22:0] != 23'd0)) | a[31] | (a[30:23] == 8'd0) |
            (a[30:23] < (texture[3] ? 8'd109 : 8'd101));
    one <= a[30:23] >= 8'd127;
    texture_product <= texture[3];
  end

  // ==========================================================================
  // Shift by 126 - e and the rounding bit
  // ==========================================================================

  // Only bits 47 to 71 of the shifted word are read, and each takes the copy
  // of its third.
  function automatic int third(input int index);
    return (index < 56) ? 0 : (index < 64) ? 1 : 2;
  endfunction

  logic [71:0] level [7];
  logic [71:0] shifted;
  logic        sticky;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      level[0][48 + i] = keep_high[third(48 + i)] ? product_keep[i] : product_less[i];
    end
    level[0][47:0] = {product_low, 24'd0};
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 72; i++) begin
        level[k+1][i] = level[k][i];
        if (shift[third(i)][k]) begin
          level[k+1][i] = (i + (1 << k) < 72) ? level[k][(i + (1 << k)) % 72] : 1'b0;
        end
      end
    end
  end

  assign shifted = level[6];
  assign sticky = (sticky_low != 3'd0) | (keep_high[0] ? (sticky_keep != 3'd0) : (sticky_less != 3'd0));

  logic [23:0] truncated;
  logic        round_up;
  logic        zero_late;
  logic        one_late;
  logic        texture_late;

  always_ff @(posedge clk) begin
    truncated <= shifted[71:48];
    round_up <= shifted[47] & (sticky | shifted[48]);
    zero_late <= zero;
    one_late <= one;
    texture_late <= texture_product;
  end

  // ==========================================================================
  // Increment and clamp
  // ==========================================================================

  logic [23:0] rounded;
  logic        unused_round;

  wlx_tile_sum #(.WIDTH(24)) u_round (
    .a         (truncated),
    .b         (24'd0),
    .carry_in  (round_up),
    .sum       (rounded),
    .carry_out (unused_round)
  );

  assign y = zero_late ? 24'd0 : one_late ? {{8{~texture_late}}, 16'hFFFF} : rounded;

endmodule
