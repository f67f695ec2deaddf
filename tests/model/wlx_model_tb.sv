// ============================================================================
// wlx_model_tb.sv
// Self-test of the reference model
// ============================================================================

module wlx_model_tb;

  import wlx_model_pkg::*;

  typedef struct packed {
    logic [7:0]  op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] expected;
  } fp_case_t;

  typedef struct packed {
    logic [255:0] name;
    logic [3:0]   kind;
    logic [3:0]   first;
    logic [3:0]   chain;
    logic [3:0]   spare;
    logic [23:0]  carry_in;
    logic [383:0] cfg;
    logic [127:0] a;
    logic [127:0] b;
    logic [3:0]   cull;
    logic [23:0]  carry;
    logic [383:0] quad;
  } item_case_t;

  localparam int FP_CASES   = 20000;
  localparam int ITEM_CASES = 4000;

  localparam logic [7:0] OP_END   = 8'hFF;
  localparam logic [3:0] KIND_END = 4'hF;

  fp_case_t   fp_cases   [FP_CASES];
  item_case_t item_cases [ITEM_CASES];

  // Unit vectors of the arithmetic tests, count in entry 0
  logic [127:0] fma_vectors      [32768];
  logic [131:0] recip_vectors    [8192];
  logic [131:0] rsqrt_vectors    [8192];
  logic [55:0]  fix_vectors      [8192];
  logic [55:0]  unorm24_vectors  [8192];
  logic [47:0]  unorm16_vectors  [8192];
  logic [59:0]  float_vectors    [8192];
  logic [199:0] package_vectors  [8192];

  int passed;
  int failed;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic check(string name, logic [383:0] got, logic [383:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
      $display("  got      %h", got);
      $display("  expected %h", expected);
    end
  endtask

  function automatic logic [383:0] corner(logic [383:0] quad, int k, logic [23:0] x,
                                          logic [23:0] y, logic [23:0] z);
    quad[72*k +: 72] = {z, y, x};
    return quad;
  endfunction

  function automatic logic [127:0] vertex(logic [31:0] x, logic [31:0] y, logic [31:0] z,
                                          logic [31:0] w);
    return {w, z, y, x};
  endfunction

  // ==========================================================================
  // Cases worked out by hand
  // ==========================================================================

  task automatic hand_tables();
    check("recip table 0", 384'(recip_table(0)), 384'd254);
    check("recip table 32", 384'(recip_table(32)), 384'd152);
    check("recip table 64", 384'(recip_table(64)), 384'd84);
    check("recip table 96", 384'(recip_table(96)), 384'd36);
    check("recip table 127", 384'(recip_table(127)), 384'd1);
    check("rsqrt table 0", 384'(rsqrt_table(0)), 384'd254);
    check("rsqrt table 63", 384'(rsqrt_table(63)), 384'd107);
    check("rsqrt table 64", 384'(rsqrt_table(64)), 384'd105);
    check("rsqrt table 127", 384'(rsqrt_table(127)), 384'd1);
  endtask

  task automatic hand_arithmetic();
    // Exact zeros and their signs
    check("fma 1 x 1 - 1", 384'(fp_fma(32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000)), 384'h0);
    check("fma -0 x 1 - 0", 384'(fp_fma(32'h8000_0000, 32'h3F80_0000, 32'h8000_0000)),
          384'h8000_0000);
    check("fma -0 x 1 + 0", 384'(fp_fma(32'h8000_0000, 32'h3F80_0000, 32'h0000_0000)), 384'h0);
    check("mul -2 x 0", 384'(fp_mul(32'hC000_0000, 32'h0000_0000)), 384'h8000_0000);
    check("mul 2 x 0", 384'(fp_mul(32'h4000_0000, 32'h0000_0000)), 384'h0);
    check("sub x - x", 384'(fp_sub(32'h4049_0FDB, 32'h4049_0FDB)), 384'h0);

    // NaN and infinity rules
    check("fma inf x 0", 384'(fp_fma(32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000)),
          384'h7FC0_0000);
    check("fma inf x denormal", 384'(fp_fma(32'h7F80_0000, 32'h0000_0001, 32'h3F80_0000)),
          384'h7FC0_0000);
    check("fma inf - inf", 384'(fp_fma(32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000)),
          384'h7FC0_0000);
    check("fma -inf product", 384'(fp_fma(32'hFF80_0000, 32'h3F80_0000, 32'h4000_0000)),
          384'hFF80_0000);
    check("fma inf addend", 384'(fp_fma(32'h3F80_0000, 32'h3F80_0000, 32'hFF80_0000)),
          384'hFF80_0000);
    check("fma NaN payload", 384'(fp_fma(32'hFF80_0001, 32'h3F80_0000, 32'h0000_0000)),
          384'h7FC0_0000);

    // Rounding, single rounding, limits
    check("fma (1+u)^2", 384'(fp_fma(32'h3F80_0001, 32'h3F80_0001, 32'h0000_0000)),
          384'h3F80_0002);
    check("fma fused residue", 384'(fp_fma(32'h3F80_0800, 32'h3F7F_F000, 32'hBF80_0000)),
          384'hB380_0000);
    check("add tie to even down", 384'(fp_add(32'h3F80_0000, 32'h3380_0000)), 384'h3F80_0000);
    check("add tie to even up", 384'(fp_add(32'h3F80_0001, 32'h3380_0000)), 384'h3F80_0002);
    check("mul overflow", 384'(fp_mul(32'h7F00_0000, 32'h4000_0000)), 384'h7F80_0000);
    check("mul underflow", 384'(fp_mul(32'h0080_0000, 32'h3F00_0000)), 384'h0);
    check("mul just below normal", 384'(fp_mul(32'h00FF_FFFF, 32'h3F00_0000)), 384'h0);
    check("mul rounds up to normal", 384'(fp_mul(32'h2111_8E00, 32'h1EE1_2000)),
          384'h0080_0000);
    check("add denormal reads zero", 384'(fp_add(32'h007F_FFFF, 32'h0000_0001)), 384'h0);
    check("neg keeps denormal", 384'(fp_neg(32'h0000_0001)), 384'h8000_0001);

    // Reciprocal: 1/1 and 1/3 after one Newton step are 65535/65536 and 21845/65536
    check("recip 1", 384'(fp_recip(32'h3F80_0000)), 384'h3F7F_FF00);
    check("recip 3", 384'(fp_recip(32'h4040_0000)), 384'h3EAA_AA00);
    check("recip -0", 384'(fp_recip(32'h8000_0000)), 384'hFF80_0000);
    check("recip denormal", 384'(fp_recip(32'h0000_0005)), 384'h7F80_0000);
    check("recip 2^126", 384'(fp_recip(32'h7E80_0000)), 384'h0);
    check("recip -inf", 384'(fp_recip(32'hFF80_0000)), 384'h8000_0000);

    // Reciprocal square root: seed 510/512 for 1.0
    check("rsqrt -0", 384'(fp_rsqrt(32'h8000_0000)), 384'hFF80_0000);
    check("rsqrt -1", 384'(fp_rsqrt(32'hBF80_0000)), 384'h7FC0_0000);
    check("rsqrt inf", 384'(fp_rsqrt(32'h7F80_0000)), 384'h0);
    check("rsqrt 1", 384'(fp_rsqrt(32'h3F80_0000)), 384'h3F7F_FE80);

    // Conversions
    check("fix half tie", 384'(fp_to_fix(32'h3B00_0000)), 384'h00_0000);
    check("fix 1.5 tie", 384'(fp_to_fix(32'h3BC0_0000)), 384'h00_0002);
    check("fix -1.5 tie", 384'(fp_to_fix(32'hBBC0_0000)), 384'hFF_FFFE);
    check("fix 32768", 384'(fp_to_fix(32'h4700_0000)), 384'h7F_FFFF);
    check("fix -32768", 384'(fp_to_fix(32'hC700_0000)), 384'h80_0000);
    check("fix NaN", 384'(fp_to_fix(32'h7FC0_0000)), 384'h0);
    check("fix -inf", 384'(fp_to_fix(32'hFF80_0000)), 384'h80_0000);
    check("unorm16 half", 384'(fp_to_unorm16(32'h3F00_0000)), 384'h8000);
    check("unorm24 half", 384'(fp_to_unorm24(32'h3F00_0000)), 384'h80_0000);
    check("unorm16 negative", 384'(fp_to_unorm16(32'hBDCC_CCCD)), 384'h0);
    check("unorm16 two", 384'(fp_to_unorm16(32'h4000_0000)), 384'hFFFF);
    check("unorm24 NaN", 384'(fp_to_unorm24(32'h7FC0_0000)), 384'h0);
    check("float 1", 384'(fp_from_fix(26'sd1)), 384'h3B80_0000);
    check("float -256", 384'(fp_from_fix(-26'sd256)), 384'hBF80_0000);
    check("float 2^25-1", 384'(fp_from_fix(26'sh1FF_FFFF)), 384'h4800_0000);
    check("float 2^24+1", 384'(fp_from_fix(26'sh100_0001)), 384'h4780_0000);
    check("float 0", 384'(fp_from_fix(26'sd0)), 384'h0);
  endtask

  task automatic hand_config();
    wlx_cfg_t     cfg;
    logic [383:0] packet;

    cfg    = wlx_cfg_default();
    packet = {36'd0, 2'd0, 1'b0, 1'b0, 8'd0, 16'hFFFF, 32'h3F80_0000, 32'h3F80_0000,
              32'h3F80_0000, 32'h3F80_0000, 32'h0000_0000, 32'h0000_0000,
              32'h0000_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000};
    check("default packet", wlx_cfg_to_packet(cfg), packet);

    cfg = wlx_cfg_from_regs(32'hFFFF_FFF5, 32'h1111_1111, 32'h2222_2222, 32'hFFAB_CDEF,
                            32'h3333_3333, 32'h4444_4444, 32'h5555_5555, 32'h6666_6666,
                            32'h7777_7777, 32'h8888_8888, 32'h9999_9999, 32'hAAAA_AAAA);
    packet = {36'd0, 2'd2, 1'b1, 1'b0, 8'hAB, 16'hCDEF, 32'h2222_2222, 32'h1111_1111,
              32'hAAAA_AAAA, 32'h9999_9999, 32'h8888_8888, 32'h7777_7777,
              32'h6666_6666, 32'h5555_5555, 32'h4444_4444, 32'h3333_3333};
    check("register packet", wlx_cfg_to_packet(cfg), packet);
    check("packet round trip", wlx_cfg_to_packet(wlx_cfg_from_packet(packet | {36'hF_FFFF_FFFF,
          348'd0})), packet);
  endtask

  // Scale 16, offset 256 and width 3 put A at (224, 240) and B at (288, 272)
  // pixels, well inside a guard band of 4. The reciprocal of w = 1 is 1 - 2^-16, so z lands just below 1/4
  // and 3/4 of full scale.
  task automatic hand_aliased_line();
    wlx_cfg_t     cfg;
    wlx_item_t    item;
    logic [383:0] quad;

    cfg  = wlx_cfg_from_regs(32'h8, 32'h4040_0000, 32'h3F80_0000, 32'h0007_0F0F,
                             32'h4180_0000, 32'h4180_0000, 32'h3F80_0000,
                             32'h4380_0000, 32'h4380_0000, 32'h0,
                             32'h4080_0000, 32'h4080_0000);
    item = wlx_segment(cfg, vertex(32'hC000_0000, 32'hBF80_0000, 32'h3E80_0000, 32'h3F80_0000),
                       vertex(32'h4000_0000, 32'h3F80_0000, 32'h3F40_0000, 32'h3F80_0000),
                       20'd0, 1'b1);
    quad = '0;
    quad = corner(quad, 0, 24'd57344, 24'd61056, 24'h3F_FFC0);
    quad = corner(quad, 1, 24'd57344, 24'd61824, 24'h3F_FFC0);
    quad = corner(quad, 2, 24'd73728, 24'd70016, 24'hBF_FF3F);
    quad = corner(quad, 3, 24'd73728, 24'd69248, 24'hBF_FF3F);
    quad[292]     = 1'b1;
    quad[331:316] = 16'h0F0F;
    quad[339:332] = 8'd7;
    quad[340]     = 1'b1;
    check("hand aliased x-major quad", item.quad, quad);
    check("hand aliased x-major carry", 384'({item.cull, item.carry}), 384'd16384);
  endtask

  // Width one, scale 16 and offset 256. S = (256.5, 256.5) and E = (260.5, 257.5)
  // lie inside their diamonds, so both move down to the pixel edge in x.
  task automatic hand_snap();
    wlx_cfg_t     cfg;
    wlx_item_t    item;
    logic [383:0] quad;

    cfg = wlx_cfg_from_regs(32'h8, 32'h3F80_0000, 32'h3F80_0000, 32'h0003_3333,
                            32'h4180_0000, 32'h4180_0000, 32'h3F80_0000,
                            32'h4380_0000, 32'h4380_0000, 32'h0,
                            32'h3F80_0000, 32'h3F80_0000);
    item = wlx_segment(cfg, vertex(32'h3D00_0000, 32'h3D00_0000, 32'h3F00_0000, 32'h3F80_0000),
                       vertex(32'h3E90_0071, 32'h3DC0_0041, 32'h3F00_0000, 32'h3F80_0000),
                       20'd0, 1'b1);
    quad = '0;
    quad = corner(quad, 0, 24'd65536, 24'd65536, 24'h7F_FF80);
    quad = corner(quad, 1, 24'd65536, 24'd65792, 24'h7F_FF80);
    quad = corner(quad, 2, 24'd66560, 24'd66048, 24'h7F_FF80);
    quad = corner(quad, 3, 24'd66560, 24'd65792, 24'h7F_FF80);
    quad[292]     = 1'b1;
    quad[331:316] = 16'h3333;
    quad[339:332] = 8'd3;
    quad[340]     = 1'b1;
    check("hand snap both ends", item.quad, quad);
    check("hand snap carry", 384'({item.cull, item.carry}), 384'd1024);

    // S = (256.0625, 256.5) and E = (258.9375, 258.546875) are x-major before
    // the snap (736 against 524) and y-major after it (512 against 524), so
    // the offset of one half pixel is taken in x.
    item = wlx_segment(cfg, vertex(32'h3B80_0000, 32'h3D00_0000, 32'h3F00_0000, 32'h3F80_0000),
                       vertex(32'h3E3C_007D, 32'h3E23_0064, 32'h3F00_0000, 32'h3F80_0000),
                       20'd0, 1'b1);
    quad = '0;
    quad = corner(quad, 0, 24'd65408, 24'd65664, 24'h7F_FF80);
    quad = corner(quad, 1, 24'd65664, 24'd65664, 24'h7F_FF80);
    quad = corner(quad, 2, 24'd66176, 24'd66188, 24'h7F_FF80);
    quad = corner(quad, 3, 24'd65920, 24'd66188, 24'h7F_FF80);
    quad[292]     = 1'b1;
    quad[331:316] = 16'h3333;
    quad[339:332] = 8'd3;
    quad[340]     = 1'b1;
    check("hand snap major flips", item.quad, quad);
    check("hand snap major flips carry", 384'({item.cull, item.carry}), 384'd736);
  endtask

  // A horizontal antialiased line of 4 pixels and width 2.5. rsqrt(16) is
  // (2^24 - 384) x 2^-26, so a = e = 1.75 gives O = (0, 448) and D = (448, 0)
  // with square caps, D = (128, 0) with butt caps, W = 896 and L = 1920 or 1280.
  task automatic hand_aa_caps();
    wlx_cfg_t     cfg;
    wlx_item_t    item;
    logic [383:0] quad;
    logic [127:0] a;
    logic [127:0] b;

    a = vertex(32'hBE00_0000, 32'h0000_0000, 32'h3E80_0000, 32'h3F80_0000);
    b = vertex(32'h3E00_0000, 32'h0000_0000, 32'h3F40_0000, 32'h3F80_0000);
    check("hand rsqrt 16", 384'(fp_rsqrt(32'h4180_0000)), 384'h3E7F_FE80);

    cfg  = wlx_cfg_from_regs(32'hB, 32'h4020_0000, 32'h3F80_0000, 32'h0007_0F0F,
                             32'h4180_0000, 32'h4180_0000, 32'h3F80_0000,
                             32'h4380_0000, 32'h4380_0000, 32'h0,
                             32'h4080_0000, 32'h4080_0000);
    item = wlx_segment(cfg, a, b, 20'd0, 1'b1);
    quad = '0;
    quad = corner(quad, 0, 24'd64576, 24'd65088, 24'h3F_FFC0);
    quad = corner(quad, 1, 24'd64576, 24'd65984, 24'h3F_FFC0);
    quad = corner(quad, 2, 24'd66496, 24'd65984, 24'hBF_FF3F);
    quad = corner(quad, 3, 24'd66496, 24'd65088, 24'hBF_FF3F);
    quad[289:288] = 2'd1;
    quad[291:290] = 2'd1;
    quad[292]     = 1'b1;
    quad[331:316] = 16'h0F0F;
    quad[339:332] = 8'd7;
    quad[340]     = 1'b1;
    quad[359:344] = 16'd896;
    quad[383:360] = 24'd1920;
    check("hand aa square caps", item.quad, quad);
    check("hand aa carry", 384'({item.cull, item.carry}), 384'd1024);

    cfg.cap_mode = 2'd0;
    item = wlx_segment(cfg, a, b, 20'd0, 1'b1);
    quad = corner(quad, 0, 24'd64896, 24'd65088, 24'h3F_FFC0);
    quad = corner(quad, 1, 24'd64896, 24'd65984, 24'h3F_FFC0);
    quad = corner(quad, 2, 24'd66176, 24'd65984, 24'hBF_FF3F);
    quad = corner(quad, 3, 24'd66176, 24'd65088, 24'hBF_FF3F);
    quad[291:290] = 2'd0;
    quad[383:360] = 24'd1280;
    check("hand aa butt caps", item.quad, quad);
  endtask

  // P0 = (0.5, 0.25, 0.5, 1) to P1 = (0.5, 0.25, -3, -1) leaves through the
  // near plane z >= 0 at t = 0.5 x recip(3.5) = 37449/262144, where w is
  // 187246/262144, so the segment is kept and only its end is clipped.
  task automatic hand_near_plane();
    wlx_cfg_t    cfg;
    wlx_item_t   item;
    logic [31:0] t;

    cfg = wlx_cfg_default();
    cfg.vp_scale_x  = 32'h42C8_0000;
    cfg.vp_scale_y  = 32'h42C8_0000;
    cfg.vp_offset_x = 32'h4348_0000;
    cfg.vp_offset_y = 32'h4348_0000;
    t = fp_mul(32'h3F00_0000, fp_recip(fp_sub(32'h3F00_0000, 32'hC040_0000)));
    check("near plane t", 384'(t), 384'h3E12_4900);
    check("near plane end w", 384'(fp_fma(t, 32'hC000_0000, 32'h3F80_0000)), 384'h3F36_DB80);
    check("near plane end z", 384'(fp_fma(t, 32'hC060_0000, 32'h3F00_0000)), 384'h3600_0000);

    item = wlx_segment(cfg, vertex(32'h3F00_0000, 32'h3E80_0000, 32'h3F00_0000, 32'h3F80_0000),
                       vertex(32'h3F00_0000, 32'h3E80_0000, 32'hC040_0000, 32'hBF80_0000),
                       20'd0, 1'b1);
    check("near plane kept", 384'(item.cull), 384'd0);
    check("near plane clip flags", 384'(item.quad[294:293]), 384'b10);
  endtask

  // Strip A-B-C-D with scale 100, offset 200 and guard 1.5. B and C both lie
  // beyond the right plane, so B-C is removed and still advances the carry
  // by |S_C.y - S_B.y| = 12800. M is 3 x 4096 = 12288.
  task automatic hand_stipple_strip();
    wlx_cfg_t     cfg;
    wlx_item_t    item;
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] c;
    logic [127:0] d;

    cfg = wlx_cfg_from_regs(32'h8, 32'h4000_0000, 32'h3F80_0000, 32'h0002_00FF,
                            32'h42C8_0000, 32'h42C8_0000, 32'h3F80_0000,
                            32'h4348_0000, 32'h4348_0000, 32'h0,
                            32'h3FC0_0000, 32'h3FC0_0000);
    a = vertex(32'h0000_0000, 32'h0000_0000, 32'h3F00_0000, 32'h3F80_0000);
    b = vertex(32'h4000_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h3F80_0000);
    c = vertex(32'h4000_0000, 32'h3F80_0000, 32'h3F00_0000, 32'h3F80_0000);
    d = vertex(32'h0000_0000, 32'h3F80_0000, 32'h3F00_0000, 32'h3F80_0000);

    item = wlx_segment(cfg, a, b, 20'd0, 1'b1);
    check("strip A-B count", 384'(item.quad[315:296]), 384'd0);
    check("strip A-B carry", 384'({item.cull, item.carry}), 384'd2047);
    item = wlx_segment(cfg, b, c, item.carry, 1'b0);
    check("strip B-C carry", 384'({item.cull, item.carry}), 384'({1'b1, 20'd2559}));
    item = wlx_segment(cfg, c, d, item.carry, 1'b0);
    check("strip C-D count", 384'(item.quad[315:296]), 384'd3070);
    check("strip C-D start", 384'({item.quad[294:292], item.quad[23:0]}), 384'({3'b010,
          24'd89600}));
    check("strip C-D carry", 384'({item.cull, item.carry}), 384'd4606);
    item = wlx_segment(cfg, d, a, item.carry, 1'b0);
    check("strip D-A count", 384'(item.quad[315:296]), 384'd4606);
    check("strip D-A carry", 384'({item.cull, item.carry}), 384'd5630);
  endtask

  // Size 8 at X = 66 against the band from 64 to 448: the left edge moves
  // from 62 to 64, so s0 = 2 x recip(8) and s1 = t1 = 8 x recip(8).
  task automatic hand_point_left();
    wlx_cfg_t     cfg;
    wlx_item_t    item;
    logic [383:0] quad;

    cfg = wlx_cfg_default();
    cfg.vp_scale_x  = 32'h4300_0000;
    cfg.vp_scale_y  = 32'h4300_0000;
    cfg.vp_offset_x = 32'h4380_0000;
    cfg.vp_offset_y = 32'h4380_0000;
    cfg.guard_x     = 32'h3FC0_0000;
    cfg.guard_y     = 32'h3FC0_0000;
    cfg.point_size  = 32'h4100_0000;
    item = wlx_point(cfg, vertex(32'hBFBE_00BE, 32'hBEE0_00DF, 32'h3F00_0000, 32'h3F80_0000));
    quad = '0;
    quad = corner(quad, 0, 24'd16384, 24'd50176, 24'h7F_FF80);
    quad = corner(quad, 1, 24'd17920, 24'd50176, 24'h7F_FF80);
    quad = corner(quad, 2, 24'd17920, 24'd52224, 24'h7F_FF80);
    quad = corner(quad, 3, 24'd16384, 24'd52224, 24'h7F_FF80);
    quad[289:288] = 2'd2;
    quad[293]     = 1'b1;
    quad[311:296] = 16'h4000;
    quad[327:312] = 16'hFFFE;
    quad[343:328] = 16'h0000;
    quad[359:344] = 16'hFFFE;
    check("hand point across left", item.quad, quad);
    check("hand point carry", 384'({item.cull, item.carry}), 384'd0);
  endtask

  task automatic hand_culls();
    wlx_cfg_t  cfg;
    wlx_item_t item;

    cfg  = wlx_cfg_default();
    item = wlx_segment(cfg, '0, vertex(32'h3F00_0000, 32'h3E80_0000, 32'h3F00_0000,
                                       32'h3F80_0000), 20'd99, 1'b0);
    check("hand all-zero vertex", 384'({item.cull, item.carry}), 384'({1'b1, 20'd99}));
    check("hand all-zero vertex quad", item.quad, 384'd0);
    item = wlx_segment(cfg, vertex(32'h7FC0_0000, 32'h0, 32'h0, 32'h3F80_0000),
                       vertex(32'h0, 32'h0, 32'h0, 32'h3F80_0000), 20'd99, 1'b0);
    check("hand NaN input", 384'({item.cull, item.carry}), 384'({1'b1, 20'd99}));
    check("hand NaN input quad", item.quad, 384'd0);
    item = wlx_point(cfg, vertex(32'h0, 32'h0, 32'h0, 32'hFF80_0000));
    check("hand point -inf w", 384'({item.cull, item.carry}), 384'({1'b1, 20'd0}));
    check("hand point -inf w quad", item.quad, 384'd0);
  endtask

  // ==========================================================================
  // Golden vectors
  // ==========================================================================

  task automatic golden_arithmetic();
    fp_case_t    entry;
    logic [31:0] got;
    int          mismatches;

    mismatches = 0;
    for (int i = 0; i < FP_CASES; i++) begin
      entry = fp_cases[i];
      if (entry.op === OP_END) break;
      case (entry.op)
        8'd0:    got = fp_fma(entry.a, entry.b, entry.c);
        8'd1:    got = fp_mul(entry.a, entry.b);
        8'd2:    got = fp_add(entry.a, entry.b);
        8'd3:    got = fp_sub(entry.a, entry.b);
        8'd4:    got = fp_neg(entry.a);
        8'd5:    got = fp_recip(entry.a);
        8'd6:    got = fp_rsqrt(entry.a);
        8'd7:    got = 32'(fp_to_fix(entry.a));
        8'd8:    got = 32'(fp_to_unorm24(entry.a));
        8'd9:    got = 32'(fp_to_unorm16(entry.a));
        8'd10:   got = fp_from_fix(entry.a[25:0]);
        8'd11:   got = 32'(recip_table(int'(entry.a)));
        8'd12:   got = 32'(rsqrt_table(int'(entry.a)));
        default: got = 32'hDEAD_BEEF;
      endcase
      if (got === entry.expected) begin
        passed++;
      end else begin
        failed++;
        mismatches++;
        if (mismatches <= 20) begin
          $display("FAIL arithmetic case %0d op %0d a %h b %h c %h: got %h expected %h",
                   i, entry.op, entry.a, entry.b, entry.c, got, entry.expected);
        end
      end
    end
  endtask

  task automatic golden_items();
    item_case_t  entry;
    wlx_item_t   item;
    logic [19:0] carry;
    logic [19:0] carry_in;
    int          mismatches;

    mismatches = 0;
    carry      = '0;
    for (int i = 0; i < ITEM_CASES; i++) begin
      entry = item_cases[i];
      if (entry.kind === KIND_END) break;
      carry_in = entry.chain[0] ? carry : entry.carry_in[19:0];
      if (entry.kind == 4'd0) begin
        item = wlx_segment(wlx_cfg_from_packet(entry.cfg), entry.a, entry.b, carry_in,
                           entry.first[0]);
      end else begin
        item = wlx_point(wlx_cfg_from_packet(entry.cfg), entry.a);
      end
      carry = item.carry;
      if (item.cull === entry.cull[0] && item.carry === entry.carry[19:0] &&
          item.quad === entry.quad) begin
        passed++;
      end else begin
        failed++;
        mismatches++;
        if (mismatches <= 20) begin
          $display("FAIL lane case %0d (%0s)", i, entry.name);
          $display("  got      cull %b carry %h quad %h", item.cull, item.carry, item.quad);
          $display("  expected cull %b carry %h quad %h", entry.cull[0], entry.carry[19:0],
                   entry.quad);
        end
      end
    end
  endtask

  // ==========================================================================
  // Unit vectors of the arithmetic tests
  // ==========================================================================

  task automatic unit_result(string unit, int count, int capacity, int mismatches);
    if (count <= 0 || count >= capacity) begin
      failed++;
      $display("FAIL %0s vectors: none read or too many (%0d)", unit, count);
    end else begin
      $display("%0s vectors: %0d checked, %0d differ", unit, count, mismatches);
    end
  endtask

  task automatic unit_check(string unit, logic [255:0] operands, logic [31:0] got,
                            logic [31:0] expected, inout int mismatches);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      mismatches++;
      if (mismatches <= 10) begin
        $display("FAIL %0s(%h): got %h expected %h", unit, operands, got, expected);
      end
    end
  endtask

  task automatic unit_vectors(string folder);
    int          count;
    int          mismatches;
    logic [31:0] d;
    logic [31:0] seed;
    int          exponent;

    $readmemh({folder, "/fma.hex"}, fma_vectors);
    count      = int'(fma_vectors[0]);
    mismatches = 0;
    for (int i = 1; i <= count && i < 32768; i++) begin
      unit_check("fma", 256'(fma_vectors[i][127:32]),
                 fp_fma(fma_vectors[i][127:96], fma_vectors[i][95:64], fma_vectors[i][63:32]),
                 fma_vectors[i][31:0], mismatches);
    end
    unit_result("fma", count, 32768, mismatches);

    // recip: d, special, special result, seed, result
    $readmemh({folder, "/recip.hex"}, recip_vectors);
    count      = int'(recip_vectors[0]);
    mismatches = 0;
    for (int i = 1; i <= count && i < 8192; i++) begin
      d = recip_vectors[i][131:100];
      unit_check("recip", 256'(d), fp_recip(d), recip_vectors[i][31:0], mismatches);
      if (recip_vectors[i][99:96] == 4'd0) begin
        seed = {d[31], 8'(9'd253 - 9'(d[30:23])), recip_table(int'(d[22:16])), 15'd0};
        unit_check("recip seed", 256'(d), seed, recip_vectors[i][63:32], mismatches);
      end
    end
    unit_result("recip", count, 8192, mismatches);

    $readmemh({folder, "/rsqrt.hex"}, rsqrt_vectors);
    count      = int'(rsqrt_vectors[0]);
    mismatches = 0;
    for (int i = 1; i <= count && i < 8192; i++) begin
      d = rsqrt_vectors[i][131:100];
      unit_check("rsqrt", 256'(d), fp_rsqrt(d), rsqrt_vectors[i][31:0], mismatches);
      if (rsqrt_vectors[i][99:96] == 4'd0) begin
        exponent = int'(d[30:23]) - 127;
        seed = {1'b0, 8'(126 - (exponent >>> 1)), rsqrt_table(int'({exponent[0], d[22:17]})),
                15'd0};
        unit_check("rsqrt seed", 256'(d), seed, rsqrt_vectors[i][63:32], mismatches);
      end
    end
    unit_result("rsqrt", count, 8192, mismatches);

    $readmemh({folder, "/to_fix.hex"}, fix_vectors);
    count      = int'(fix_vectors[0]);
    mismatches = 0;
    for (int i = 1; i <= count && i < 8192; i++) begin
      unit_check("to_fix", 256'(fix_vectors[i][55:24]), 32'(fp_to_fix(fix_vectors[i][55:24])),
                 32'(fix_vectors[i][23:0]), mismatches);
    end
    unit_result("to_fix", count, 8192, mismatches);

    $readmemh({folder, "/to_unorm24.hex"}, unorm24_vectors);
    count      = int'(unorm24_vectors[0]);
    mismatches = 0;
    for (int i = 1; i <= count && i < 8192; i++) begin
      unit_check("to_unorm24", 256'(unorm24_vectors[i][55:24]),
                 32'(fp_to_unorm24(unorm24_vectors[i][55:24])), 32'(unorm24_vectors[i][23:0]),
                 mismatches);
    end
    unit_result("to_unorm24", count, 8192, mismatches);

    $readmemh({folder, "/to_unorm16.hex"}, unorm16_vectors);
    count      = int'(unorm16_vectors[0]);
    mismatches = 0;
    for (int i = 1; i <= count && i < 8192; i++) begin
      unit_check("to_unorm16", 256'(unorm16_vectors[i][47:16]),
                 32'(fp_to_unorm16(unorm16_vectors[i][47:16])), 32'(unorm16_vectors[i][15:0]),
                 mismatches);
    end
    unit_result("to_unorm16", count, 8192, mismatches);

    $readmemh({folder, "/to_float.hex"}, float_vectors);
    count      = int'(float_vectors[0]);
    mismatches = 0;
    for (int i = 1; i <= count && i < 8192; i++) begin
      unit_check("to_float", 256'(float_vectors[i][57:32]), fp_from_fix(float_vectors[i][57:32]),
                 float_vectors[i][31:0], mismatches);
    end
    unit_result("to_float", count, 8192, mismatches);

    // The flush column of the package vectors has no counterpart in the
    // model and is not checked.
    $readmemh({folder, "/package.hex"}, package_vectors);
    count      = int'(package_vectors[0]);
    mismatches = 0;
    for (int i = 1; i <= count && i < 8192; i++) begin
      logic [31:0] x;
      logic [31:0] y;

      x = package_vectors[i][199:168];
      y = package_vectors[i][167:136];
      unit_check("neg", 256'(x), fp_neg(x), package_vectors[i][103:72], mismatches);
      unit_check("max", 256'({x, y}), fp_max(x, y), package_vectors[i][71:40], mismatches);
      unit_check("min", 256'({x, y}), fp_min(x, y), package_vectors[i][39:8], mismatches);
      unit_check("flags", 256'({x, y}),
                 32'({fp_is_nan(x), fp_is_inf(x), fp_lt(x, y), fp_gt(x, y), fp_negative(x),
                      fp_positive(x)}), 32'(package_vectors[i][5:0]), mismatches);
    end
    unit_result("package", count, 8192, mismatches);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string folder;
    string unit_folder;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("cases=%s", folder)) folder = "build/model/cases";
    if (!$value$plusargs("fp_cases=%s", unit_folder)) unit_folder = "tests/cases/fp";
    $readmemh({folder, "/fp_cases.hex"}, fp_cases);
    $readmemh({folder, "/item_cases.hex"}, item_cases);

    hand_tables();
    hand_arithmetic();
    hand_config();
    hand_aliased_line();
    hand_snap();
    hand_aa_caps();
    hand_near_plane();
    hand_stipple_strip();
    hand_point_left();
    hand_culls();
    $display("hand cases: %0d passed, %0d failed", passed, failed);

    golden_arithmetic();
    golden_items();
    $display("golden cases: %0d passed, %0d failed in all", passed, failed);

    unit_vectors(unit_folder);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
