// ============================================================================
// wlx_tile_sum.sv
// Parallel-prefix adder with carry in
// ============================================================================

module wlx_tile_sum #(
  parameter int WIDTH = 24,
  parameter bit CARRY = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int TOP = CARRY ? WIDTH : WIDTH - 1;

  // Synthesis trades every spare picosecond for area and would fold this tree
  // into a ripple chain that fills the cycle. The kept prefix levels fix the
  // depth at log2 of the width. A propagate term is formed only where a later
  // level reads it, because kept wires stay even when nothing reads them.
  (* keep *) logic [WIDTH-1:0] generate_level [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] propagate_level [LEVELS+1];

  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  always_comb begin
    generate_level[0] = a & b;
    propagate_level[0] = half_sum;
    generate_level[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);

    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        generate_level[level][i] = generate_level[level-1][i];
        propagate_level[level][i] = 1'b0;
        if ((i < TOP) && (((i >> (level - 1)) & 1) == 1)) begin
          generate_level[level][i] = generate_level[level-1][i] |
                                     (propagate_level[level-1][i] &
                                      generate_level[level-1][((i >> (level - 1)) << (level - 1)) - 1]);
        end
        if ((i < TOP) && (level < LEVELS) && ((i >> level) != 0)) begin
          propagate_level[level][i] = propagate_level[level-1][i];
          if (((i >> (level - 1)) & 1) == 1) begin
            propagate_level[level][i] = propagate_level[level-1][i] &
                                        propagate_level[level-1][((i >> (level - 1)) << (level - 1)) - 1];
          end
        end
      end
    end
  end

  assign sum = half_sum ^ {generate_level[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = CARRY ? generate_level[LEVELS][WIDTH-1] : 1'b0;

endmodule
