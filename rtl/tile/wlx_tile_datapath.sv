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
  output logic [1:0]   bank_in_use,
  output logic         assemble,
  output logic [287:0] corners,
  output logic [95:0]  attributes,
  output logic         quad_cull,
  output logic [6:0]   quad_slot
);

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // Every item enters at phase 0 and moves one stage on every fourteen cycles. An item
  // that finds the lane idle starts at once, because an idle lane rests at the last phase.
  logic [3:0]   phase;
  tile_item_t   item [STAGES];
  tile_item_t   item_next [STAGES];
  tile_config_t stage_config [STAGES];
  logic         any_valid;

  always_comb begin
    any_valid = 1'b0;
    bank_in_use = 2'b00;
    for (int s = 0; s < STAGES; s++) begin
      any_valid = any_valid | item[s].valid;
      if (item[s].valid) begin
        bank_in_use[item[s].bank] = 1'b1;
      end
      stage_config[s] = item[s].bank ? bank1 : bank0;
    end
  end

  assign busy = any_valid;
  assign dispatch_ready = phase == LAST_PHASE;

  // The operand selects use a one-hot copy of the phase, so that no decoder sits in
  // front of the multiply-add inputs.
  logic [13:0] phase_hot;
  logic [3:0]  phase_next;

  always_comb begin
    if (phase == LAST_PHASE) begin
      phase_next = (dispatch | item[0].valid | item[1].valid | item[2].valid | item[3].valid |
                    item[4].valid) ? 4'd0 : LAST_PHASE;
    end
    else begin
      phase_next = phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_hot <= 14'b10_0000_0000_0000;
    end
    else begin
      phase_hot <= 14'd1 << phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= LAST_PHASE;
    end
    else begin
      phase <= phase_next;
    end
  end

  // Registers that are written on one phase sit behind that phase's clock gate, which
  // replaces their hold multiplexers. The enables carry reset, as every gate here does.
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
  // Dispatch registers
  // ==========================================================================

  logic [31:0] va_x;
  logic [31:0] va_y;
  logic [31:0] va_z;
  logic [31:0] va_w;
  logic [31:0] vb_x;
  logic [31:0] vb_y;
  logic [31:0] vb_z;
  logic [31:0] vb_w;
  logic [31:0] a2_x;
  logic [31:0] a2_y;
  logic [31:0] a2_z;
  logic [31:0] a2_w;
  logic [31:0] b2_x;
  logic [31:0] b2_y;
  logic [31:0] b2_z;
  logic [31:0] b2_w;

  always_ff @(posedge dispatch_clk) begin
    {va_w, va_z, va_y, va_x} <= dispatch_a;
    {vb_w, vb_z, vb_y, vb_x} <= dispatch_b;
  end

  always_ff @(posedge phase_clk[13]) begin
    {a2_w, a2_z, a2_y, a2_x} <= {va_w, va_z, va_y, va_x};
    {b2_w, b2_z, b2_y, b2_x} <= {vb_w, vb_z, vb_y, vb_x};
  end

  // ==========================================================================
  // Multiply-add units
  // ==========================================================================

  // A unit result is valid four cycles after its operands are presented, and the
  // schedule below is laid out for exactly that delay.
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

  typedef struct packed {
    logic        special;
    logic [31:0] value;
  } seed_t;

  logic [31:0] seed_in [UNITS];
  logic [31:0] seed_x0 [UNITS];
  logic        seed_special [UNITS];
  logic [31:0] seed_special_y [UNITS];
  seed_t       seed_now [UNITS];

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      seed_in[u] = y[u];
    end
    if (phase == 4'd7) begin
      seed_in[0] = stage_config[3].point_size;
    end
    seed_in[1] = (phase == 4'd2) ? va_w : vb_w;
  end

  for (genvar u = 0; u < UNITS; u++) begin : seeds
    wlx_recip_seed u_seed (
      .d         (seed_in[u]),
      .x0        (seed_x0[u]),
      .special   (seed_special[u]),
      .special_y (seed_special_y[u])
    );

    assign seed_now[u] = '{special: seed_special[u],
                           value: seed_special[u] ? seed_special_y[u] : seed_x0[u]};
  end

  // reciprocal square root seed on unit 6
  logic [31:0] root_x0;
  logic        root_special;
  logic [31:0] root_special_y;

  wlx_rsqrt_seed u_root_seed (
    .d         (y[6]),
    .x0        (root_x0),
    .special   (root_special),
    .special_y (root_special_y)
  );

  // seed registers, named by the phase that writes them
  seed_t       seed0_p7;
  seed_t       seed0_p8;
  seed_t       seed0_p9;
  seed_t       seed1_p2;
  seed_t       seed1_p3;
  seed_t       seed2_p8;
  seed_t       seed2_p9;
  seed_t       seed3_p13;
  seed_t       seed4_p9;
  seed_t       seed5_p13;
  seed_t       seed6_p6;
  logic [31:0] root_x0_q;
  logic [31:0] root_half_q;
  logic        root_special_q;
  logic [31:0] root_special_y_q;

  always_ff @(posedge phase_clk[2]) begin
    seed1_p2 <= seed_now[1];
  end

  always_ff @(posedge phase_clk[3]) begin
    seed1_p3 <= seed_now[1];
  end

  always_ff @(posedge phase_clk[6]) begin
    seed6_p6 <= seed_now[6];
  end

  always_ff @(posedge phase_clk[7]) begin
    seed0_p7 <= seed_now[0];
  end

  always_ff @(posedge phase_clk[8]) begin
    seed0_p8 <= seed_now[0];
    seed2_p8 <= seed_now[2];
  end

  always_ff @(posedge phase_clk[9]) begin
    seed0_p9 <= seed_now[0];
    seed2_p9 <= seed_now[2];
    seed4_p9 <= seed_now[4];
    root_x0_q <= root_x0;
    root_half_q <= fp32_half(root_x0);
    root_special_q <= root_special;
    root_special_y_q <= root_special_y;
  end

  always_ff @(posedge phase_clk[13]) begin
    seed3_p13 <= seed_now[3];
    seed5_p13 <= seed_now[5];
  end

  // reciprocal error step
  function automatic logic [95:0] recip_error(input logic [31:0] d, input logic [31:0] x0);
    return {fp32_neg(d), x0, FP32_ONE};
  endfunction

  // reciprocal refinement step
  function automatic logic [95:0] recip_refine(input seed_t seed, input logic [31:0] error);
    if (seed.special) begin
      return {seed.value, FP32_ONE, FP32_NEGATIVE_ZERO};
    end
    return {seed.value, error, seed.value};
  endfunction

  function automatic logic [95:0] multiply(input logic [31:0] left, input logic [31:0] right);
    return {left, right, FP32_NEGATIVE_ZERO};
  endfunction

  function automatic logic [95:0] subtract(input logic [31:0] left, input logic [31:0] right);
    return {left, FP32_ONE, fp32_neg(right)};
  endfunction

  function automatic logic [95:0] add(input logic [31:0] left, input logic [31:0] right);
    return {left, FP32_ONE, right};
  endfunction

  // ==========================================================================
  // Conversions on unit results
  // ==========================================================================

  logic [23:0] y_fix [UNITS];
  logic [23:0] y_depth;
  logic [15:0] texture_unorm [4];

  for (genvar u = 0; u < UNITS; u++) begin : fix
    wlx_to_fix u_fix (
      .a (y[u]),
      .y (y_fix[u])
    );
  end

  // Texture products are registered first and converted while the quad is assembled.
  logic [31:0] texture_product [4];

  for (genvar k = 0; k < 4; k++) begin : texture
    wlx_to_unorm #(.WIDTH(16)) u_unorm (
      .a (texture_product[k]),
      .y (texture_unorm[k])
    );
  end

  // Depths are registered as they leave unit 5 and converted one after the other.
  logic [31:0] depth_start_raw;
  logic [31:0] depth_end_raw;

  wlx_to_unorm #(.WIDTH(24)) u_depth (
    .a (phase_hot[10] ? depth_start_raw : depth_end_raw),
    .y (y_depth)
  );

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  // stage 0
  logic [31:0] distance_left_a;
  logic [31:0] distance_top_a;
  logic [31:0] distance_right_a;
  logic [31:0] distance_far_a;
  logic [31:0] distance_bottom_a;
  logic [5:0]  outside_a;
  logic [5:0]  outside_b;
  logic [2:0]  outside_a_early;
  logic [2:0]  outside_b_early;
  logic [2:0]  outside_a_late;
  logic [2:0]  outside_b_late;
  logic [31:0] project_x_a;
  logic [31:0] project_y_a;
  logic [31:0] project_x_b;
  logic [31:0] project_y_b;
  logic [31:0] reciprocal_a;
  logic [31:0] reciprocal_b;

  // stage 1
  logic [5:0]      outside_a1;
  logic [5:0]      outside_b1;
  logic [31:0]     reciprocal_far;
  clip_candidate_t near_in;
  clip_candidate_t near_out;
  clip_candidate_t pair_in_1;
  clip_candidate_t pair_out_1;
  clip_candidate_t pair_in_2;
  clip_candidate_t pair_out_2;
  clip_candidate_t sum_in_1;
  clip_candidate_t sum_out_1;
  clip_candidate_t final_in;
  clip_candidate_t final_out;
  logic [31:0]     t_in_q;
  logic [31:0]     t_out_q;
  logic [31:0]     delta_x;
  logic [31:0]     delta_y;
  logic [31:0]     delta_z;
  logic [31:0]     delta_w;
  logic [23:0]     screen_a_x;
  logic [23:0]     screen_a_y;
  logic [23:0]     screen_b_x;
  logic [23:0]     screen_b_y;

  // stage 2
  logic [23:0] screen_a_x2;
  logic [23:0] screen_a_y2;
  logic [23:0] screen_b_x2;
  logic [23:0] screen_b_y2;
  logic [31:0] start_y;
  logic [31:0] start_z;
  logic [31:0] end_y;
  logic [31:0] end_z;
  logic [31:0] scaled_start_x;
  logic [31:0] scaled_start_y;
  logic [31:0] scaled_start_z;
  logic [31:0] scaled_end_x;
  logic [31:0] scaled_end_y;
  logic [31:0] scaled_end_z;
  logic [31:0] reciprocal_start;
  logic [31:0] reciprocal_end;
  logic [23:0] start_fix_x;
  logic [23:0] start_fix_y;
  logic [23:0] end_fix_x;
  logic [23:0] end_fix_y;
  logic [31:0] point_x;
  logic [31:0] point_y;
  logic [31:0] band_low_y;
  logic [23:0] band_low_y_fix;
  logic [31:0] x_low;
  logic [31:0] x_high;
  logic [23:0] x_low_fix;
  logic [23:0] x_high_fix;
  logic [31:0] y_low;
  logic [31:0] y_high;
  logic [23:0] y_low_fix;
  logic [23:0] y_high_fix;
  logic signed [24:0] delta_fix_x;
  logic signed [24:0] delta_fix_y;
  logic [23:0] magnitude_x;
  logic [23:0] magnitude_y;
  logic        diamond_start;
  logic        diamond_end;
  logic [23:0] length_start_x;
  logic [23:0] length_start_y;
  logic [23:0] length_end_x;
  logic [23:0] length_end_y;
  logic [23:0] length_cull_x;
  logic [23:0] length_cull_y;

  // stage 3
  logic [31:0] float_x;
  logic [31:0] float_y;
  logic [23:0] snap_start_x;
  logic [23:0] snap_start_y;
  logic [23:0] snap_end_x;
  logic [23:0] snap_end_y;
  logic [23:0] snap_magnitude_x;
  logic [23:0] snap_magnitude_y;
  logic [23:0] stipple_length_count;
  logic [23:0] stipple_length_end;
  logic [23:0] stipple_length_cull;
  logic [31:0] length_squared;
  logic [31:0] ramp;
  logic [23:0] depth_start;
  logic [23:0] depth_end;
  logic [31:0] point_left;
  logic [31:0] point_right;
  logic [31:0] point_bottom;
  logic [23:0] point_left_fix;
  logic [23:0] point_right_fix;
  logic [23:0] point_bottom_fix;
  logic [31:0] clip_left;
  logic [31:0] clip_right;
  logic [31:0] clip_bottom;
  logic [31:0] clip_top;
  logic [23:0] corner_left;
  logic [23:0] corner_right;
  logic [23:0] corner_bottom;
  logic [23:0] corner_top;
  logic [19:0] stipple_count;
  logic [19:0] stipple_carry;

  // stage 4
  logic [23:0] late_start_x;
  logic [23:0] late_start_y;
  logic [23:0] late_end_x;
  logic [23:0] late_end_y;
  logic [23:0] late_depth_start;
  logic [23:0] late_depth_end;
  logic [19:0] late_count;
  logic [31:0] late_float_x;
  logic [31:0] late_float_y;
  logic [15:0] cover_width;
  logic [31:0] texture_left;
  logic [31:0] texture_right;
  logic [31:0] texture_bottom;
  logic [31:0] texture_top;

  // stage 5
  logic [23:0] out_start_x;
  logic [23:0] out_start_y;
  logic [23:0] out_end_x;
  logic [23:0] out_end_y;
  logic [23:0] out_depth_start;
  logic [23:0] out_depth_end;
  logic [19:0] out_count;
  logic [23:0] offset_x;
  logic [23:0] offset_y;
  logic [23:0] extend_x;
  logic [23:0] extend_y;
  logic [23:0] cover_length;

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  // Each unit and phase belongs to one stage, so the item in that stage picks the
  // operation. A stage without an item computes values that nothing reads. The table
  // gives the segment operation and its offset from the item start, with the point
  // operation after a slash where it differs.
  //
  // phase  unit 0       unit 1     unit 2       unit 3      unit 4       unit 5      unit 6
  //   0    dLA 0        dLB 0      dRA 0        dRB 0       pxE 28       pxS 28      tN 14
  //   1    dTA 1        dTB 1      dFA 1        dFB 1       dBA 1        dBB 1       fy2/left 43
  //   2    tL 16        peA 2      tR 16        dw 16       pyE 30       pyS 30      dz 2
  //   3    tT 17        peB 3      dx 17        rE 31       tB 17        rS 31       rl/st 59
  //   4    pdL 4        tF 18      pdR 4        dy 18       pzE 32       pzS 32      dz 18
  //   5    pdT 5        pxA 5      pdF 5        -/right 47  pdB 5        ZS 47       len2/bottom 47
  //   6    -/gl 34      prA 6      -/gh 34      -           pXB 20       ZE/top 48   eN 6
  //   7    a/eps 49     prB 7      lrl/rps 63   XE/yl 35    ke 63        XS 35       ka 63
  //   8    eL 8         pyA 8      eR 8         YE/yh 36    pYB 22       YS 36       -
  //   9    eT 9         pxB 9      eF 9         we 23       eB 9         ws 23       trs 51
  //  10    -            pyB 10     -            xe 24       -            xs 24       rN 10
  //  11    Oy/s0 67     Dy/s1 67   L 67         ye 25       Dx/t0 67     ys 25       Ox/t1 67
  //  12    rL 12        pXA 12     rR 12        ze 26       W/sl 54      zs 26       -/sr 54
  //  13    rT 13        pYA 13     rF 13        eE 27       rB 13        eS 27       u/sb 55
  tile_config_t c0;
  tile_config_t c1;
  tile_config_t c2;
  tile_config_t c3;
  tile_config_t c4;
  logic [31:0]  extension;
  logic [31:0]  point_half;
  logic         point3;
  logic         point4;

  assign c0 = stage_config[0];
  assign c1 = stage_config[1];
  assign c2 = stage_config[2];
  assign c3 = stage_config[3];
  assign c4 = stage_config[4];
  logic [31:0] ramp_half;

  // Halves of the sizes are registered at the start of stage 3, ahead of their use.
  always_ff @(posedge phase_clk[0]) begin
    point_half <= fp32_half(c3.point_size);
    ramp_half <= fp32_half(c3.line_width);
  end
  assign point3 = item[3].point;
  assign point4 = item[4].point;
  assign extension = ((c4.cap_mode == 2'd1) || (c4.cap_mode == 2'd2)) ? ramp : FP32_HALF;

  // clip parameters of the two ends
  logic [31:0] start_t;
  logic [31:0] end_t;
  logic        start_clip1;
  logic        end_clip1;

  assign start_clip1 = item[1].start_clipped & ~item[1].point;
  assign end_clip1 = item[1].end_clipped & ~item[1].point;
  assign start_t = start_clip1 ? t_in_q : FP32_POSITIVE_ZERO;
  assign end_t = end_clip1 ? t_out_q : FP32_POSITIVE_ZERO;

  // unit 0 operands
  always_comb begin
    {unit_a[0], unit_b[0], unit_c[0]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    unique case (1'b1)
      phase_hot[0]: {unit_a[0], unit_b[0], unit_c[0]} = {c0.guard_x, va_w, va_x};
      phase_hot[1]: {unit_a[0], unit_b[0], unit_c[0]} = {c0.guard_y, va_w, fp32_neg(va_y)};
      phase_hot[2]: {unit_a[0], unit_b[0], unit_c[0]} = multiply(distance_left_a, y[0]);
      phase_hot[3]: {unit_a[0], unit_b[0], unit_c[0]} = multiply(distance_top_a, y[0]);
      phase_hot[4]: {unit_a[0], unit_b[0], unit_c[0]} = subtract(y[0], y[1]);
      phase_hot[5]: {unit_a[0], unit_b[0], unit_c[0]} = subtract(y[0], y[1]);
      phase_hot[6]: {unit_a[0], unit_b[0], unit_c[0]} = {fp32_neg(c2.guard_x), c2.vp_scale_x, c2.vp_offset_x};
      phase_hot[7]: begin
        if (point3) begin
          {unit_a[0], unit_b[0], unit_c[0]} = recip_error(c3.point_size, seed_now[0].value);
        end
        else begin
          {unit_a[0], unit_b[0], unit_c[0]} = add(ramp_half, FP32_HALF);
        end
      end
      phase_hot[8]: {unit_a[0], unit_b[0], unit_c[0]} = recip_error(y[0], seed_now[0].value);
      phase_hot[9]: {unit_a[0], unit_b[0], unit_c[0]} = recip_error(y[0], seed_now[0].value);
      phase_hot[11]: begin
        if (point4) begin
          {unit_a[0], unit_b[0], unit_c[0]} = multiply(texture_left, y[2]);
        end
        else begin
          {unit_a[0], unit_b[0], unit_c[0]} = multiply(late_float_x, y[6]);
        end
      end
      phase_hot[12]: {unit_a[0], unit_b[0], unit_c[0]} = recip_refine(seed0_p8, y[0]);
      phase_hot[13]: {unit_a[0], unit_b[0], unit_c[0]} = recip_refine(seed0_p9, y[0]);
      default: begin
      end
    endcase
  end

  // unit 1 operands
  always_comb begin
    {unit_a[1], unit_b[1], unit_c[1]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    unique case (1'b1)
      phase_hot[0]: {unit_a[1], unit_b[1], unit_c[1]} = {c0.guard_x, vb_w, vb_x};
      phase_hot[1]: {unit_a[1], unit_b[1], unit_c[1]} = {c0.guard_y, vb_w, fp32_neg(vb_y)};
      phase_hot[2]: {unit_a[1], unit_b[1], unit_c[1]} = recip_error(va_w, seed_now[1].value);
      phase_hot[3]: {unit_a[1], unit_b[1], unit_c[1]} = recip_error(vb_w, seed_now[1].value);
      phase_hot[4]: {unit_a[1], unit_b[1], unit_c[1]} = multiply(distance_far_a, reciprocal_far);
      phase_hot[5]: {unit_a[1], unit_b[1], unit_c[1]} = multiply(va_x, c0.vp_scale_x);
      phase_hot[6]: {unit_a[1], unit_b[1], unit_c[1]} = recip_refine(seed1_p2, y[1]);
      phase_hot[7]: {unit_a[1], unit_b[1], unit_c[1]} = recip_refine(seed1_p3, y[1]);
      phase_hot[8]: {unit_a[1], unit_b[1], unit_c[1]} = multiply(va_y, c0.vp_scale_y);
      phase_hot[9]: {unit_a[1], unit_b[1], unit_c[1]} = multiply(vb_x, c0.vp_scale_x);
      phase_hot[10]: {unit_a[1], unit_b[1], unit_c[1]} = multiply(vb_y, c0.vp_scale_y);
      phase_hot[11]: begin
        if (point4) begin
          {unit_a[1], unit_b[1], unit_c[1]} = multiply(texture_right, y[2]);
        end
        else begin
          {unit_a[1], unit_b[1], unit_c[1]} = multiply(late_float_y, y[4]);
        end
      end
      phase_hot[12]: {unit_a[1], unit_b[1], unit_c[1]} = {project_x_a, reciprocal_a, c0.vp_offset_x};
      phase_hot[13]: {unit_a[1], unit_b[1], unit_c[1]} = {project_y_a, reciprocal_a, c0.vp_offset_y};
      default: begin
      end
    endcase
  end

  // unit 2 operands
  always_comb begin
    {unit_a[2], unit_b[2], unit_c[2]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    unique case (1'b1)
      phase_hot[0]: {unit_a[2], unit_b[2], unit_c[2]} = {c0.guard_x, va_w, fp32_neg(va_x)};
      phase_hot[1]: {unit_a[2], unit_b[2], unit_c[2]} = subtract(va_w, va_z);
      phase_hot[2]: {unit_a[2], unit_b[2], unit_c[2]} = multiply(distance_right_a, y[2]);
      phase_hot[3]: {unit_a[2], unit_b[2], unit_c[2]} = subtract(b2_x, a2_x);
      phase_hot[4]: {unit_a[2], unit_b[2], unit_c[2]} = subtract(y[2], y[3]);
      phase_hot[5]: {unit_a[2], unit_b[2], unit_c[2]} = subtract(y[2], y[3]);
      phase_hot[6]: {unit_a[2], unit_b[2], unit_c[2]} = {c2.guard_x, c2.vp_scale_x, c2.vp_offset_x};
      phase_hot[7]: begin
        if (point4) begin
          {unit_a[2], unit_b[2], unit_c[2]} = recip_refine(seed0_p7, ramp);
        end
        else begin
          {unit_a[2], unit_b[2], unit_c[2]} = multiply(length_squared, y[6]);
        end
      end
      phase_hot[8]: {unit_a[2], unit_b[2], unit_c[2]} = recip_error(y[2], seed_now[2].value);
      phase_hot[9]: {unit_a[2], unit_b[2], unit_c[2]} = recip_error(y[2], seed_now[2].value);
      phase_hot[11]: {unit_a[2], unit_b[2], unit_c[2]} = {extension, TWO, y[2]};
      phase_hot[12]: {unit_a[2], unit_b[2], unit_c[2]} = recip_refine(seed2_p8, y[2]);
      phase_hot[13]: {unit_a[2], unit_b[2], unit_c[2]} = recip_refine(seed2_p9, y[2]);
      default: begin
      end
    endcase
  end

  // unit 3 operands
  always_comb begin
    {unit_a[3], unit_b[3], unit_c[3]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    unique case (1'b1)
      phase_hot[0]: {unit_a[3], unit_b[3], unit_c[3]} = {c0.guard_x, vb_w, fp32_neg(vb_x)};
      phase_hot[1]: {unit_a[3], unit_b[3], unit_c[3]} = subtract(vb_w, vb_z);
      phase_hot[2]: {unit_a[3], unit_b[3], unit_c[3]} = subtract(b2_w, a2_w);
      phase_hot[3]: {unit_a[3], unit_b[3], unit_c[3]} = recip_refine(seed3_p13, y[3]);
      phase_hot[4]: {unit_a[3], unit_b[3], unit_c[3]} = subtract(b2_y, a2_y);
      phase_hot[5]: {unit_a[3], unit_b[3], unit_c[3]} = add(point_x, point_half);
      phase_hot[7]: begin
        if (item[2].point) begin
          {unit_a[3], unit_b[3], unit_c[3]} = {fp32_neg(c2.guard_y), c2.vp_scale_y, c2.vp_offset_y};
        end
        else begin
          {unit_a[3], unit_b[3], unit_c[3]} = {scaled_end_x, y[3], c2.vp_offset_x};
        end
      end
      phase_hot[8]: begin
        if (item[2].point) begin
          {unit_a[3], unit_b[3], unit_c[3]} = {c2.guard_y, c2.vp_scale_y, c2.vp_offset_y};
        end
        else begin
          {unit_a[3], unit_b[3], unit_c[3]} = {scaled_end_y, reciprocal_end, c2.vp_offset_y};
        end
      end
      phase_hot[9]: {unit_a[3], unit_b[3], unit_c[3]} = {end_t, delta_w, end_clip1 ? a2_w : b2_w};
      phase_hot[10]: {unit_a[3], unit_b[3], unit_c[3]} = {end_t, delta_x, end_clip1 ? a2_x : b2_x};
      phase_hot[11]: {unit_a[3], unit_b[3], unit_c[3]} = {end_t, delta_y, end_clip1 ? a2_y : b2_y};
      phase_hot[12]: {unit_a[3], unit_b[3], unit_c[3]} = {end_t, delta_z, end_clip1 ? a2_z : b2_z};
      phase_hot[13]: {unit_a[3], unit_b[3], unit_c[3]} = recip_error(y[3], seed_now[3].value);
      default: begin
      end
    endcase
  end

  // unit 4 operands
  always_comb begin
    {unit_a[4], unit_b[4], unit_c[4]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    unique case (1'b1)
      phase_hot[0]: {unit_a[4], unit_b[4], unit_c[4]} = multiply(y[3], c2.vp_scale_x);
      phase_hot[1]: {unit_a[4], unit_b[4], unit_c[4]} = {c0.guard_y, va_w, va_y};
      phase_hot[2]: {unit_a[4], unit_b[4], unit_c[4]} = multiply(end_y, c2.vp_scale_y);
      phase_hot[3]: {unit_a[4], unit_b[4], unit_c[4]} = multiply(distance_bottom_a, y[4]);
      phase_hot[4]: {unit_a[4], unit_b[4], unit_c[4]} = multiply(end_z, c2.vp_scale_z);
      phase_hot[5]: {unit_a[4], unit_b[4], unit_c[4]} = subtract(y[4], y[5]);
      phase_hot[6]: {unit_a[4], unit_b[4], unit_c[4]} = {project_x_b, reciprocal_b, c1.vp_offset_x};
      phase_hot[7]: {unit_a[4], unit_b[4], unit_c[4]} = multiply(extension, y[6]);
      phase_hot[8]: {unit_a[4], unit_b[4], unit_c[4]} = {project_y_b, reciprocal_b, c1.vp_offset_y};
      phase_hot[9]: {unit_a[4], unit_b[4], unit_c[4]} = recip_error(y[4], seed_now[4].value);
      phase_hot[11]: begin
        if (point4) begin
          {unit_a[4], unit_b[4], unit_c[4]} = multiply(texture_bottom, y[2]);
        end
        else begin
          {unit_a[4], unit_b[4], unit_c[4]} = multiply(late_float_x, y[4]);
        end
      end
      phase_hot[12]: begin
        if (point3) begin
          {unit_a[4], unit_b[4], unit_c[4]} = subtract(clip_left, point_left);
        end
        else begin
          {unit_a[4], unit_b[4], unit_c[4]} = add(ramp, ramp);
        end
      end
      phase_hot[13]: {unit_a[4], unit_b[4], unit_c[4]} = recip_refine(seed4_p9, y[4]);
      default: begin
      end
    endcase
  end

  // unit 5 operands
  always_comb begin
    {unit_a[5], unit_b[5], unit_c[5]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    unique case (1'b1)
      phase_hot[0]: {unit_a[5], unit_b[5], unit_c[5]} = multiply(y[5], c2.vp_scale_x);
      phase_hot[1]: {unit_a[5], unit_b[5], unit_c[5]} = {c0.guard_y, vb_w, vb_y};
      phase_hot[2]: {unit_a[5], unit_b[5], unit_c[5]} = multiply(start_y, c2.vp_scale_y);
      phase_hot[3]: {unit_a[5], unit_b[5], unit_c[5]} = recip_refine(seed5_p13, y[5]);
      phase_hot[4]: {unit_a[5], unit_b[5], unit_c[5]} = multiply(start_z, c2.vp_scale_z);
      phase_hot[5]: {unit_a[5], unit_b[5], unit_c[5]} = {scaled_start_z, reciprocal_start, c3.vp_offset_z};
      phase_hot[6]: begin
        if (point3) begin
          {unit_a[5], unit_b[5], unit_c[5]} = add(point_y, point_half);
        end
        else begin
          {unit_a[5], unit_b[5], unit_c[5]} = {scaled_end_z, reciprocal_end, c3.vp_offset_z};
        end
      end
      phase_hot[7]: {unit_a[5], unit_b[5], unit_c[5]} = {scaled_start_x, y[5], c2.vp_offset_x};
      phase_hot[8]: {unit_a[5], unit_b[5], unit_c[5]} = {scaled_start_y, reciprocal_start, c2.vp_offset_y};
      phase_hot[9]: {unit_a[5], unit_b[5], unit_c[5]} = {start_t, delta_w, a2_w};
      phase_hot[10]: {unit_a[5], unit_b[5], unit_c[5]} = {start_t, delta_x, a2_x};
      phase_hot[11]: {unit_a[5], unit_b[5], unit_c[5]} = {start_t, delta_y, a2_y};
      phase_hot[12]: {unit_a[5], unit_b[5], unit_c[5]} = {start_t, delta_z, a2_z};
      phase_hot[13]: {unit_a[5], unit_b[5], unit_c[5]} = recip_error(y[5], seed_now[5].value);
      default: begin
      end
    endcase
  end

  // unit 6 operands
  always_comb begin
    {unit_a[6], unit_b[6], unit_c[6]} = multiply(FP32_POSITIVE_ZERO, FP32_POSITIVE_ZERO);
    unique case (1'b1)
      phase_hot[0]: {unit_a[6], unit_b[6], unit_c[6]} = multiply(fp32_neg(a2_z), y[6]);
      phase_hot[1]: begin
        if (point3) begin
          {unit_a[6], unit_b[6], unit_c[6]} = subtract(point_x, point_half);
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = multiply(float_y, float_y);
        end
      end
      phase_hot[2]: {unit_a[6], unit_b[6], unit_c[6]} = subtract(vb_z, va_z);
      phase_hot[3]: begin
        if (point4) begin
          {unit_a[6], unit_b[6], unit_c[6]} = subtract(clip_top, point_bottom);
        end
        else if (root_special_q) begin
          {unit_a[6], unit_b[6], unit_c[6]} = {root_special_y_q, FP32_ONE, FP32_NEGATIVE_ZERO};
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = {root_half_q, y[6], root_x0_q};
        end
      end
      phase_hot[4]: {unit_a[6], unit_b[6], unit_c[6]} = subtract(b2_z, a2_z);
      phase_hot[5]: begin
        if (point3) begin
          {unit_a[6], unit_b[6], unit_c[6]} = subtract(point_y, point_half);
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = {float_x, float_x, y[6]};
        end
      end
      phase_hot[6]: {unit_a[6], unit_b[6], unit_c[6]} = recip_error(y[6], seed_now[6].value);
      phase_hot[7]: {unit_a[6], unit_b[6], unit_c[6]} = multiply(ramp, y[6]);
      phase_hot[9]: {unit_a[6], unit_b[6], unit_c[6]} = multiply(y[6], root_x0);
      phase_hot[10]: {unit_a[6], unit_b[6], unit_c[6]} = recip_refine(seed6_p6, y[6]);
      phase_hot[11]: begin
        if (point4) begin
          {unit_a[6], unit_b[6], unit_c[6]} = multiply(texture_top, y[2]);
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = multiply(fp32_neg(late_float_y), y[6]);
        end
      end
      phase_hot[12]: {unit_a[6], unit_b[6], unit_c[6]} = subtract(clip_right, point_left);
      phase_hot[13]: begin
        if (point3) begin
          {unit_a[6], unit_b[6], unit_c[6]} = subtract(clip_bottom, point_bottom);
        end
        else begin
          {unit_a[6], unit_b[6], unit_c[6]} = {y_neg[6], root_x0_q, FP32_ONE};
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Clip parameters
  // ==========================================================================

  localparam logic [2:0] ORDER_INITIAL = 3'd0;
  localparam logic [2:0] ORDER_LEFT = 3'd1;
  localparam logic [2:0] ORDER_RIGHT = 3'd2;
  localparam logic [2:0] ORDER_BOTTOM = 3'd3;
  localparam logic [2:0] ORDER_TOP = 3'd4;
  localparam logic [2:0] ORDER_NEAR = 3'd5;
  localparam logic [2:0] ORDER_FAR = 3'd6;

  function automatic clip_candidate_t candidate(input logic active, input logic [2:0] order,
                                                input logic [31:0] value);
    return '{active: active, order: order, value: value};
  endfunction

  assign final_in = clip_max3(sum_in_1, pair_in_2, candidate(outside_a1[5], ORDER_FAR, y[1]));
  assign final_out = clip_min3(sum_out_1, pair_out_2, candidate(outside_b1[5], ORDER_FAR, y[1]));

  // NaN parameters of active planes
  logic parameter_nan;

  always_comb begin
    parameter_nan = 1'b0;
    case (phase)
      4'd4: parameter_nan = (outside_a1[4] | outside_b1[4]) & fp32_is_nan(y[6]);
      4'd6: parameter_nan = ((outside_a1[0] | outside_b1[0]) & fp32_is_nan(y[0])) |
                            ((outside_a1[1] | outside_b1[1]) & fp32_is_nan(y[2]));
      4'd7: parameter_nan = ((outside_a1[2] | outside_b1[2]) & fp32_is_nan(y[4])) |
                            ((outside_a1[3] | outside_b1[3]) & fp32_is_nan(y[0]));
      4'd8: parameter_nan = (outside_a1[5] | outside_b1[5]) & fp32_is_nan(y[1]);
      default: begin
      end
    endcase
  end

  always_ff @(posedge phase_clk[4]) begin
    near_in <= clip_max(candidate(1'b1, ORDER_INITIAL, FP32_POSITIVE_ZERO),
                        candidate(outside_a1[4], ORDER_NEAR, y[6]));
    near_out <= clip_min(candidate(1'b1, ORDER_INITIAL, FP32_ONE),
                         candidate(outside_b1[4], ORDER_NEAR, y[6]));
  end

  always_ff @(posedge phase_clk[6]) begin
    pair_in_1 <= clip_max(candidate(outside_a1[0], ORDER_LEFT, y[0]),
                          candidate(outside_a1[1], ORDER_RIGHT, y[2]));
    pair_out_1 <= clip_min(candidate(outside_b1[0], ORDER_LEFT, y[0]),
                           candidate(outside_b1[1], ORDER_RIGHT, y[2]));
  end

  always_ff @(posedge phase_clk[7]) begin
    pair_in_2 <= clip_max(candidate(outside_a1[2], ORDER_BOTTOM, y[4]),
                          candidate(outside_a1[3], ORDER_TOP, y[0]));
    pair_out_2 <= clip_min(candidate(outside_b1[2], ORDER_BOTTOM, y[4]),
                           candidate(outside_b1[3], ORDER_TOP, y[0]));
    sum_in_1 <= clip_max(near_in, pair_in_1);
    sum_out_1 <= clip_min(near_out, pair_out_1);
  end

  always_ff @(posedge phase_clk[8]) begin
    t_in_q <= final_in.value;
    t_out_q <= final_out.value;
  end

  // ==========================================================================
  // Result capture
  // ==========================================================================

  // plane bits: 0 left, 1 right, 2 bottom, 3 top, 4 near, 5 far
  assign outside_a = {outside_a_late[2], outside_a_early[2], outside_a_late[1:0],
                      outside_a_early[1:0]};
  assign outside_b = {outside_b_late[2], outside_b_early[2], outside_b_late[1:0],
                      outside_b_early[1:0]};

  always_ff @(posedge phase_clk[0]) begin
    project_y_b <= y[1];
  end

  always_ff @(posedge phase_clk[2]) begin
    screen_a_x <= y_fix[1];
  end

  always_ff @(posedge phase_clk[3]) begin
    screen_a_y <= y_fix[1];
    reciprocal_far <= y[2];
  end

  always_ff @(posedge phase_clk[4]) begin
    distance_left_a <= y[0];
    distance_right_a <= y[2];
    outside_a_early <= {fp32_is_negative(va_z), fp32_is_negative(y[2]), fp32_is_negative(y[0])};
    outside_b_early <= {fp32_is_negative(vb_z), fp32_is_negative(y[3]), fp32_is_negative(y[1])};
    scaled_start_x <= y[5];
    scaled_end_x <= y[4];
  end

  always_ff @(posedge phase_clk[5]) begin
    distance_top_a <= y[0];
    distance_far_a <= y[2];
    distance_bottom_a <= y[4];
    outside_a_late <= {fp32_is_negative(y[2]), fp32_is_negative(y[0]), fp32_is_negative(y[4])};
    outside_b_late <= {fp32_is_negative(y[3]), fp32_is_negative(y[1]), fp32_is_negative(y[5])};
  end

  always_ff @(posedge phase_clk[6]) begin
    delta_w <= y[3];
    scaled_start_y <= y[5];
    scaled_end_y <= y[4];
  end

  always_ff @(posedge phase_clk[7]) begin
    delta_x <= y[2];
    reciprocal_start <= y[5];
    reciprocal_end <= y[3];
  end

  always_ff @(posedge phase_clk[8]) begin
    delta_y <= y[3];
    delta_z <= y[6];
    scaled_start_z <= y[5];
    scaled_end_z <= y[4];
  end

  always_ff @(posedge phase_clk[9]) begin
    project_x_a <= y[1];
  end

  always_ff @(posedge phase_clk[10]) begin
    reciprocal_a <= y[1];
    screen_b_x <= y_fix[4];
  end

  always_ff @(posedge phase_clk[11]) begin
    reciprocal_b <= y[1];
    start_fix_x <= y_fix[5];
    end_fix_x <= y_fix[3];
    point_x <= y[5];
    band_low_y <= y[3];
    band_low_y_fix <= y_fix[3];
  end

  always_ff @(posedge phase_clk[12]) begin
    project_y_a <= y[1];
    screen_b_y <= y_fix[4];
    start_fix_y <= y_fix[5];
    end_fix_y <= y_fix[3];
    point_y <= y[5];
  end

  always_ff @(posedge phase_clk[13]) begin
    project_x_b <= y[1];
    outside_a1 <= outside_a;
    outside_b1 <= outside_b;
    screen_a_x2 <= screen_a_x;
    screen_a_y2 <= screen_a_y;
    screen_b_x2 <= screen_b_x;
    screen_b_y2 <= screen_b_y;
  end

  // clipped point components kept for the scaling multiplies
  always_ff @(posedge phase_clk[1]) begin
    start_y <= y[5];
    end_y <= y[3];
  end

  always_ff @(posedge phase_clk[2]) begin
    start_z <= y[5];
    end_z <= y[3];
  end

  // ==========================================================================
  // Guard band for points
  // ==========================================================================

  // The band ends are registered as they arrive and ordered one cycle later.
  logic [31:0] band_low_x;
  logic [31:0] band_high_x;
  logic [23:0] band_low_x_fix;
  logic [23:0] band_high_x_fix;
  logic [31:0] band_high_y;
  logic [23:0] band_high_y_fix;
  logic        x_band_low;
  logic        x_band_high;
  logic        y_band_low;
  logic        y_band_high;

  // ties take the second operand
  assign x_band_low = fp32_less(band_low_x, band_high_x);
  assign x_band_high = fp32_greater(band_low_x, band_high_x);
  assign y_band_low = fp32_less(band_low_y, band_high_y);
  assign y_band_high = fp32_greater(band_low_y, band_high_y);

  always_ff @(posedge phase_clk[10]) begin
    band_low_x <= y[0];
    band_low_x_fix <= y_fix[0];
    band_high_x <= y[2];
    band_high_x_fix <= y_fix[2];
  end

  always_ff @(posedge phase_clk[11]) begin
    x_low <= x_band_low ? band_low_x : band_high_x;
    x_low_fix <= x_band_low ? band_low_x_fix : band_high_x_fix;
    x_high <= x_band_high ? band_low_x : band_high_x;
    x_high_fix <= x_band_high ? band_low_x_fix : band_high_x_fix;
  end

  always_ff @(posedge phase_clk[12]) begin
    band_high_y <= y[3];
    band_high_y_fix <= y_fix[3];
  end

  always_ff @(posedge phase_clk[13]) begin
    y_low <= y_band_low ? band_low_y : band_high_y;
    y_low_fix <= y_band_low ? band_low_y_fix : band_high_y_fix;
    y_high <= y_band_high ? band_low_y : band_high_y;
    y_high_fix <= y_band_high ? band_low_y_fix : band_high_y_fix;
  end

  // ==========================================================================
  // Screen differences, snap and stipple lengths
  // ==========================================================================

  logic signed [24:0] difference_x;
  logic signed [24:0] difference_y;
  logic [23:0]        from_x;
  logic [23:0]        from_y;
  logic [23:0]        to_x;
  logic [23:0]        to_y;

  function automatic logic diamond(input logic [23:0] x_value, input logic [23:0] y_value);
    logic [8:0] across;
    logic [8:0] along;
    across = x_value[7] ? 9'(x_value[7:0]) - 9'd128 : 9'd128 - 9'(x_value[7:0]);
    along = y_value[7] ? 9'(y_value[7:0]) - 9'd128 : 9'd128 - 9'(y_value[7:0]);
    return (across + along) < 9'd128;
  endfunction

  function automatic logic [23:0] absolute_difference(input logic [23:0] to_value,
                                                      input logic [23:0] from_value);
    return fix_magnitude(25'($signed(to_value)) - 25'($signed(from_value)));
  endfunction

  assign difference_x = 25'($signed(end_fix_x)) - 25'($signed(start_fix_x));
  assign difference_y = 25'($signed(end_fix_y)) - 25'($signed(start_fix_y));
  assign from_x = item[2].screen_a ? screen_a_x2 : start_fix_x;
  assign from_y = item[2].screen_a ? screen_a_y2 : start_fix_y;
  assign to_x = item[2].screen_b ? screen_b_x2 : end_fix_x;
  assign to_y = item[2].screen_b ? screen_b_y2 : end_fix_y;

  always_ff @(posedge phase_clk[13]) begin
    delta_fix_x <= difference_x;
    delta_fix_y <= difference_y;
    magnitude_x <= fix_magnitude(difference_x);
    magnitude_y <= fix_magnitude(difference_y);
    diamond_start <= diamond(start_fix_x, start_fix_y);
    diamond_end <= diamond(end_fix_x, end_fix_y);
    length_start_x <= absolute_difference(start_fix_x, from_x);
    length_start_y <= absolute_difference(start_fix_y, from_y);
    length_end_x <= absolute_difference(to_x, from_x);
    length_end_y <= absolute_difference(to_y, from_y);
    length_cull_x <= absolute_difference(screen_b_x2, screen_a_x2);
    length_cull_y <= absolute_difference(screen_b_y2, screen_a_y2);
  end

  // antialiasing differences
  logic [31:0] float_x_now;
  logic [31:0] float_y_now;

  wlx_to_float u_float_x (
    .k (26'(delta_fix_x)),
    .y (float_x_now)
  );

  wlx_to_float u_float_y (
    .k (26'(delta_fix_y)),
    .y (float_y_now)
  );

  // snap
  logic        snap;
  logic        x_major_before;
  logic        forward;
  logic [23:0] snap_start_x_now;
  logic [23:0] snap_start_y_now;
  logic [23:0] snap_end_x_now;
  logic [23:0] snap_end_y_now;

  function automatic logic [23:0] snap_edge(input logic [23:0] value, input logic ahead);
    logic signed [25:0] base;
    base = 26'($signed({value[23:8], 8'd0}));
    return fix_saturate(ahead ? base : base + 26'sd256);
  endfunction

  assign snap = ~item[3].point & ~c3.aa_enable & (c3.line_width == FP32_ONE);
  assign x_major_before = magnitude_x >= magnitude_y;
  assign forward = x_major_before ? ~delta_fix_x[24] : ~delta_fix_y[24];

  always_comb begin
    snap_start_x_now = start_fix_x;
    snap_start_y_now = start_fix_y;
    snap_end_x_now = end_fix_x;
    snap_end_y_now = end_fix_y;
    if (snap && diamond_start) begin
      if (x_major_before) begin
        snap_start_x_now = snap_edge(start_fix_x, forward);
      end
      else begin
        snap_start_y_now = snap_edge(start_fix_y, forward);
      end
    end
    if (snap && diamond_end) begin
      if (x_major_before) begin
        snap_end_x_now = snap_edge(end_fix_x, forward);
      end
      else begin
        snap_end_y_now = snap_edge(end_fix_y, forward);
      end
    end
  end

  // point corners and culling
  logic [31:0] clip_left_now;
  logic [31:0] clip_right_now;
  logic [31:0] clip_bottom_now;
  logic [31:0] clip_top_now;
  logic        take_left;
  logic        take_right;
  logic        take_bottom;
  logic        take_top;
  logic        band_cull;
  logic        point_clipped_now;

  assign take_left = fp32_greater(point_left, x_low);
  assign take_right = fp32_less(point_right, x_high);
  assign take_bottom = fp32_greater(point_bottom, y_low);
  assign take_top = fp32_less(y[5], y_high);
  assign clip_left_now = take_left ? point_left : x_low;
  assign clip_right_now = take_right ? point_right : x_high;
  assign clip_bottom_now = take_bottom ? point_bottom : y_low;
  assign clip_top_now = take_top ? y[5] : y_high;
  assign band_cull = fp32_less_equal(point_right, x_low) | fp32_less_equal(x_high, point_left) |
                     fp32_less_equal(y[5], y_low) | fp32_less_equal(y_high, point_bottom);
  // An edge keeps its value when it is taken, or when the band end equals it.
  assign point_clipped_now = ~((take_left | fp32_equal(x_low, point_left)) &
                               (take_right | fp32_equal(x_high, point_right)) &
                               (take_bottom | fp32_equal(y_low, point_bottom)) &
                               (take_top | fp32_equal(y_high, y[5])));

  always_ff @(posedge phase_clk[0]) begin
    float_x <= float_x_now;
    float_y <= float_y_now;
    snap_start_x <= snap_start_x_now;
    snap_start_y <= snap_start_y_now;
    snap_end_x <= snap_end_x_now;
    snap_end_y <= snap_end_y_now;
    stipple_length_count <= (length_start_x > length_start_y) ? length_start_x : length_start_y;
    stipple_length_end <= (length_end_x > length_end_y) ? length_end_x : length_end_y;
    stipple_length_cull <= (length_cull_x > length_cull_y) ? length_cull_x : length_cull_y;
  end

  always_ff @(posedge phase_clk[1]) begin
    snap_magnitude_x <= absolute_difference(snap_end_x, snap_start_x);
    snap_magnitude_y <= absolute_difference(snap_end_y, snap_start_y);
  end

  always_ff @(posedge phase_clk[5]) begin
    point_left <= y[6];
    point_left_fix <= y_fix[6];
  end

  always_ff @(posedge phase_clk[9]) begin
    point_right <= y[3];
    point_right_fix <= y_fix[3];
    point_bottom <= y[6];
    point_bottom_fix <= y_fix[6];
    length_squared <= y[6];
    depth_start_raw <= y[5];
  end

  always_ff @(posedge phase_clk[10]) begin
    depth_start <= y_depth;
    depth_end_raw <= y[5];
    clip_left <= clip_left_now;
    clip_right <= clip_right_now;
    clip_bottom <= clip_bottom_now;
    clip_top <= clip_top_now;
    corner_left <= take_left ? point_left_fix : x_low_fix;
    corner_right <= take_right ? point_right_fix : x_high_fix;
    corner_bottom <= take_bottom ? point_bottom_fix : y_low_fix;
    corner_top <= take_top ? y_fix[5] : y_high_fix;
  end

  always_ff @(posedge phase_clk[11]) begin
    ramp <= y[0];
    depth_end <= y_depth;
  end

  // ==========================================================================
  // Stipple counter
  // ==========================================================================

  logic [19:0] carry_in;
  logic [19:0] count_now;
  logic [19:0] carry_now;

  logic stipple_use_cull;
  logic stipple_use_none;

  // A segment culled by clipping or by a NaN projection advances the carry by the
  // length between its input vertices, when both have screen positions.
  assign stipple_use_cull = item[3].clip_cull;
  assign stipple_use_none = item[3].input_cull |
                            (item[3].clip_cull & ~(item[3].screen_a & item[3].screen_b));

  wlx_tile_stipple u_stipple (
    .clk          (clk),
    .phase        (phase),
    .repeat_count (c3.stipple_repeat),
    .length_count (stipple_length_count),
    .length_end   (stipple_length_end),
    .length_cull  (stipple_length_cull),
    .use_cull     (stipple_use_cull),
    .use_none     (stipple_use_none),
    .carry_in     (carry_in),
    .count        (count_now),
    .carry        (carry_now)
  );

  // The carry of the previous segment was written at least thirteen cycles earlier.
  always_ff @(posedge phase_clk[10]) begin
    carry_in <= item[3].first ? 20'd0 : stipple_carry;
  end

  always_ff @(posedge phase_clk[11]) begin
    stipple_count <= count_now;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stipple_carry <= 20'd0;
    end
    else if ((phase == 4'd11) && item[3].valid && !item[3].point) begin
      stipple_carry <= carry_now;
    end
  end

  // ==========================================================================
  // Late results
  // ==========================================================================

  always_ff @(posedge phase_clk[1]) begin
    offset_x <= y_fix[6];
    offset_y <= y_fix[0];
    extend_x <= y_fix[4];
    extend_y <= y_fix[1];
    cover_length <= y[2][31] ? 24'd0 : y_fix[2];
    texture_product[0] <= y[0];
    texture_product[1] <= y[1];
    texture_product[2] <= y[4];
    texture_product[3] <= y[6];
  end

  always_ff @(posedge phase_clk[2]) begin
    texture_left <= y[4];
    texture_right <= y[6];
    cover_width <= ($signed(y_fix[4]) < 0) ? 16'd0 :
                   (y_fix[4] > 24'd65535) ? 16'hFFFF : y_fix[4][15:0];
  end

  always_ff @(posedge phase_clk[3]) begin
    texture_bottom <= y[6];
  end

  always_ff @(posedge phase_clk[7]) begin
    texture_top <= y[6];
  end

  always_ff @(posedge phase_clk[13]) begin
    late_start_x <= point3 ? corner_left : snap_start_x;
    late_start_y <= point3 ? corner_bottom : snap_start_y;
    late_end_x <= point3 ? corner_right : snap_end_x;
    late_end_y <= point3 ? corner_top : snap_end_y;
    late_depth_start <= depth_start;
    late_depth_end <= depth_end;
    late_count <= stipple_count;
    late_float_x <= float_x;
    late_float_y <= float_y;
    out_start_x <= late_start_x;
    out_start_y <= late_start_y;
    out_end_x <= late_end_x;
    out_end_y <= late_end_y;
    out_depth_start <= late_depth_start;
    out_depth_end <= late_depth_end;
    out_count <= late_count;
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
    dispatched.input_cull = fp32_is_bad(dispatch_a[31:0]) | fp32_is_bad(dispatch_a[63:32]) |
                            fp32_is_bad(dispatch_a[95:64]) | fp32_is_bad(dispatch_a[127:96]) |
                            fp32_is_bad(dispatch_b[31:0]) | fp32_is_bad(dispatch_b[63:32]) |
                            fp32_is_bad(dispatch_b[95:64]) | fp32_is_bad(dispatch_b[127:96]);
    dispatched.screen_a = fp32_is_positive(dispatch_a[127:96]);
    dispatched.screen_b = fp32_is_positive(dispatch_b[127:96]);
  end

  logic magnitude_order;

  assign magnitude_order = snap_magnitude_x >= snap_magnitude_y;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      item_next[s] = item[s];
    end

    case (phase)
      4'd6: begin
        item_next[0].clip_cull = item[0].clip_cull | ((outside_a & outside_b) != 6'd0);
        item_next[0].start_clipped = outside_a != 6'd0;
        item_next[0].end_clipped = outside_b != 6'd0;
      end
      4'd13: begin
        if (!fp32_is_positive(y[5])) begin
          item_next[1].clip_cull = 1'b1;
          item_next[1].point_cull = 1'b1;
        end
        if (!fp32_is_positive(y[3])) begin
          item_next[1].clip_cull = 1'b1;
        end
      end
      default: begin
      end
    endcase

    if (parameter_nan) begin
      item_next[1].clip_cull = 1'b1;
    end

    // stipple screen positions
    if (((phase == 4'd2) || (phase == 4'd3)) && fp32_is_nan(y[1])) begin
      item_next[1].screen_a = 1'b0;
    end
    if (((phase == 4'd10) || (phase == 4'd12)) && fp32_is_nan(y[4])) begin
      item_next[1].screen_b = 1'b0;
    end

    // NaN projections
    if ((phase == 4'd11) || (phase == 4'd12)) begin
      if (fp32_is_nan(y[5])) begin
        item_next[2].clip_cull = 1'b1;
        item_next[2].point_cull = 1'b1;
      end
      if (fp32_is_nan(y[3]) && !item[2].point) begin
        item_next[2].clip_cull = 1'b1;
      end
    end
    if ((phase == 4'd9) && fp32_is_nan(y[5])) begin
      item_next[3].clip_cull = 1'b1;
      item_next[3].point_cull = 1'b1;
    end
    if ((phase == 4'd10) && fp32_is_nan(y[5]) && !item[3].point) begin
      item_next[3].clip_cull = 1'b1;
    end
    if ((phase == 4'd9) && fp32_greater(t_in_q, t_out_q)) begin
      item_next[1].clip_cull = 1'b1;
    end

    // stage 3
    if (phase == 4'd2) begin
      item_next[3].zero_length = (snap_magnitude_x <= 24'd1) & (snap_magnitude_y <= 24'd1);
    end
    if (phase == 4'd3) begin
      item_next[3].x_major = magnitude_order;
    end
    if (phase == 4'd10) begin
      item_next[3].point_cull = item[3].point_cull | band_cull |
                                ~fp32_is_positive(c3.point_size);
      item_next[3].point_clipped = point_clipped_now;
    end
  end

  // Only the valid bits take the reset.
  always_ff @(posedge clk) begin
    if (phase == LAST_PHASE) begin
      item[0].valid <= dispatch;
      item[0].point <= dispatched.point;
      item[0].bank <= dispatched.bank;
      item[0].first <= dispatched.first;
      item[0].slot <= dispatched.slot;
      item[0].input_cull <= dispatched.input_cull;
      item[0].clip_cull <= 1'b0;
      item[0].start_clipped <= 1'b0;
      item[0].end_clipped <= 1'b0;
      item[0].screen_a <= dispatched.screen_a;
      item[0].screen_b <= dispatched.screen_b;
      item[0].zero_length <= 1'b0;
      item[0].x_major <= 1'b0;
      item[0].point_cull <= 1'b0;
      item[0].point_clipped <= 1'b0;
      for (int s = 1; s < STAGES; s++) begin
        item[s].valid <= item_next[s-1].valid;
        item[s].point <= item_next[s-1].point;
        item[s].bank <= item_next[s-1].bank;
        item[s].first <= item_next[s-1].first;
        item[s].slot <= item_next[s-1].slot;
        item[s].input_cull <= item_next[s-1].input_cull;
        item[s].clip_cull <= item_next[s-1].clip_cull;
        item[s].start_clipped <= item_next[s-1].start_clipped;
        item[s].end_clipped <= item_next[s-1].end_clipped;
        item[s].screen_a <= item_next[s-1].screen_a;
        item[s].screen_b <= item_next[s-1].screen_b;
        item[s].zero_length <= item_next[s-1].zero_length;
        item[s].x_major <= item_next[s-1].x_major;
        item[s].point_cull <= item_next[s-1].point_cull;
        item[s].point_clipped <= item_next[s-1].point_clipped;
      end
    end
    else begin
      for (int s = 0; s < STAGES; s++) begin
        item[s].screen_a <= item_next[s].screen_a;
        item[s].screen_b <= item_next[s].screen_b;
        item[s].clip_cull <= item_next[s].clip_cull;
        item[s].start_clipped <= item_next[s].start_clipped;
        item[s].end_clipped <= item_next[s].end_clipped;
        item[s].zero_length <= item_next[s].zero_length;
        item[s].x_major <= item_next[s].x_major;
        item[s].point_cull <= item_next[s].point_cull;
        item[s].point_clipped <= item_next[s].point_clipped;
      end
    end

    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        item[s].valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Quad assembly
  // ==========================================================================

  tile_item_t   last;
  tile_config_t c5;
  logic [23:0]  half_width;
  logic [1:0]   cap;
  logic [23:0]  corner_x [4];
  logic [23:0]  corner_y [4];
  logic [23:0]  corner_z [4];
  logic [24:0]  normal_x;
  logic [24:0]  normal_y;

  assign last = item[5];
  assign c5 = stage_config[5];
  assign cap = (c5.cap_mode == 2'd3) ? 2'd0 : c5.cap_mode;
  assign assemble = last.valid & (phase == ASSEMBLY_PHASE);
  assign quad_slot = last.slot;
  assign quad_cull = last.point ? (last.input_cull | last.point_cull) :
                                  (last.input_cull | last.clip_cull | last.zero_length);

  logic [31:0] line_half;
  logic [23:0] half_width_now;

  wlx_to_fix u_half_width (
    .a (line_half),
    .y (half_width_now)
  );

  always_ff @(posedge phase_clk[0]) begin
    line_half <= fp32_half(c5.line_width);
  end

  // The line mode of the last stage is registered ahead of the assembly, which sends
  // the first beat in the same cycle.
  logic antialiased;

  always_ff @(posedge phase_clk[1]) begin
    half_width <= half_width_now;
    antialiased <= c5.aa_enable;
  end

  function automatic logic [24:0] widen(input logic [23:0] value);
    return 25'($signed(value));
  endfunction

  function automatic logic [24:0] negate(input logic [23:0] value);
    return -25'($signed(value));
  endfunction

  assign normal_x = last.x_major ? 25'd0 : widen(half_width);
  assign normal_y = last.x_major ? widen(half_width) : 25'd0;

  always_comb begin
    if (last.point) begin
      corner_x[0] = out_start_x;
      corner_y[0] = out_start_y;
      corner_x[1] = out_end_x;
      corner_y[1] = out_start_y;
      corner_x[2] = out_end_x;
      corner_y[2] = out_end_y;
      corner_x[3] = out_start_x;
      corner_y[3] = out_end_y;
    end
    else if (antialiased) begin
      corner_x[0] = fix_add_twice(out_start_x, negate(extend_x), negate(offset_x));
      corner_y[0] = fix_add_twice(out_start_y, negate(extend_y), negate(offset_y));
      corner_x[1] = fix_add_twice(out_start_x, negate(extend_x), widen(offset_x));
      corner_y[1] = fix_add_twice(out_start_y, negate(extend_y), widen(offset_y));
      corner_x[2] = fix_add_twice(out_end_x, widen(extend_x), widen(offset_x));
      corner_y[2] = fix_add_twice(out_end_y, widen(extend_y), widen(offset_y));
      corner_x[3] = fix_add_twice(out_end_x, widen(extend_x), negate(offset_x));
      corner_y[3] = fix_add_twice(out_end_y, widen(extend_y), negate(offset_y));
    end
    else begin
      corner_x[0] = fix_add_twice(out_start_x, -normal_x, 25'd0);
      corner_y[0] = fix_add_twice(out_start_y, -normal_y, 25'd0);
      corner_x[1] = fix_add_twice(out_start_x, normal_x, 25'd0);
      corner_y[1] = fix_add_twice(out_start_y, normal_y, 25'd0);
      corner_x[2] = fix_add_twice(out_end_x, normal_x, 25'd0);
      corner_y[2] = fix_add_twice(out_end_y, normal_y, 25'd0);
      corner_x[3] = fix_add_twice(out_end_x, -normal_x, 25'd0);
      corner_y[3] = fix_add_twice(out_end_y, -normal_y, 25'd0);
    end
    corner_z[0] = out_depth_start;
    corner_z[1] = out_depth_start;
    corner_z[2] = last.point ? out_depth_start : out_depth_end;
    corner_z[3] = last.point ? out_depth_start : out_depth_end;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      corners[72*k +: 24] = corner_x[k];
      corners[72*k + 24 +: 24] = corner_y[k];
      corners[72*k + 48 +: 24] = corner_z[k];
    end
  end

  // The attribute bits are registered on the assembly phase and join the result one
  // cycle after the corners, which keeps the texture conversions off the beat path.
  logic [95:0] attributes_now;

  always_comb begin
    attributes_now = '0;
    if (last.point) begin
      attributes_now[1:0] = 2'd2;
      attributes_now[5] = last.point_clipped;
      attributes_now[23:8] = texture_unorm[0];
      attributes_now[39:24] = texture_unorm[1];
      attributes_now[55:40] = texture_unorm[2];
      attributes_now[71:56] = texture_unorm[3];
    end
    else begin
      attributes_now[1:0] = {1'b0, c5.aa_enable};
      attributes_now[3:2] = c5.aa_enable ? cap : 2'd0;
      attributes_now[4] = last.first;
      attributes_now[5] = last.start_clipped;
      attributes_now[6] = last.end_clipped;
      attributes_now[27:8] = out_count;
      attributes_now[43:28] = c5.stipple_pattern;
      attributes_now[51:44] = c5.stipple_repeat;
      attributes_now[52] = c5.stipple_enable;
      if (c5.aa_enable) begin
        attributes_now[71:56] = cover_width;
        attributes_now[95:72] = cover_length;
      end
    end
  end

  always_ff @(posedge phase_clk[2]) begin
    attributes <= attributes_now;
  end

endmodule
