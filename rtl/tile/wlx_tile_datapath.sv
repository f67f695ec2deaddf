// ============================================================================
// wlx_tile_datapath.sv
// Lane arithmetic on seven multiply-adds, fourteen-cycle schedule
// ============================================================================

module wlx_tile_datapath
  import wlx_fp_pkg::*;
  import wlx_tile_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         dispatch,
  input  logic         dispatch_point,
  input  logic         dispatch_first,
  input  logic         dispatch_bank,
  input  logic [6:0]   dispatch_slot,
  input  logic [127:0] dispatch_a,
  input  logic [127:0] dispatch_b,
  input  tile_config_t bank0,
  input  tile_config_t bank1,
  output logic         dispatch_ready,
  output logic         busy,
  output logic         hold_phase,
  output logic [1:0]   bank_in_use,
  output logic         assemble,
  output logic         quad_cull,
  output logic [6:0]   quad_slot,
  output logic         quad_point,
  output logic [23:0]  quad_start_x,
  output logic [23:0]  quad_start_y,
  output logic [23:0]  quad_end_x,
  output logic [23:0]  quad_end_y,
  output logic [25:0]  quad_offset_x,
  output logic [25:0]  quad_offset_y,
  output logic [23:0]  quad_depth_start,
  output logic [23:0]  quad_depth_end,
  output logic [95:0]  quad_attributes
);

  // Every item enters at offset 0 and moves one stage on every fourteen cycles,
  // so offset o is phase o mod 14 of stage o / 14. The table gives the segment
  // operation of each unit and phase with its offset, and the point operation
  // after a slash where it differs. A point runs its projection through the
  // start path of a segment with a parameter of +0.
  //
  // phase  unit 0      unit 1        unit 2      unit 3      unit 4        unit 5      unit 6
  //   0    dLA 0       dLB 0         dRA 0       dRB 0       dBA 0         dBB 0       L 70
  //   1    dTA 1       dTB 1         dFA 1       dFB 1       nN 1          a 57        rl/s1 57
  //   2    tL 16       yE'/yl 30     tR 16       yS' 30      rE 30         tB 16       rS 30
  //   3    tT 17       xE'/yh 31     tF 17       xS' 31      zE 31         zS 31       q/t2 45
  //   4    nL 4        dw 18         nR 4        XB 18       YB 18         nB 4        -/t3 46
  //   5    nT 5        ke 61         nF 5        ka 61       lr 61         W 61        eN 5
  //   6    xB' 6       eB 6          yB' 6       -/t0 48     YE 34         eA 6        YS 34
  //   7    xA' 21      XE 35         yA' 21      XS 35       zE'/ep 35     zS' 35      trs/t 49
  //   8    eL 8        -/tt 50       eR 8        dy 22       wE 22         eB 8        wS 22
  //   9    eT 9        dx 23         eF 9        Dx 65       -             Dy 65       rN 9
  //  10    Ox 66       rB 10         Oy 66       -/s 52      -/bottom 38   rA 10       -/top 38
  //  11    XA 25       -/right 39    YA 25       -/left 39   ZE/rp 39      ZS 39       urs/t1 53
  //  12    rL 12       yE/gl 26      rR 12       yS 26       eE 26         rB 12       eS 26
  //  13    rT 13       xE/gh 27      rF 13       xS 27       q 41          dz 27       tN 13
  //
  // Names: d distance, n denominator, e and r reciprocal error and refinement, t
  // clip parameter, primes scaled coordinates, X Y Z projections, q squares of
  // the differences, W L cover widths, D O end and side offsets, a the ramp. The
  // point texture steps are t0 to t3 (differences) and s, t, tt, t1 (products),
  // ep and rp the reciprocal of the size.

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [3:0]   phase;
  logic [3:0]   phase_next;
  logic [13:0]  phase_hot;
  tile_item_t   item [STAGES];
  tile_item_t   item_next [STAGES];
  logic         any_valid;
  logic         bank_next [STAGES];

  always_comb begin
    any_valid = 1'b0;
    bank_in_use = 2'b00;
    for (int s = 0; s < STAGES; s++) begin
      any_valid = any_valid | item[s].valid;
      if (item[s].valid) begin
        bank_in_use[item[s].bank] = 1'b1;
      end
    end
  end

  assign busy = any_valid;
  assign dispatch_ready = phase == LAST_PHASE;
  assign hold_phase = phase_hot[HOLD_PHASE] & item[5].valid;

  // The lane rests at phase 13 and leaves it when an item is dispatched or one
  // is still in flight. The one-hot copies rotate by themselves, so only their
  // first and last bits wait for that decision.
  logic        advance;
  logic [13:0] phase_hot_next;

  assign advance = dispatch | item[0].valid | item[1].valid | item[2].valid | item[3].valid |
                   item[4].valid;

  always_comb begin
    if (phase == LAST_PHASE) begin
      phase_next = advance ? 4'd0 : LAST_PHASE;
    end
    else begin
      phase_next = phase + 4'd1;
    end
  end

  function automatic logic [13:0] rotate(input logic [13:0] hot, input logic go);
    return {hot[12] | (hot[13] & ~go), hot[11:0], hot[13] & go};
  endfunction

  assign phase_hot_next = reset ? 14'h2000 : rotate(phase_hot, advance);

  // Each unit decodes its operands from a copy of the one-hot phase of its
  // own. The copies are kept apart, because one shared register would drive a
  // thousand multiplexer inputs. Other multiplexers of the lane do the same
  // with selects of their own.
  (* dont_touch *) logic [13:0] unit_phase [UNITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= LAST_PHASE;
      phase_hot <= 14'h2000;
      for (int u = 0; u < UNITS; u++) begin
        unit_phase[u] <= 14'h2000;
      end
    end
    else begin
      phase <= phase_next;
      phase_hot <= rotate(phase_hot, advance);
      for (int u = 0; u < UNITS; u++) begin
        unit_phase[u] <= rotate(unit_phase[u], advance);
      end
    end
  end

  always_comb begin
    bank_next[0] = (phase == LAST_PHASE) ? dispatch_bank : item[0].bank;
    for (int s = 1; s < STAGES; s++) begin
      bank_next[s] = (phase == LAST_PHASE) ? item[s-1].bank : item[s].bank;
    end
  end

  // Registers written on one phase sit behind that phase's clock gate, which
  // replaces their hold multiplexers. Every gate enable carries reset.
  logic [13:0] phase_clk;
  logic        dispatch_clk;

  for (genvar p = 0; p < 14; p++) begin : phase_gates
    wlx_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | phase_hot[p]),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[p])
    );
  end

  wlx_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (reset | dispatch),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  // ==========================================================================
  // Configuration reads
  // ==========================================================================

  // A field that several stages read has a registered bank select, set one
  // cycle ahead for the stage that reads it in the next phase. Phase 13 is
  // taken to lead to phase 0, because when it does not, no item reads them.
  logic guard_x_bank;
  logic guard_y_bank;
  logic scale_x_bank;
  logic scale_y_bank;
  logic offset_x_bank;
  logic offset_y_bank;

  always_ff @(posedge clk) begin
    guard_x_bank <= phase_hot[13] ? bank_next[0] : bank_next[1];
    guard_y_bank <= (phase_hot[13] | phase_hot[0]) ? bank_next[0] : bank_next[2];
    scale_x_bank <= phase_hot[5] ? bank_next[0] : phase_hot[2] ? bank_next[2] : bank_next[1];
    scale_y_bank <= phase_hot[5] ? bank_next[0] : phase_hot[6] ? bank_next[1] : bank_next[2];
    offset_x_bank <= phase_hot[6] ? bank_next[2] : bank_next[1];
    offset_y_bank <= (phase_hot[3] | phase_hot[10]) ? bank_next[1] : bank_next[2];
  end

  tile_config_t c2;
  tile_config_t c3;
  tile_config_t c4;
  logic [31:0]  guard_x;
  logic [31:0]  guard_y;
  logic [31:0]  scale_x;
  logic [31:0]  scale_y;
  logic [31:0]  offset_x;
  logic [31:0]  offset_y;

  assign c2 = item[2].bank ? bank1 : bank0;
  assign c3 = item[3].bank ? bank1 : bank0;
  assign c4 = item[4].bank ? bank1 : bank0;
  assign guard_x = guard_x_bank ? bank1.guard_x : bank0.guard_x;
  assign guard_y = guard_y_bank ? bank1.guard_y : bank0.guard_y;
  assign scale_x = scale_x_bank ? bank1.vp_scale_x : bank0.vp_scale_x;
  assign scale_y = scale_y_bank ? bank1.vp_scale_y : bank0.vp_scale_y;
  assign offset_x = offset_x_bank ? bank1.vp_offset_x : bank0.vp_offset_x;
  assign offset_y = offset_y_bank ? bank1.vp_offset_y : bank0.vp_offset_y;

  // ==========================================================================
  // Vertex registers
  // ==========================================================================

  // Stage 0 reads the dispatch registers, stage 1 their copy, and stage 2 a
  // copy of the depths alone.
  logic [127:0] vertex_a;
  logic [127:0] vertex_b;
  logic [127:0] carried_a;
  logic [127:0] carried_b;
  logic [31:0]  carried_depth_a;
  logic [31:0]  carried_depth_b;

  always_ff @(posedge dispatch_clk) begin
    vertex_a <= dispatch_a;
    vertex_b <= dispatch_b;
  end

  always_ff @(posedge phase_clk[13]) begin
    carried_a <= vertex_a;
    carried_b <= vertex_b;
    carried_depth_a <= carried_a[95:64];
    carried_depth_b <= carried_b[95:64];
  end

  logic [31:0] xa;
  logic [31:0] ya;
  logic [31:0] za;
  logic [31:0] wa;
  logic [31:0] xb;
  logic [31:0] yb;
  logic [31:0] zb;
  logic [31:0] wb;
  logic [31:0] carried_xa;
  logic [31:0] carried_ya;
  logic [31:0] carried_za;
  logic [31:0] carried_wa;
  logic [31:0] carried_xb;
  logic [31:0] carried_yb;
  logic [31:0] carried_zb;
  logic [31:0] carried_wb;

  assign {wa, za, ya, xa} = vertex_a;
  assign {wb, zb, yb, xb} = vertex_b;
  assign {carried_wa, carried_za, carried_ya, carried_xa} = carried_a;
  assign {carried_wb, carried_zb, carried_yb, carried_xb} = carried_b;

  // ==========================================================================
  // Multiply-add units
  // ==========================================================================

  // A result is valid four cycles after its operands are presented.
  logic [31:0] unit_a [UNITS];
  logic [31:0] unit_b [UNITS];
  logic [31:0] unit_c [UNITS];
  logic [31:0] y [UNITS];
  logic [31:0] y_neg [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : units
    wlx_fma u_fma (
      .clk (clk),
      .a   (unit_a[u]),
      .b   (unit_b[u]),
      .c   (unit_c[u]),
      .y   (y[u])
    );

    assign y_neg[u] = fp32_neg(y[u]);
  end

  // ==========================================================================
  // Seeds
  // ==========================================================================

  // Each table reads the result register of one unit, and three of them take a
  // register operand in a phase where that unit has no divisor. The seed feeds
  // the error step straight away, because a register there would add a cycle
  // to three reciprocals on the critical path. It is registered for the
  // refinement four cycles later.
  logic [31:0] seed_in [5];
  logic [31:0] seed_x0 [5];
  logic        seed_special [5];
  logic [31:0] seed_special_y [5];
  seed_t       seed_now [5];

  assign seed_in[0] = y[0];
  assign seed_in[1] = y[2];
  assign seed_in[2] = unit_phase[4][7] ? c2.point_size : y[4];
  assign seed_in[3] = unit_phase[5][6] ? wa : y[5];
  assign seed_in[4] = unit_phase[1][6] ? wb : y[6];

  for (genvar k = 0; k < 5; k++) begin : seeds
    wlx_recip_seed u_seed (
      .d         (seed_in[k]),
      .x0        (seed_x0[k]),
      .special   (seed_special[k]),
      .special_y (seed_special_y[k])
    );

    assign seed_now[k] = '{special: seed_special[k],
                           value: seed_special[k] ? seed_special_y[k] : seed_x0[k]};
  end

  logic [31:0] root_x0;
  logic        root_special;
  logic [31:0] root_special_y;

  wlx_rsqrt_seed u_root_seed (
    .d         (y[6]),
    .x0        (root_x0),
    .special   (root_special),
    .special_y (root_special_y)
  );

  // Seeds and their special results have no bits below bit 15, so only the
  // upper 17 bits and the special flag are kept.
  function automatic logic [17:0] seed_pack(input seed_t seed);
    return {seed.special, seed.value[31:15]};
  endfunction

  function automatic seed_t seed_unpack(input logic [17:0] bits);
    return '{special: bits[17], value: {bits[16:0], 15'd0}};
  endfunction

  logic [17:0] seed_left_bits;
  logic [17:0] seed_top_bits;
  logic [17:0] seed_right_bits;
  logic [17:0] seed_far_bits;
  logic [17:0] seed_bottom_bits;
  logic [17:0] seed_near_end_bits;
  logic [17:0] seed_size_bits;
  logic [17:0] seed_a_bits;
  logic [17:0] seed_b_bits;
  logic [17:0] seed_start_bits;
  logic [17:0] root_seed_bits;
  logic [16:0] root_half_bits;
  seed_t       seed_left;
  seed_t       seed_top;
  seed_t       seed_right;
  seed_t       seed_far;
  seed_t       seed_bottom;
  seed_t       seed_near_end;
  seed_t       seed_size;
  seed_t       seed_a;
  seed_t       seed_b;
  seed_t       seed_start;
  seed_t       root_seed;
  logic [31:0] root_half;

  assign seed_left = seed_unpack(seed_left_bits);
  assign seed_top = seed_unpack(seed_top_bits);
  assign seed_right = seed_unpack(seed_right_bits);
  assign seed_far = seed_unpack(seed_far_bits);
  assign seed_bottom = seed_unpack(seed_bottom_bits);
  assign seed_near_end = seed_unpack(seed_near_end_bits);
  assign seed_size = seed_unpack(seed_size_bits);
  assign seed_a = seed_unpack(seed_a_bits);
  assign seed_b = seed_unpack(seed_b_bits);
  assign seed_start = seed_unpack(seed_start_bits);
  assign root_seed = seed_unpack(root_seed_bits);
  assign root_half = {root_half_bits, 15'd0};

  // The near plane and the end point share one register, written at offsets 5
  // and 26.
  logic near_end_clk;

  wlx_clock_gate u_near_end_gate (
    .clk         (clk),
    .enable      (reset | phase_hot[5] | phase_hot[12]),
    .test_enable (scan_en),
    .gated_clk   (near_end_clk)
  );

  always_ff @(posedge near_end_clk) begin
    seed_near_end_bits <= seed_pack(seed_now[2]);
  end

  logic [31:0] root_half_now;

  assign root_half_now = fp32_half(root_x0);

  always_ff @(posedge phase_clk[6]) begin
    seed_a_bits <= seed_pack(seed_now[3]);
    seed_b_bits <= seed_pack(seed_now[4]);
  end

  always_ff @(posedge phase_clk[7]) begin
    seed_size_bits <= seed_pack(seed_now[2]);
    root_seed_bits <= seed_pack('{special: root_special, value: root_special ? root_special_y : root_x0});
    root_half_bits <= root_half_now[31:15];
  end

  always_ff @(posedge phase_clk[8]) begin
    seed_left_bits <= seed_pack(seed_now[0]);
    seed_right_bits <= seed_pack(seed_now[1]);
    seed_bottom_bits <= seed_pack(seed_now[3]);
  end

  always_ff @(posedge phase_clk[9]) begin
    seed_top_bits <= seed_pack(seed_now[0]);
    seed_far_bits <= seed_pack(seed_now[1]);
  end

  always_ff @(posedge phase_clk[12]) begin
    seed_start_bits <= seed_pack(seed_now[4]);
  end

  // operand triples
  function automatic logic [95:0] multiply(input logic [31:0] left, input logic [31:0] right);
    return {left, right, FP32_NEGATIVE_ZERO};
  endfunction

  function automatic logic [95:0] subtract(input logic [31:0] left, input logic [31:0] right);
    return {left, FP32_ONE, fp32_neg(right)};
  endfunction

  function automatic logic [95:0] add(input logic [31:0] left, input logic [31:0] right);
    return {left, FP32_ONE, right};
  endfunction

  function automatic logic [95:0] reciprocal_error(input logic [31:0] x0, input logic [31:0] d);
    return {x0, fp32_neg(d), FP32_ONE};
  endfunction

  // A special operand passes its result through the unit unchanged.
  function automatic logic [95:0] reciprocal_refine(input seed_t seed, input logic [31:0] error);
    if (seed.special) begin
      return {seed.value, FP32_ONE, FP32_NEGATIVE_ZERO};
    end
    return {seed.value, error, seed.value};
  endfunction

  // ==========================================================================
  // Value registers
  // ==========================================================================

  // named by the offset that writes them where the name does not say
  logic [31:0] distance_left;
  logic [31:0] distance_right;
  logic [31:0] distance_bottom;
  logic [31:0] distance_top;
  logic [31:0] distance_far;
  logic [31:0] scaled_xb;
  logic [31:0] scaled_yb;
  logic [31:0] reciprocal_a;
  logic [31:0] reciprocal_b;
  logic [31:0] reciprocal_start;
  logic [31:0] reciprocal_end;
  logic [31:0] float_x;
  logic [31:0] float_y;
  logic [31:0] float_x_late;
  logic [31:0] float_y_late;
  logic [31:0] length_squared;
  logic [31:0] half_size;
  logic [31:0] half_width;
  logic [31:0] extension;
  logic [31:0] side_factor;
  logic [31:0] length_ratio;
  logic [31:0] size_reciprocal;
  logic [31:0] corner_left;
  logic [31:0] corner_right;
  logic [31:0] corner_bottom;
  logic [31:0] corner_top;
  logic [31:0] left_edge;
  logic [31:0] bottom_edge;
  logic [31:0] start_parameter;
  logic [31:0] end_parameter;

  always_ff @(posedge phase_clk[4]) begin
    distance_left <= y[0];
    distance_right <= y[2];
    distance_bottom <= y[4];
  end

  always_ff @(posedge phase_clk[5]) begin
    distance_top <= y[0];
    distance_far <= y[2];
  end

  always_ff @(posedge phase_clk[10]) begin
    scaled_xb <= y[0];
    scaled_yb <= y[2];
  end

  always_ff @(posedge phase_clk[0]) begin
    reciprocal_a <= y[5];
    reciprocal_b <= y[1];
    half_width <= fp32_half(c4.line_width);
  end

  always_ff @(posedge phase_clk[6]) begin
    reciprocal_start <= y[6];
    reciprocal_end <= y[4];
  end

  always_ff @(posedge phase_clk[11]) begin
    float_y_late <= float_y;
  end

  always_ff @(posedge phase_clk[12]) begin
    float_x_late <= float_x;
  end

  always_ff @(posedge phase_clk[7]) begin
    length_squared <= y[6];
  end

  always_ff @(posedge phase_clk[9]) begin
    half_size <= fp32_half(c2.point_size);
    side_factor <= y[3];
    length_ratio <= y[4];
  end

  // Square and round caps extend the line by the ramp, butt caps by half a pixel.
  logic round_caps;

  assign round_caps = (c4.cap_mode == 2'd1) || (c4.cap_mode == 2'd2);

  always_ff @(posedge phase_clk[5]) begin
    extension <= round_caps ? y[5] : FP32_HALF;
  end

  always_ff @(posedge phase_clk[1]) begin
    size_reciprocal <= y[4];
  end

  // A clipped end point is fma(t, d, base). One that is not clipped takes +0
  // for both t and d, so that it comes out as the vertex itself even where
  // the difference d overflows.
  function automatic logic [95:0] clipped_point(input logic clipped, input logic [31:0] parameter_value,
                                                input logic [31:0] delta, input logic [31:0] base);
    return clipped ? {parameter_value, delta, base} : {FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO, base};
  endfunction

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  // Each unit's phase is one-hot from reset on. The cases below take their
  // items in order, so that the random state of a register before reset
  // (several phase bits set) selects one of them instead of stopping a
  // simulation on a unique-case check.

  logic point1;
  logic point2;
  logic point3;
  logic point4;

  assign point1 = item[1].point;
  assign point2 = item[2].point;
  assign point3 = item[3].point;
  assign point4 = item[4].point;

  // unit 0
  always_comb begin
    {unit_a[0], unit_b[0], unit_c[0]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    case (1'b1)
      unit_phase[0][0]: {unit_a[0], unit_b[0], unit_c[0]} = {guard_x, wa, xa};
      unit_phase[0][1]: {unit_a[0], unit_b[0], unit_c[0]} = {guard_y, wa, fp32_neg(ya)};
      unit_phase[0][2]: {unit_a[0], unit_b[0], unit_c[0]} = multiply(distance_left, y[0]);
      unit_phase[0][3]: {unit_a[0], unit_b[0], unit_c[0]} = multiply(distance_top, y[0]);
      unit_phase[0][4]: {unit_a[0], unit_b[0], unit_c[0]} = subtract(y[0], y[1]);
      unit_phase[0][5]: {unit_a[0], unit_b[0], unit_c[0]} = subtract(y[0], y[1]);
      unit_phase[0][6]: {unit_a[0], unit_b[0], unit_c[0]} = multiply(xb, scale_x);
      unit_phase[0][7]: {unit_a[0], unit_b[0], unit_c[0]} = multiply(carried_xa, scale_x);
      unit_phase[0][8]: {unit_a[0], unit_b[0], unit_c[0]} = reciprocal_error(seed_x0[0], y[0]);
      unit_phase[0][9]: {unit_a[0], unit_b[0], unit_c[0]} = reciprocal_error(seed_x0[0], y[0]);
      unit_phase[0][10]: {unit_a[0], unit_b[0], unit_c[0]} = multiply(fp32_neg(float_y_late), side_factor);
      unit_phase[0][11]: {unit_a[0], unit_b[0], unit_c[0]} = {y[0], reciprocal_a, offset_x};
      unit_phase[0][12]: {unit_a[0], unit_b[0], unit_c[0]} = reciprocal_refine(seed_left, y[0]);
      unit_phase[0][13]: {unit_a[0], unit_b[0], unit_c[0]} = reciprocal_refine(seed_top, y[0]);
      default: begin
      end
    endcase
  end

  // unit 1
  always_comb begin
    {unit_a[1], unit_b[1], unit_c[1]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    case (1'b1)
      unit_phase[1][0]: {unit_a[1], unit_b[1], unit_c[1]} = {guard_x, wb, xb};
      unit_phase[1][1]: {unit_a[1], unit_b[1], unit_c[1]} = {guard_y, wb, fp32_neg(yb)};
      unit_phase[1][2]: begin
        if (point2) begin
          {unit_a[1], unit_b[1], unit_c[1]} = {fp32_neg(guard_y), scale_y, offset_y};
        end
        else begin
          {unit_a[1], unit_b[1], unit_c[1]} = multiply(y[1], scale_y);
        end
      end
      unit_phase[1][3]: begin
        if (point2) begin
          {unit_a[1], unit_b[1], unit_c[1]} = {guard_y, scale_y, offset_y};
        end
        else begin
          {unit_a[1], unit_b[1], unit_c[1]} = multiply(y[1], scale_x);
        end
      end
      unit_phase[1][4]: {unit_a[1], unit_b[1], unit_c[1]} = subtract(carried_wb, carried_wa);
      unit_phase[1][5]: {unit_a[1], unit_b[1], unit_c[1]} = multiply(round_caps ? y[5] : FP32_HALF, y[6]);
      unit_phase[1][6]: {unit_a[1], unit_b[1], unit_c[1]} = reciprocal_error(seed_x0[4], wb);
      unit_phase[1][7]: {unit_a[1], unit_b[1], unit_c[1]} = {y[1], reciprocal_end, offset_x};
      unit_phase[1][8]: {unit_a[1], unit_b[1], unit_c[1]} = multiply(y[6], size_reciprocal);
      unit_phase[1][9]: {unit_a[1], unit_b[1], unit_c[1]} = subtract(carried_xb, carried_xa);
      unit_phase[1][10]: {unit_a[1], unit_b[1], unit_c[1]} = reciprocal_refine(seed_b, y[1]);
      unit_phase[1][11]: {unit_a[1], unit_b[1], unit_c[1]} = add(y[3], half_size);
      unit_phase[1][12]: begin
        if (point1) begin
          {unit_a[1], unit_b[1], unit_c[1]} = {fp32_neg(guard_x), scale_x, offset_x};
        end
        else begin
          {unit_a[1], unit_b[1], unit_c[1]} = clipped_point(item[1].end_clipped, end_parameter, y[3],
                                                            item[1].end_clipped ? carried_ya : carried_yb);
        end
      end
      unit_phase[1][13]: begin
        if (point1) begin
          {unit_a[1], unit_b[1], unit_c[1]} = {guard_x, scale_x, offset_x};
        end
        else begin
          {unit_a[1], unit_b[1], unit_c[1]} = clipped_point(item[1].end_clipped, end_parameter, y[1],
                                                            item[1].end_clipped ? carried_xa : carried_xb);
        end
      end
      default: begin
      end
    endcase
  end

  // unit 2
  always_comb begin
    {unit_a[2], unit_b[2], unit_c[2]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    case (1'b1)
      unit_phase[2][0]: {unit_a[2], unit_b[2], unit_c[2]} = {guard_x, wa, fp32_neg(xa)};
      unit_phase[2][1]: {unit_a[2], unit_b[2], unit_c[2]} = subtract(wa, za);
      unit_phase[2][2]: {unit_a[2], unit_b[2], unit_c[2]} = multiply(distance_right, y[2]);
      unit_phase[2][3]: {unit_a[2], unit_b[2], unit_c[2]} = multiply(distance_far, y[2]);
      unit_phase[2][4]: {unit_a[2], unit_b[2], unit_c[2]} = subtract(y[2], y[3]);
      unit_phase[2][5]: {unit_a[2], unit_b[2], unit_c[2]} = subtract(y[2], y[3]);
      unit_phase[2][6]: {unit_a[2], unit_b[2], unit_c[2]} = multiply(yb, scale_y);
      unit_phase[2][7]: {unit_a[2], unit_b[2], unit_c[2]} = multiply(carried_ya, scale_y);
      unit_phase[2][8]: {unit_a[2], unit_b[2], unit_c[2]} = reciprocal_error(seed_x0[1], y[2]);
      unit_phase[2][9]: {unit_a[2], unit_b[2], unit_c[2]} = reciprocal_error(seed_x0[1], y[2]);
      unit_phase[2][10]: {unit_a[2], unit_b[2], unit_c[2]} = multiply(float_x_late, side_factor);
      unit_phase[2][11]: {unit_a[2], unit_b[2], unit_c[2]} = {y[2], reciprocal_a, offset_y};
      unit_phase[2][12]: {unit_a[2], unit_b[2], unit_c[2]} = reciprocal_refine(seed_right, y[2]);
      unit_phase[2][13]: {unit_a[2], unit_b[2], unit_c[2]} = reciprocal_refine(seed_far, y[2]);
      default: begin
      end
    endcase
  end

  // unit 3
  always_comb begin
    {unit_a[3], unit_b[3], unit_c[3]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    case (1'b1)
      unit_phase[3][0]: {unit_a[3], unit_b[3], unit_c[3]} = {guard_x, wb, fp32_neg(xb)};
      unit_phase[3][1]: {unit_a[3], unit_b[3], unit_c[3]} = subtract(wb, zb);
      unit_phase[3][2]: {unit_a[3], unit_b[3], unit_c[3]} = multiply(y[3], scale_y);
      unit_phase[3][3]: {unit_a[3], unit_b[3], unit_c[3]} = multiply(y[3], scale_x);
      unit_phase[3][4]: {unit_a[3], unit_b[3], unit_c[3]} = {scaled_xb, reciprocal_b, offset_x};
      unit_phase[3][5]: {unit_a[3], unit_b[3], unit_c[3]} = multiply(y[5], y[6]);
      unit_phase[3][6]: {unit_a[3], unit_b[3], unit_c[3]} = subtract(corner_left, left_edge);
      unit_phase[3][7]: {unit_a[3], unit_b[3], unit_c[3]} = {y[3], reciprocal_start, offset_x};
      unit_phase[3][8]: {unit_a[3], unit_b[3], unit_c[3]} = subtract(carried_yb, carried_ya);
      unit_phase[3][9]: {unit_a[3], unit_b[3], unit_c[3]} = multiply(float_x_late, y[1]);
      unit_phase[3][10]: {unit_a[3], unit_b[3], unit_c[3]} = multiply(y[3], size_reciprocal);
      unit_phase[3][11]: {unit_a[3], unit_b[3], unit_c[3]} = subtract(y[3], half_size);
      unit_phase[3][12]: {unit_a[3], unit_b[3], unit_c[3]} =
          clipped_point(item[1].start_clipped, start_parameter, y[3], carried_ya);
      unit_phase[3][13]: {unit_a[3], unit_b[3], unit_c[3]} =
          clipped_point(item[1].start_clipped, start_parameter, y[1], carried_xa);
      default: begin
      end
    endcase
  end

  // unit 4
  always_comb begin
    {unit_a[4], unit_b[4], unit_c[4]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    case (1'b1)
      unit_phase[4][0]: {unit_a[4], unit_b[4], unit_c[4]} = {guard_y, wa, ya};
      unit_phase[4][1]: {unit_a[4], unit_b[4], unit_c[4]} = subtract(za, zb);
      unit_phase[4][2]: {unit_a[4], unit_b[4], unit_c[4]} = reciprocal_refine(seed_near_end, y[4]);
      unit_phase[4][3]: {unit_a[4], unit_b[4], unit_c[4]} =
          clipped_point(item[2].end_clipped, end_parameter, y[5],
                        item[2].end_clipped ? carried_depth_a : carried_depth_b);
      unit_phase[4][4]: {unit_a[4], unit_b[4], unit_c[4]} = {scaled_yb, reciprocal_b, offset_y};
      unit_phase[4][5]: {unit_a[4], unit_b[4], unit_c[4]} = multiply(length_squared, y[6]);
      unit_phase[4][6]: {unit_a[4], unit_b[4], unit_c[4]} = {y[1], y[4], offset_y};
      unit_phase[4][7]: begin
        if (point2) begin
          {unit_a[4], unit_b[4], unit_c[4]} = reciprocal_error(seed_x0[2], c2.point_size);
        end
        else begin
          {unit_a[4], unit_b[4], unit_c[4]} = multiply(y[4], c2.vp_scale_z);
        end
      end
      unit_phase[4][8]: {unit_a[4], unit_b[4], unit_c[4]} =
          clipped_point(item[1].end_clipped, end_parameter, y[1],
                        item[1].end_clipped ? carried_wa : carried_wb);
      unit_phase[4][10]: {unit_a[4], unit_b[4], unit_c[4]} = subtract(y[6], half_size);
      unit_phase[4][11]: begin
        if (point2) begin
          {unit_a[4], unit_b[4], unit_c[4]} = reciprocal_refine(seed_size, y[4]);
        end
        else begin
          {unit_a[4], unit_b[4], unit_c[4]} = {y[4], reciprocal_end, c2.vp_offset_z};
        end
      end
      unit_phase[4][12]: {unit_a[4], unit_b[4], unit_c[4]} = reciprocal_error(seed_x0[2], y[4]);
      unit_phase[4][13]: {unit_a[4], unit_b[4], unit_c[4]} = multiply(float_y, float_y);
      default: begin
      end
    endcase
  end

  // unit 5
  always_comb begin
    {unit_a[5], unit_b[5], unit_c[5]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    case (1'b1)
      unit_phase[5][0]: {unit_a[5], unit_b[5], unit_c[5]} = {guard_y, wb, yb};
      unit_phase[5][1]: {unit_a[5], unit_b[5], unit_c[5]} = add(half_width, FP32_HALF);
      unit_phase[5][2]: {unit_a[5], unit_b[5], unit_c[5]} = multiply(distance_bottom, y[5]);
      unit_phase[5][3]: {unit_a[5], unit_b[5], unit_c[5]} =
          clipped_point(item[2].start_clipped, start_parameter, y[5], carried_depth_a);
      unit_phase[5][4]: {unit_a[5], unit_b[5], unit_c[5]} = subtract(y[4], y[5]);
      unit_phase[5][5]: {unit_a[5], unit_b[5], unit_c[5]} = add(y[5], y[5]);
      unit_phase[5][6]: {unit_a[5], unit_b[5], unit_c[5]} = reciprocal_error(seed_x0[3], wa);
      unit_phase[5][7]: {unit_a[5], unit_b[5], unit_c[5]} = multiply(y[5], c2.vp_scale_z);
      unit_phase[5][8]: {unit_a[5], unit_b[5], unit_c[5]} = reciprocal_error(seed_x0[3], y[5]);
      unit_phase[5][9]: {unit_a[5], unit_b[5], unit_c[5]} = multiply(float_y_late, y[1]);
      unit_phase[5][10]: {unit_a[5], unit_b[5], unit_c[5]} = reciprocal_refine(seed_a, y[5]);
      unit_phase[5][11]: {unit_a[5], unit_b[5], unit_c[5]} = {y[5], reciprocal_start, c2.vp_offset_z};
      unit_phase[5][12]: {unit_a[5], unit_b[5], unit_c[5]} = reciprocal_refine(seed_bottom, y[5]);
      unit_phase[5][13]: {unit_a[5], unit_b[5], unit_c[5]} = subtract(carried_zb, carried_za);
      default: begin
      end
    endcase
  end

  // unit 6
  always_comb begin
    {unit_a[6], unit_b[6], unit_c[6]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    case (1'b1)
      unit_phase[6][0]: {unit_a[6], unit_b[6], unit_c[6]} = {extension, FP32_TWO, length_ratio};
      unit_phase[6][1]: begin
        if (point4) begin
          {unit_a[6], unit_b[6], unit_c[6]} = multiply(y[6], size_reciprocal);
        end
        else if (root_seed.special) begin
          {unit_a[6], unit_b[6], unit_c[6]} = {root_seed.value, FP32_ONE, FP32_NEGATIVE_ZERO};
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = {root_half, y[6], root_seed.value};
        end
      end
      unit_phase[6][2]: {unit_a[6], unit_b[6], unit_c[6]} = reciprocal_refine(seed_start, y[6]);
      unit_phase[6][3]: begin
        if (point3) begin
          {unit_a[6], unit_b[6], unit_c[6]} = subtract(corner_bottom, bottom_edge);
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = {float_x, float_x, y[4]};
        end
      end
      unit_phase[6][4]: {unit_a[6], unit_b[6], unit_c[6]} = subtract(corner_top, bottom_edge);
      unit_phase[6][5]: {unit_a[6], unit_b[6], unit_c[6]} = reciprocal_error(seed_x0[2], y[4]);
      unit_phase[6][6]: {unit_a[6], unit_b[6], unit_c[6]} = {y[3], y[6], offset_y};
      unit_phase[6][7]: begin
        if (point3) begin
          {unit_a[6], unit_b[6], unit_c[6]} = multiply(y[6], size_reciprocal);
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = multiply(root_x0, y[6]);
        end
      end
      unit_phase[6][8]: {unit_a[6], unit_b[6], unit_c[6]} =
          clipped_point(item[1].start_clipped, start_parameter, y[1], carried_wa);
      unit_phase[6][9]: {unit_a[6], unit_b[6], unit_c[6]} = reciprocal_refine(seed_near_end, y[6]);
      unit_phase[6][10]: {unit_a[6], unit_b[6], unit_c[6]} = add(y[6], half_size);
      unit_phase[6][11]: begin
        if (point3) begin
          {unit_a[6], unit_b[6], unit_c[6]} = subtract(corner_right, left_edge);
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = {root_seed.value, y_neg[6], FP32_ONE};
        end
      end
      unit_phase[6][12]: {unit_a[6], unit_b[6], unit_c[6]} = reciprocal_error(seed_x0[4], y[6]);
      unit_phase[6][13]: {unit_a[6], unit_b[6], unit_c[6]} = multiply(za, y[6]);
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Fixed-point conversions
  // ==========================================================================

  logic [31:0] fix_in [2];
  logic [31:0] fix_source_0 [5];
  logic [31:0] fix_source_1 [8];

  // Each converter picks its operand with a one-hot select over its sources,
  // registered a cycle ahead in four copies, each of which drives one byte.
  (* dont_touch *) logic [4:0] fix_select_0 [4];
  (* dont_touch *) logic [7:0] fix_select_1 [4];

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      fix_select_0[copy] <= {phase_hot_next[9],
                             phase_hot_next[8] | phase_hot_next[11] | phase_hot_next[13],
                             phase_hot_next[4] | phase_hot_next[10],
                             phase_hot_next[3],
                             phase_hot_next[0] | phase_hot_next[1]};
      fix_select_1[copy] <= {phase_hot_next[13],
                             phase_hot_next[11],
                             phase_hot_next[9],
                             phase_hot_next[8] | phase_hot_next[10],
                             phase_hot_next[6],
                             phase_hot_next[5],
                             phase_hot_next[4],
                             phase_hot_next[0] | phase_hot_next[1]};
    end
  end

  assign fix_source_0 = '{y[0], corner_bottom, y[6], y[3], y[5]};
  assign fix_source_1 = '{y[2], corner_top, corner_left, corner_right, y[4], half_width, y[1], y[5]};

  always_comb begin
    fix_in[0] = 32'd0;
    fix_in[1] = 32'd0;
    for (int copy = 0; copy < 4; copy++) begin
      for (int k = 0; k < 5; k++) begin
        fix_in[0][8*copy +: 8] = fix_in[0][8*copy +: 8] |
                                 ({8{fix_select_0[copy][k]}} & fix_source_0[k][8*copy +: 8]);
      end
      for (int k = 0; k < 8; k++) begin
        fix_in[1][8*copy +: 8] = fix_in[1][8*copy +: 8] |
                                 ({8{fix_select_1[copy][k]}} & fix_source_1[k][8*copy +: 8]);
      end
    end
  end

  // A converter stops before its last carry, which its readers fold into sums
  // of their own: the end points into the difference unit, the end and side
  // offsets into the corner sums. Every other result takes the carry a cycle
  // later, so it is written one offset after its conversion.
  logic [23:0] fix_magnitude [2];
  logic        fix_negative [2];
  logic        fix_carry [2];
  logic [25:0] fix_stage [2];
  logic [23:0] fix_out [2];

  for (genvar k = 0; k < 2; k++) begin : fixes
    logic unused_carry;

    wlx_tile_fix u_fix (
      .a         (fix_in[k]),
      .magnitude (fix_magnitude[k]),
      .negative  (fix_negative[k]),
      .carry     (fix_carry[k])
    );

    // sign in two copies, one for each half of the magnitude, from one kept wire
    (* dont_touch *) logic [1:0] flip;
    (* keep *) logic sign;

    assign sign = fix_negative[k];

    always_ff @(posedge clk) begin
      fix_stage[k] <= {fix_magnitude[k], fix_negative[k], fix_carry[k]};
      flip <= {2{sign}};
    end

    wlx_tile_sum #(.WIDTH(24)) u_settle (
      .a         (fix_stage[k][25:2] ^ {{12{flip[1]}}, {12{flip[0]}}}),
      .b         (24'd0),
      .carry_in  (fix_stage[k][0]),
      .sum       (fix_out[k]),
      .carry_out (unused_carry)
    );
  end

  logic [23:0] screen_b_x;
  logic [23:0] screen_b_y;
  logic [23:0] screen_b_x_late;
  logic [23:0] screen_b_y_late;
  logic [23:0] screen_a_x;
  logic [23:0] screen_a_y;
  logic [23:0] screen_a_x_late;
  logic [23:0] screen_a_y_late;
  logic [23:0] start_x;
  logic [23:0] start_y;
  logic [23:0] end_x;
  logic [23:0] end_y;
  logic [15:0] cover_width;
  logic [23:0] half_width_fix;
  logic [25:0] extend_x;
  logic [25:0] extend_y;
  logic [25:0] offset_side_x;
  logic [25:0] offset_side_y;
  logic [23:0] cover_length;

  always_ff @(posedge phase_clk[9]) begin
    screen_b_x <= fix_out[0];
    screen_b_y <= fix_out[1];
  end

  always_ff @(posedge phase_clk[7]) begin
    screen_b_x_late <= screen_b_x;
    screen_b_y_late <= screen_b_y;
  end

  always_ff @(posedge phase_clk[2]) begin
    screen_a_x <= fix_out[0];
    screen_a_y <= fix_out[1];
  end

  always_ff @(posedge phase_clk[13]) begin
    screen_a_x_late <= screen_a_x;
    screen_a_y_late <= screen_a_y;
  end

  always_ff @(posedge phase_clk[11]) begin
    start_y <= fix_out[0];
    end_y <= fix_out[1];
  end

  always_ff @(posedge phase_clk[12]) begin
    start_x <= fix_out[0];
    end_x <= fix_out[1];
  end

  always_ff @(posedge phase_clk[10]) begin
    cover_width <= fix_out[0][23] ? 16'd0 : (fix_out[0][22:16] != 7'd0) ? 16'hFFFF : fix_out[0][15:0];
    half_width_fix <= fix_out[1];
  end

  // Only antialiased lines have end and side offsets. The flag is registered a
  // cycle ahead, once for each offset, since the item does not move before
  // phase 13 ends.
  (* keep *) logic antialiased4;
  (* dont_touch *) logic [1:0] extend_enable;

  assign antialiased4 = ~item[4].point & c4.aa_enable;

  always_ff @(posedge clk) begin
    extend_enable <= {2{antialiased4}};
  end

  always_ff @(posedge phase_clk[13]) begin
    extend_x <= extend_enable[0] ? {fix_magnitude[0], fix_negative[0], fix_carry[0]} : 26'd0;
    extend_y <= extend_enable[1] ? {fix_magnitude[1], fix_negative[1], fix_carry[1]} : 26'd0;
  end

  always_ff @(posedge phase_clk[5]) begin
    cover_length <= fix_out[0][23] ? 24'd0 : fix_out[0];
  end

  // ==========================================================================
  // Clip parameters
  // ==========================================================================

  logic parameter_nan;
  logic order_cull;

  wlx_tile_clip u_clip (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .phase_hot       (phase_hot),
    .phase_next      (phase_hot_next),
    .entering        (item[1].outside_a),
    .exiting         (item[1].outside_b),
    .point           (point1),
    .near            (y[6]),
    .first           (y[0]),
    .second          (y[2]),
    .bottom          (y[5]),
    .start_parameter (start_parameter),
    .end_parameter   (end_parameter),
    .parameter_nan   (parameter_nan),
    .order_cull      (order_cull)
  );

  // ==========================================================================
  // Point sprites against the guard band
  // ==========================================================================

  logic band_cull;
  logic band_clipped;

  wlx_tile_band u_band (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .phase_hot     (phase_hot),
    .phase_next    (phase_hot_next),
    .band_value    (y[1]),
    .bottom        (y[4]),
    .top           (y[6]),
    .left          (y[3]),
    .right         (y[1]),
    .corner_left   (corner_left),
    .corner_right  (corner_right),
    .corner_bottom (corner_bottom),
    .corner_top    (corner_top),
    .left_edge     (left_edge),
    .bottom_edge   (bottom_edge),
    .band_cull     (band_cull),
    .clipped       (band_clipped)
  );

  // ==========================================================================
  // Screen differences, snap and stipple lengths
  // ==========================================================================

  // A segment writes its snapped end points at offset 41, a point its clipped
  // corners from offset 46 to 49.
  logic [23:0] base_start_x;
  logic [23:0] base_start_y;
  logic [23:0] base_end_x;
  logic [23:0] base_end_y;
  logic [23:0] snap_start_x;
  logic [23:0] snap_start_y;
  logic [23:0] snap_end_x;
  logic [23:0] snap_end_y;
  logic        snap;
  logic        x_major;
  logic        zero_length;
  logic [23:0] length_cull;
  logic [23:0] length_count;
  logic [23:0] length_end;

  assign snap = ~point2 & ~c2.aa_enable & (c2.line_width == FP32_ONE);

  wlx_tile_screen u_screen (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .phase_hot    (phase_hot),
    .phase_next   (phase_hot_next),
    .fix_first           (fix_magnitude[0]),
    .fix_first_negative  (fix_negative[0]),
    .fix_first_carry     (fix_carry[0]),
    .fix_second          (fix_magnitude[1]),
    .fix_second_negative (fix_negative[1]),
    .fix_second_carry    (fix_carry[1]),
    .start_x      (start_x),
    .start_y      (start_y),
    .end_x        (end_x),
    .end_y        (end_y),
    .base_start_x (base_start_x),
    .base_end_x   (base_end_x),
    .screen_a_x   (screen_a_x_late),
    .screen_a_y   (screen_a_y_late),
    .screen_b_x   (screen_b_x_late),
    .screen_b_y   (screen_b_y_late),
    .screen_a     (item[3].screen_a),
    .screen_b     (item[3].screen_b),
    .snap         (snap),
    .float_x      (float_x),
    .float_y      (float_y),
    .snap_start_x (snap_start_x),
    .snap_start_y (snap_start_y),
    .snap_end_x   (snap_end_x),
    .snap_end_y   (snap_end_y),
    .x_major      (x_major),
    .zero_length  (zero_length),
    .length_cull  (length_cull),
    .length_count (length_count),
    .length_end   (length_end)
  );

  // A point writes its corners one a cycle, as the converters finish them:
  // bottom at offset 46, top at 47, left at 48 and right at 49.
  logic [3:0] base_clk;
  (* dont_touch *) logic base_from_snap;

  always_ff @(posedge clk) begin
    base_from_snap <= phase_hot_next[13];
  end

  for (genvar k = 0; k < 4; k++) begin : base_gates
    wlx_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | phase_hot[13] | (phase_hot[4 + k] & point3)),
      .test_enable (scan_en),
      .gated_clk   (base_clk[k])
    );
  end

  always_ff @(posedge base_clk[0]) begin
    base_start_y <= base_from_snap ? snap_start_y : fix_out[0];
  end

  always_ff @(posedge base_clk[1]) begin
    base_end_y <= base_from_snap ? snap_end_y : fix_out[1];
  end

  always_ff @(posedge base_clk[2]) begin
    base_start_x <= base_from_snap ? snap_start_x : fix_out[1];
  end

  always_ff @(posedge base_clk[3]) begin
    base_end_x <= base_from_snap ? snap_end_x : fix_out[1];
  end

  // carried to the corners in two more stages
  logic [23:0] base_start_x_late;
  logic [23:0] base_start_y_late;
  logic [23:0] base_end_x_late;
  logic [23:0] base_end_y_late;
  logic [23:0] base_start_x_last;
  logic [23:0] base_start_y_last;
  logic [23:0] base_end_x_last;
  logic [23:0] base_end_y_last;

  always_ff @(posedge phase_clk[13]) begin
    base_start_x_late <= base_start_x;
    base_start_y_late <= base_start_y;
    base_end_x_late <= base_end_x;
    base_end_y_late <= base_end_y;
    base_start_x_last <= base_start_x_late;
    base_start_y_last <= base_start_y_late;
    base_end_x_last <= base_end_x_late;
    base_end_y_last <= base_end_y_late;
  end

  // ==========================================================================
  // Stipple counter
  // ==========================================================================

  logic [19:0] stipple_count;

  wlx_tile_stipple u_stipple (
    .clk          (clk),
    .reset        (reset),
    .phase_hot    (phase_hot),
    .phase_next   (phase_hot_next),
    .repeat_count (c3.stipple_repeat),
    .length_count (length_count),
    .length_end   (length_end),
    .length_cull  (length_cull),
    .segment      (item[3].valid & ~point3),
    .first        (item[3].first),
    .use_cull     (item[3].clip_cull),
    .use_none     (item[3].input_cull | (item[3].clip_cull & ~(item[3].screen_a & item[3].screen_b))),
    .count        (stipple_count)
  );

  // ==========================================================================
  // Depths and texture coordinates
  // ==========================================================================

  // One converter takes both depths and the four texture coordinates, three
  // cycles each. The depth of the end point waits one cycle in a register, and
  // the texture products enter as they leave units 6, 1, 3 and 6.
  logic [31:0] depth_end_raw;
  logic [31:0] unorm_in;
  logic [31:0] unorm_source [5];
  logic [23:0] unorm_out;
  logic [23:0] depth_now;
  logic [15:0] texture_now;

  // one-hot operand select in two copies, one for each half of the word, and
  // the texture flag in four
  (* dont_touch *) logic [4:0] unorm_select [2];
  (* dont_touch *) logic [3:0] unorm_texture;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      unorm_select[copy] <= {phase_hot_next[0], phase_hot_next[12], phase_hot_next[2], phase_hot_next[1],
                             ~(phase_hot_next[0] | phase_hot_next[1] | phase_hot_next[2] |
                               phase_hot_next[12])};
    end
    unorm_texture <= {4{~phase_hot_next[1] & ~phase_hot_next[2]}};
  end

  always_ff @(posedge phase_clk[1]) begin
    depth_end_raw <= y[4];
  end

  assign unorm_source = '{y[6], y[5], depth_end_raw, y[1], y[3]};

  always_comb begin
    unorm_in = 32'd0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int k = 0; k < 5; k++) begin
        unorm_in[16*copy +: 16] = unorm_in[16*copy +: 16] |
                                  ({16{unorm_select[copy][k]}} & unorm_source[k][16*copy +: 16]);
      end
    end
  end

  wlx_tile_unorm u_unorm (
    .clk     (clk),
    .a       (unorm_in),
    .texture (unorm_texture),
    .y       (unorm_out)
  );

  assign depth_now = unorm_out;
  assign texture_now = unorm_out[15:0];

  logic [23:0] depth_start;
  logic [23:0] depth_end;
  logic [23:0] depth_start_late;
  logic [23:0] depth_end_late;
  logic [23:0] depth_start_last;
  logic [23:0] depth_end_last;
  logic [15:0] texture_t0;
  logic [15:0] texture_t1;
  logic [15:0] texture_s0;

  always_ff @(posedge phase_clk[3]) begin
    depth_start <= depth_now;
  end

  always_ff @(posedge phase_clk[4]) begin
    depth_end <= depth_now;
  end

  always_ff @(posedge phase_clk[1]) begin
    depth_start_late <= depth_start;
    depth_end_late <= depth_end;
  end

  always_ff @(posedge phase_clk[0]) begin
    depth_start_last <= depth_start_late;
    depth_end_last <= depth_end_late;
  end

  always_ff @(posedge phase_clk[13]) begin
    texture_t0 <= texture_now;
  end

  always_ff @(posedge phase_clk[0]) begin
    texture_t1 <= texture_now;
  end

  always_ff @(posedge phase_clk[2]) begin
    texture_s0 <= texture_now;
  end

  logic [15:0] texture_s1;

  always_ff @(posedge phase_clk[7]) begin
    texture_s1 <= texture_now;
  end

  // attribute values of the last stage, written at offset 69
  logic [31:0] late_low;
  logic [31:0] late_high;
  logic [23:0] half_width_late;

  always_ff @(posedge phase_clk[13]) begin
    late_low <= point4 ? {texture_s1, texture_s0} : {12'd0, stipple_count};
    late_high <= {point4 ? texture_t1 : cover_width, texture_t0};
    half_width_late <= half_width_fix;
  end

  // ==========================================================================
  // Partial corners
  // ==========================================================================

  // The start corners are S - D and the end corners E + D, each saturated, at
  // offsets 70 and 71. D waits before its last carry, and a negated operand of
  // that form flips its sign and its carry. Aliased lines and points have D = 0.
  logic [23:0] partial_x;
  logic [23:0] partial_y;
  logic [25:0] partial_sum_x;
  logic [25:0] partial_sum_y;
  logic [23:0] partial_base_x;
  logic [23:0] partial_base_y;
  logic        unused_partial_x;
  logic        unused_partial_y;
  logic [23:0] start_partial_x;
  logic [23:0] start_partial_y;
  logic [23:0] end_partial_x;
  logic [23:0] end_partial_y;

  // The end choice comes in copies: the base of x and of y, and the negation
  // of each half of both offsets.
  (* dont_touch *) logic [1:0] partial_end_base;
  (* dont_touch *) logic [1:0] partial_end_x;
  (* dont_touch *) logic [1:0] partial_end_y;

  always_ff @(posedge clk) begin
    partial_end_base <= {2{phase_hot_next[1]}};
    partial_end_x <= {2{phase_hot_next[1]}};
    partial_end_y <= {2{phase_hot_next[1]}};
  end

  assign partial_base_x = partial_end_base[0] ? base_end_x_last : base_start_x_last;
  assign partial_base_y = partial_end_base[1] ? base_end_y_last : base_start_y_last;

  // (value ^ {negative}) + carry, widened, and negated for a start corner
  function automatic logic [25:0] widen(input logic [25:0] operand, input logic [1:0] plus);
    logic [25:0] value;
    value = {{2{operand[25]}}, operand[25:2]};
    return {value[25:13] ^ {13{operand[1] ^ ~plus[1]}}, value[12:0] ^ {13{operand[1] ^ ~plus[0]}}};
  endfunction

  wlx_tile_sum #(.WIDTH(26)) u_partial_x (
    .a         ({{2{partial_base_x[23]}}, partial_base_x}),
    .b         (widen(extend_x, partial_end_x)),
    .carry_in  (extend_x[0] ^ ~partial_end_x[0]),
    .sum       (partial_sum_x),
    .carry_out (unused_partial_x)
  );

  wlx_tile_sum #(.WIDTH(26)) u_partial_y (
    .a         ({{2{partial_base_y[23]}}, partial_base_y}),
    .b         (widen(extend_y, partial_end_y)),
    .carry_in  (extend_y[0] ^ ~partial_end_y[0]),
    .sum       (partial_sum_y),
    .carry_out (unused_partial_y)
  );

  assign partial_x = fix_saturate(partial_sum_x);
  assign partial_y = fix_saturate(partial_sum_y);

  always_ff @(posedge phase_clk[0]) begin
    start_partial_x <= partial_x;
    start_partial_y <= partial_y;
  end

  always_ff @(posedge phase_clk[1]) begin
    end_partial_x <= partial_x;
    end_partial_y <= partial_y;
  end

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  tile_item_t dispatched;

  always_comb begin
    dispatched = '0;
    dispatched.valid = dispatch;
    dispatched.point = dispatch_point;
    dispatched.bank = dispatch_bank;
    dispatched.first = dispatch_first;
    dispatched.slot = dispatch_slot;
  end

  // plane bits: 0 left, 1 right, 2 bottom, 3 top, 4 near, 5 far
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      item_next[s] = item[s];
    end

    // input cull and screen positions, from the vertex registers
    if (phase_hot[0]) begin
      item_next[0].input_cull = fp32_is_bad(xa) | fp32_is_bad(ya) | fp32_is_bad(za) | fp32_is_bad(wa) |
                                fp32_is_bad(xb) | fp32_is_bad(yb) | fp32_is_bad(zb) | fp32_is_bad(wb);
      item_next[0].screen_a = fp32_is_positive(wa);
      item_next[0].screen_b = fp32_is_positive(wb);
    end

    // plane distances of stage 0, at offsets 4 and 5
    if (phase_hot[4]) begin
      item_next[0].outside_a[0] = fp32_is_negative(y[0]);
      item_next[0].outside_b[0] = fp32_is_negative(y[1]);
      item_next[0].outside_a[1] = fp32_is_negative(y[2]);
      item_next[0].outside_b[1] = fp32_is_negative(y[3]);
      item_next[0].outside_a[2] = fp32_is_negative(y[4]);
      item_next[0].outside_b[2] = fp32_is_negative(y[5]);
      item_next[0].outside_a[4] = fp32_is_negative(za);
      item_next[0].outside_b[4] = fp32_is_negative(zb);
    end
    if (phase_hot[5]) begin
      item_next[0].outside_a[3] = fp32_is_negative(y[0]);
      item_next[0].outside_b[3] = fp32_is_negative(y[1]);
      item_next[0].outside_a[5] = fp32_is_negative(y[2]);
      item_next[0].outside_b[5] = fp32_is_negative(y[3]);
    end
    if (phase_hot[6]) begin
      item_next[0].clip_cull = item[0].clip_cull | ((item[0].outside_a & item[0].outside_b) != 6'd0);
      item_next[0].start_clipped = item[0].outside_a != 6'd0;
      item_next[0].end_clipped = item[0].outside_b != 6'd0;
    end

    // clip parameters and the clipped end points of stage 1
    if (parameter_nan | order_cull) begin
      item_next[1].clip_cull = 1'b1;
    end
    if (phase_hot[8] && (fp32_is_nan(y[3]) || fp32_is_nan(y[4]))) begin
      item_next[1].screen_b = 1'b0;
    end
    if (phase_hot[12]) begin
      if (!fp32_is_positive(y[6])) begin
        item_next[1].clip_cull = 1'b1;
        item_next[1].point_cull = 1'b1;
      end
      if (!fp32_is_positive(y[4])) begin
        item_next[1].clip_cull = 1'b1;
      end
    end

    // projections of stage 2
    if (phase_hot[1] && (fp32_is_nan(y[0]) || fp32_is_nan(y[2]))) begin
      item_next[2].screen_a = 1'b0;
    end
    if (phase_hot[9] && !fp32_is_positive(c2.point_size)) begin
      item_next[2].point_cull = 1'b1;
    end
    if (phase_hot[10] || phase_hot[11]) begin
      if (fp32_is_nan(phase_hot[10] ? y[6] : y[3])) begin
        item_next[2].clip_cull = 1'b1;
        item_next[2].point_cull = 1'b1;
      end
      if (fp32_is_nan(phase_hot[10] ? y[4] : y[1])) begin
        item_next[2].clip_cull = 1'b1;
      end
    end

    // depths, band and snapped differences of stage 3
    if (phase_hot[1]) begin
      if (fp32_is_nan(y[5])) begin
        item_next[3].clip_cull = 1'b1;
        item_next[3].point_cull = 1'b1;
      end
      if (fp32_is_nan(y[4]) && !point3) begin
        item_next[3].clip_cull = 1'b1;
      end
    end
    if ((phase_hot[2] || phase_hot[3] || phase_hot[4] || phase_hot[5]) && point3) begin
      item_next[3].point_cull = item_next[3].point_cull | band_cull;
      item_next[3].point_clipped = item[3].point_clipped | band_clipped;
    end
    if (phase_hot[2]) begin
      item_next[3].zero_length = zero_length;
      item_next[3].x_major = x_major;
    end
  end

  // Only the valid bits take the reset. Each stage takes its shift from a
  // register of its own, because one decode would drive every descriptor bit.
  (* dont_touch *) logic [STAGES-1:0] shift;

  always_ff @(posedge clk) begin
    shift <= {STAGES{phase_hot_next[13]}};
  end

  always_ff @(posedge clk) begin
    item[0] <= shift[0] ? dispatched : item_next[0];
    for (int s = 1; s < STAGES; s++) begin
      item[s] <= shift[s] ? item_next[s-1] : item_next[s];
    end

    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        item[s].valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Quad sources of the last stage
  // ==========================================================================

  // Controls of the quad are registered as the item enters the last stage,
  // with the configuration fields that its attributes carry. The point flag
  // has a copy for the attributes, and the choices of the side offset have
  // one for each axis.
  logic        quad_cull_late;
  logic        quad_point_late;
  logic        antialiased_late;
  logic [1:0]  cap_late;
  logic [15:0] pattern_late;
  logic [7:0]  repeat_late;
  logic        stipple_late;
  logic        first_late;
  logic        start_clipped_late;
  logic        end_clipped_late;
  logic        point_clipped_late;
  logic [6:0]  slot_late;
  (* dont_touch *) logic attributes_point;
  (* dont_touch *) logic [1:0] side_point;
  (* dont_touch *) logic [1:0] side_antialiased;
  (* dont_touch *) logic [1:0] side_x_major;
  tile_item_t  entering_last;

  assign entering_last = item[4];

  always_ff @(posedge phase_clk[13]) begin
    quad_cull_late <= entering_last.point ? (entering_last.input_cull | entering_last.point_cull) :
                      (entering_last.input_cull | entering_last.clip_cull | entering_last.zero_length);
    quad_point_late <= entering_last.point;
    attributes_point <= entering_last.point;
    side_point <= {2{entering_last.point}};
    side_antialiased <= {2{antialiased4}};
    side_x_major <= {2{entering_last.x_major}};
    antialiased_late <= antialiased4;
    cap_late <= (~c4.aa_enable | (c4.cap_mode == 2'd3)) ? 2'd0 : c4.cap_mode;
    pattern_late <= c4.stipple_pattern;
    repeat_late <= c4.stipple_repeat;
    stipple_late <= c4.stipple_enable;
    first_late <= entering_last.first;
    start_clipped_late <= entering_last.start_clipped;
    end_clipped_late <= entering_last.end_clipped;
    point_clipped_late <= entering_last.point_clipped;
    slot_late <= entering_last.slot;
  end

  // The side offset of the last stage is chosen as it is written: O for
  // antialiased lines, the normal (0, H) or (H, 0) for aliased ones, and zero
  // for points.
  always_ff @(posedge phase_clk[0]) begin
    if (side_point[0]) begin
      offset_side_x <= 26'd0;
    end
    else if (side_antialiased[0]) begin
      offset_side_x <= {fix_magnitude[0], fix_negative[0], fix_carry[0]};
    end
    else begin
      offset_side_x <= side_x_major[0] ? 26'd0 : {half_width_late, 2'b00};
    end

    if (side_point[1]) begin
      offset_side_y <= 26'd0;
    end
    else if (side_antialiased[1]) begin
      offset_side_y <= {fix_magnitude[1], fix_negative[1], fix_carry[1]};
    end
    else begin
      offset_side_y <= side_x_major[1] ? {half_width_late, 2'b00} : 26'd0;
    end
  end

  logic [95:0] attributes;
  assign assemble = item[5].valid & (phase == ASSEMBLY_PHASE);
  assign quad_slot = slot_late;
  assign quad_point = quad_point_late;
  assign quad_cull = quad_cull_late;
  assign quad_start_x = start_partial_x;
  assign quad_start_y = start_partial_y;
  assign quad_end_x = end_partial_x;
  assign quad_end_y = end_partial_y;
  assign quad_depth_start = depth_start_last;
  assign quad_depth_end = depth_end_last;

  assign quad_offset_x = offset_side_x;
  assign quad_offset_y = offset_side_y;

  always_comb begin
    attributes = '0;
    if (attributes_point) begin
      attributes[1:0] = 2'd2;
      attributes[5] = point_clipped_late;
      attributes[39:8] = late_low;
      attributes[71:40] = late_high;
    end
    else begin
      attributes[1:0] = {1'b0, antialiased_late};
      attributes[3:2] = cap_late;
      attributes[4] = first_late;
      attributes[5] = start_clipped_late;
      attributes[6] = end_clipped_late;
      attributes[27:8] = late_low[19:0];
      attributes[43:28] = pattern_late;
      attributes[51:44] = repeat_late;
      attributes[52] = stipple_late;
      if (antialiased_late) begin
        attributes[71:56] = late_high[31:16];
        attributes[95:72] = cover_length;
      end
    end
  end

  assign quad_attributes = attributes;

endmodule
