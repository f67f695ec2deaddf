// ============================================================================
// wlx_tile_config.sv
// Two configuration banks written by state packets
// ============================================================================

module wlx_tile_config
  import wlx_fp_pkg::*;
  import wlx_tile_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write,
  input  logic         write_bank,
  input  logic [1:0]   write_word,
  input  logic [127:0] write_data,
  output tile_config_t bank0,
  output tile_config_t bank1
);

  // One clock gate for each word of each bank, so the registers need no hold logic.
  logic [2:0] word_clk [2];

  for (genvar b = 0; b < 2; b++) begin : banks
    for (genvar w = 0; w < 3; w++) begin : words
      wlx_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (write & (write_bank == 1'(b)) & (write_word == 2'(w)))),
        .test_enable (scan_en),
        .gated_clk   (word_clk[b][w])
      );
    end
  end

  // Bank 0 starts with the register reset values, because a lane may run without ever
  // receiving a state packet. Bank 1 is always written before it is used.
  localparam logic [127:0] RESET_WORD0 = {FP32_POSITIVE_ZERO, FP32_ONE, FP32_ONE, FP32_ONE};
  localparam logic [127:0] RESET_WORD1 = {FP32_ONE, FP32_ONE, FP32_POSITIVE_ZERO,
                                          FP32_POSITIVE_ZERO};
  localparam logic [91:0]  RESET_WORD2 = {4'd0, 8'd0, 16'hFFFF, FP32_ONE, FP32_ONE};

  logic [127:0] bank0_word0;
  logic [127:0] bank0_word1;
  logic [91:0]  bank0_word2;
  logic [127:0] bank1_word0;
  logic [127:0] bank1_word1;
  logic [91:0]  bank1_word2;

  always_ff @(posedge word_clk[0][0]) begin
    bank0_word0 <= reset ? RESET_WORD0 : write_data;
  end

  always_ff @(posedge word_clk[0][1]) begin
    bank0_word1 <= reset ? RESET_WORD1 : write_data;
  end

  always_ff @(posedge word_clk[0][2]) begin
    bank0_word2 <= reset ? RESET_WORD2 : write_data[91:0];
  end

  always_ff @(posedge word_clk[1][0]) begin
    bank1_word0 <= write_data;
  end

  always_ff @(posedge word_clk[1][1]) begin
    bank1_word1 <= write_data;
  end

  always_ff @(posedge word_clk[1][2]) begin
    bank1_word2 <= write_data[91:0];
  end

  // fields as the state packet lays them out
  function automatic tile_config_t unpack(input logic [127:0] word0, input logic [127:0] word1,
                                          input logic [91:0] word2);
    tile_config_t fields;
    fields.vp_scale_x = word0[31:0];
    fields.vp_scale_y = word0[63:32];
    fields.vp_scale_z = word0[95:64];
    fields.vp_offset_x = word0[127:96];
    fields.vp_offset_y = word1[31:0];
    fields.vp_offset_z = word1[63:32];
    fields.guard_x = word1[95:64];
    fields.guard_y = word1[127:96];
    fields.line_width = word2[31:0];
    fields.point_size = word2[63:32];
    fields.stipple_pattern = word2[79:64];
    fields.stipple_repeat = word2[87:80];
    fields.stipple_enable = word2[88];
    fields.aa_enable = word2[89];
    fields.cap_mode = word2[91:90];
    return fields;
  endfunction

  assign bank0 = unpack(bank0_word0, bank0_word1, bank0_word2);
  assign bank1 = unpack(bank1_word0, bank1_word1, bank1_word2);

endmodule
