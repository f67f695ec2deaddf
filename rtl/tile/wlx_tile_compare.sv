// ============================================================================
// wlx_tile_compare.sv
// Unsigned magnitude comparison by a carry tree
// ============================================================================

module wlx_tile_compare #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater_equal
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // The carry of a + ~b + 1 is a >= b. Its tree is kept level by level, for
  // the reason given in wlx_tile_sum.sv. A bit propagates where a >= b alone.
  (* keep *) logic [SPAN-1:0] generate_level [LEVELS+1];
  (* keep *) logic [SPAN-1:0] propagate_level [LEVELS];

  always_comb begin
    generate_level[0] = '0;
    propagate_level[0] = '1;
    generate_level[0][WIDTH-1:0] = a & ~b;
    propagate_level[0][WIDTH-1:0] = a | ~b;
    propagate_level[0][0] = 1'b0;
    generate_level[0][0] = a[0] | ~b[0];

    for (int level = 1; level <= LEVELS; level++) begin
      generate_level[level] = '0;
      for (int i = 0; i < (SPAN >> level); i++) begin
        generate_level[level][i] = generate_level[level-1][2*i+1] |
                                   (propagate_level[level-1][2*i+1] & generate_level[level-1][2*i]);
      end
      if (level < LEVELS) begin
        propagate_level[level] = '0;
        for (int i = 1; i < (SPAN >> level); i++) begin
          propagate_level[level][i] = propagate_level[level-1][2*i+1] & propagate_level[level-1][2*i];
        end
      end
    end
  end

  assign greater_equal = generate_level[LEVELS][0];

endmodule
