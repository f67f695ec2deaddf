// ============================================================================
// wlx_to_unorm.sv
// Binary32 to unsigned normalised integer
// ============================================================================

module wlx_to_unorm #(
  parameter int WIDTH = 24
) (
  input  logic [31:0]      a,
  output logic [WIDTH-1:0] y
);

  // classify
  logic nan;
  logic clamp_low;
  logic clamp_high;
  logic vanish;

  assign nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign clamp_low = a[31] | (a[30:23] == 8'd0);
  assign clamp_high = a[30:23] >= 8'd127;
  assign vanish = a[30:23] < 8'(125 - WIDTH);

  // exact product with 2^WIDTH - 1, shifted right by 150 - e
  // The product m (2^WIDTH - 1) is formed as m 2^WIDTH - m. Below the vanish exponent the
  // value is under a half and rounds to zero.
  localparam int PRODUCT_WIDTH = WIDTH + 24;

  logic [23:0]               mantissa;
  logic [PRODUCT_WIDTH-1:0]  product;
  logic [5:0]                shift;
  logic [PRODUCT_WIDTH+23:0] shifted;
  logic                      round_up;
  logic [WIDTH-1:0]          rounded;

  assign mantissa = {1'b1, a[22:0]};
  assign product = {mantissa, WIDTH'(0)} - PRODUCT_WIDTH'(mantissa);
  assign shift = 6'(8'd126 - a[30:23]);
  assign shifted = {product, 24'd0} >> shift;
  assign round_up = shifted[PRODUCT_WIDTH+23-WIDTH] & ((shifted[PRODUCT_WIDTH+22-WIDTH:0] != '0) | shifted[PRODUCT_WIDTH+24-WIDTH]);
  assign rounded = shifted[PRODUCT_WIDTH+23:PRODUCT_WIDTH+24-WIDTH] + WIDTH'(round_up);

  // clamp
  always_comb begin
    if (nan | clamp_low | vanish) begin
      y = '0;
    end
    else if (clamp_high) begin
      y = '1;
    end
    else begin
      y = rounded;
    end
  end

endmodule
