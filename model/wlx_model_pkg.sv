// ============================================================================
// wlx_model_pkg.sv
// Bit-exact reference model of the lane
// ============================================================================

package wlx_model_pkg;

  typedef struct packed {
    logic [31:0] vp_scale_x;
    logic [31:0] vp_scale_y;
    logic [31:0] vp_scale_z;
    logic [31:0] vp_offset_x;
    logic [31:0] vp_offset_y;
    logic [31:0] vp_offset_z;
    logic [31:0] guard_x;
    logic [31:0] guard_y;
    logic [31:0] line_width;
    logic [31:0] point_size;
    logic [15:0] stipple_pattern;
    logic [7:0]  stipple_repeat;
    logic        stipple_enable;
    logic        aa_enable;
    logic [1:0]  cap_mode;
  } wlx_cfg_t;

  typedef struct packed {
    logic         cull;
    logic [383:0] quad;
    logic [19:0]  carry;
  } wlx_item_t;

  typedef struct packed {
    logic [31:0]        big_x;
    logic [31:0]        big_y;
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic [23:0]        z;
    logic               nan;
  } wlx_screen_t;

  localparam logic [31:0] FP_QNAN       = 32'h7FC0_0000;
  localparam logic [31:0] FP_PLUS_ZERO  = 32'h0000_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_HALF       = 32'h3F00_0000;
  localparam logic [31:0] FP_ONE        = 32'h3F80_0000;
  localparam logic [31:0] FP_TWO        = 32'h4000_0000;

  localparam longint FIX_MAX = 64'sd8388607;
  localparam longint FIX_MIN = -64'sd8388608;

  // ==========================================================================
  // Number format
  // ==========================================================================

  // The larger functions are kept out of line in Verilator, which otherwise
  // inlines every call and makes a testbench take minutes to compile.

  function automatic logic fp_is_nan(logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != 23'd0;
  endfunction

  function automatic logic fp_is_inf(logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] == 23'd0;
  endfunction

  // Denormals count as zeros
  function automatic logic fp_is_zero(logic [31:0] a);
    return a[30:23] == 8'h00;
  endfunction

  // Rounds a nonzero magnitude x 2^scale to binary32
  function automatic logic [31:0] fp_round(logic sign, logic [255:0] magnitude, int scale);
    /* verilator no_inline_task */
    int          msb;
    int          shift;
    int          exponent;
    logic [24:0] significand;
    logic        guard;
    logic        sticky;

    msb = 255;
    while (!magnitude[msb]) msb--;
    exponent = scale + msb;

    if (msb > 23) begin
      shift       = msb - 23;
      significand = 25'(magnitude >> shift);
      guard       = magnitude[shift-1];
      sticky      = |(magnitude & ((256'd1 << (shift - 1)) - 256'd1));
      if (guard && (sticky || significand[0])) significand = significand + 25'd1;
      if (significand[24]) begin
        significand = significand >> 1;
        exponent++;
      end
    end else begin
      significand = 25'(magnitude << (23 - msb));
    end

    if (exponent >= 128) return {sign, 8'hFF, 23'd0};
    if (exponent < -126) return {sign, 31'd0};
    return {sign, 8'(exponent + 127), significand[22:0]};
  endfunction

  // ==========================================================================
  // Arithmetic operations
  // ==========================================================================

  function automatic logic [31:0] fp_fma(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    /* verilator no_inline_task */
    logic         product_sign;
    logic         product_inf;
    logic         product_zero;
    logic [47:0]  product;
    int           product_scale;
    int           addend_scale;
    int           distance;
    logic [255:0] high;
    logic [255:0] low;
    logic         high_sign;
    logic         low_sign;
    int           scale;

    if (fp_is_nan(a) || fp_is_nan(b) || fp_is_nan(c)) return FP_QNAN;

    product_sign = a[31] ^ b[31];
    product_inf  = fp_is_inf(a) || fp_is_inf(b);
    product_zero = fp_is_zero(a) || fp_is_zero(b);
    if (product_inf && product_zero) return FP_QNAN;
    if (product_inf && fp_is_inf(c) && c[31] != product_sign) return FP_QNAN;
    if (product_inf) return {product_sign, 8'hFF, 23'd0};
    if (fp_is_inf(c)) return {c[31], 8'hFF, 23'd0};

    // Exact zeros
    if (product_zero && fp_is_zero(c)) return {product_sign & c[31], 31'd0};
    if (product_zero) return c;

    product       = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    product_scale = int'(a[30:23]) + int'(b[30:23]) - 300;
    if (fp_is_zero(c)) return fp_round(product_sign, 256'(product), product_scale);
    addend_scale = int'(c[30:23]) - 150;

    // Align on the operand with the higher scale. An operand more than 100
    // places below it is replaced by one unit three places below the other,
    // which rounds the same because neither crosses a rounding boundary.
    distance = product_scale - addend_scale;
    if (distance >= 0) begin
      high_sign = product_sign;
      low_sign  = c[31];
      if (distance <= 100) begin
        high  = 256'(product) << distance;
        low   = 256'({1'b1, c[22:0]});
        scale = addend_scale;
      end else begin
        high  = 256'(product) << 3;
        low   = 256'd1;
        scale = product_scale - 3;
      end
    end else begin
      high_sign = c[31];
      low_sign  = product_sign;
      if (-distance <= 100) begin
        high  = 256'({1'b1, c[22:0]}) << -distance;
        low   = 256'(product);
        scale = product_scale;
      end else begin
        high  = 256'({1'b1, c[22:0]}) << 3;
        low   = 256'd1;
        scale = addend_scale - 3;
      end
    end

    if (high_sign == low_sign) return fp_round(high_sign, high + low, scale);
    if (high > low) return fp_round(high_sign, high - low, scale);
    if (low > high) return fp_round(low_sign, low - high, scale);
    return FP_PLUS_ZERO;
  endfunction

  function automatic logic [31:0] fp_neg(logic [31:0] a);
    return {~a[31], a[30:0]};
  endfunction

  function automatic logic [31:0] fp_mul(logic [31:0] a, logic [31:0] b);
    return fp_fma(a, b, FP_MINUS_ZERO);
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] b);
    return fp_fma(a, FP_ONE, b);
  endfunction

  function automatic logic [31:0] fp_sub(logic [31:0] a, logic [31:0] b);
    return fp_add(a, fp_neg(b));
  endfunction

  // ==========================================================================
  // Comparisons
  // ==========================================================================

  function automatic longint fp_order(logic [31:0] a);
    if (fp_is_zero(a)) return 0;
    return a[31] ? -longint'(a[30:0]) : longint'(a[30:0]);
  endfunction

  function automatic logic fp_lt(logic [31:0] a, logic [31:0] b);
    return !fp_is_nan(a) && !fp_is_nan(b) && fp_order(a) < fp_order(b);
  endfunction

  function automatic logic fp_gt(logic [31:0] a, logic [31:0] b);
    return fp_lt(b, a);
  endfunction

  function automatic logic fp_le(logic [31:0] a, logic [31:0] b);
    return !fp_is_nan(a) && !fp_is_nan(b) && fp_order(a) <= fp_order(b);
  endfunction

  function automatic logic fp_ge(logic [31:0] a, logic [31:0] b);
    return fp_le(b, a);
  endfunction

  function automatic logic fp_eq(logic [31:0] a, logic [31:0] b);
    return !fp_is_nan(a) && !fp_is_nan(b) && fp_order(a) == fp_order(b);
  endfunction

  function automatic logic [31:0] fp_max(logic [31:0] a, logic [31:0] b);
    return fp_gt(a, b) ? a : b;
  endfunction

  function automatic logic [31:0] fp_min(logic [31:0] a, logic [31:0] b);
    return fp_lt(a, b) ? a : b;
  endfunction

  function automatic logic fp_negative(logic [31:0] a);
    return fp_lt(a, FP_PLUS_ZERO);
  endfunction

  function automatic logic fp_positive(logic [31:0] a);
    return fp_gt(a, FP_PLUS_ZERO);
  endfunction

  // ==========================================================================
  // Reciprocal and reciprocal square root
  // ==========================================================================

  function automatic logic [7:0] recip_table(int i);
    /* verilator no_inline_task */
    int divisor;
    int nearest;

    divisor = 257 + 2 * i;
    nearest = 131072 / divisor;
    if (2 * (131072 % divisor) > divisor) nearest++;
    return 8'(nearest - 256);
  endfunction

  function automatic logic [7:0] rsqrt_table(int j);
    /* verilator no_inline_task */
    int     odd;
    longint limit;
    int     nearest;

    odd     = 129 + 2 * (j % 64);
    limit   = (j < 64) ? 64'sd134217728 : 64'sd67108864;
    nearest = 256;
    while ((2 * longint'(nearest) + 1) * (2 * longint'(nearest) + 1) * longint'(odd) <= limit) begin
      nearest++;
    end
    return 8'(nearest - 256);
  endfunction

  function automatic logic [31:0] fp_recip(logic [31:0] d);
    /* verilator no_inline_task */
    logic [31:0] seed;
    logic [31:0] error;

    if (fp_is_nan(d)) return FP_QNAN;
    if (fp_is_inf(d)) return {d[31], 31'd0};
    if (fp_is_zero(d)) return {d[31], 8'hFF, 23'd0};
    if (d[30:23] >= 8'd253) return {d[31], 31'd0};

    seed  = {d[31], 8'(9'd253 - 9'(d[30:23])), recip_table(int'(d[22:16])), 15'd0};
    error = fp_fma(fp_neg(d), seed, FP_ONE);
    return fp_fma(seed, error, seed);
  endfunction

  function automatic logic [31:0] fp_rsqrt(logic [31:0] d);
    /* verilator no_inline_task */
    int          exponent;
    int          half_exponent;
    logic [31:0] seed;
    logic [31:0] square;
    logic [31:0] error;
    logic [31:0] half_seed;

    if (fp_is_nan(d)) return FP_QNAN;
    if (fp_is_zero(d)) return {d[31], 8'hFF, 23'd0};
    if (d[31]) return FP_QNAN;
    if (fp_is_inf(d)) return FP_PLUS_ZERO;

    exponent      = int'(d[30:23]) - 127;
    half_exponent = exponent >>> 1;
    seed          = {1'b0, 8'(126 - half_exponent), rsqrt_table(int'({exponent[0], d[22:17]})),
                     15'd0};
    square        = fp_mul(d, seed);
    error         = fp_fma(fp_neg(square), seed, FP_ONE);
    half_seed     = fp_mul(seed, FP_HALF);
    return fp_fma(half_seed, error, seed);
  endfunction

  // ==========================================================================
  // Conversions
  // ==========================================================================

  function automatic logic [23:0] fp_to_fix(logic [31:0] a);
    /* verilator no_inline_task */
    logic [63:0] magnitude;
    logic [63:0] scaled;
    int          shift;
    logic        guard;
    logic        sticky;

    if (fp_is_nan(a) || fp_is_zero(a)) return 24'd0;
    if (fp_is_inf(a)) return a[31] ? 24'h80_0000 : 24'h7F_FFFF;

    shift = 142 - int'(a[30:23]);
    if (shift <= -24) begin
      magnitude = 64'hFFFF_FFFF;
    end else if (shift <= 0) begin
      magnitude = 64'({1'b1, a[22:0]}) << -shift;
    end else if (shift > 40) begin
      magnitude = 64'd0;
    end else begin
      scaled    = 64'({1'b1, a[22:0]});
      magnitude = scaled >> shift;
      guard     = scaled[shift-1];
      sticky    = |(scaled & ((64'd1 << (shift - 1)) - 64'd1));
      if (guard && (sticky || magnitude[0])) magnitude = magnitude + 64'd1;
    end

    if (!a[31]) return (magnitude > 64'h7F_FFFF) ? 24'h7F_FFFF : magnitude[23:0];
    return (magnitude >= 64'h80_0000) ? 24'h80_0000 : 24'(-magnitude);
  endfunction

  function automatic logic [23:0] fp_to_unorm(logic [31:0] a, int bits);
    /* verilator no_inline_task */
    logic [63:0] product;
    logic [63:0] result;
    logic [63:0] full_scale;
    int          shift;
    logic        guard;
    logic        sticky;

    full_scale = (64'd1 << bits) - 64'd1;
    if (fp_is_nan(a) || fp_is_zero(a) || a[31]) return 24'd0;
    if (a[30:23] >= 8'd127) return 24'(full_scale);

    product = 64'({1'b1, a[22:0]}) * full_scale;
    shift   = 150 - int'(a[30:23]);
    if (shift > 60) return 24'd0;
    result = product >> shift;
    guard  = product[shift-1];
    sticky = |(product & ((64'd1 << (shift - 1)) - 64'd1));
    if (guard && (sticky || result[0])) result = result + 64'd1;
    return 24'(result);
  endfunction

  function automatic logic [23:0] fp_to_unorm24(logic [31:0] a);
    return fp_to_unorm(a, 24);
  endfunction

  function automatic logic [15:0] fp_to_unorm16(logic [31:0] a);
    return 16'(fp_to_unorm(a, 16));
  endfunction

  function automatic logic [31:0] fp_from_fix(logic signed [25:0] k);
    /* verilator no_inline_task */
    logic [25:0] magnitude;

    if (k == 26'sd0) return FP_PLUS_ZERO;
    magnitude = k[25] ? 26'(-k) : 26'(k);
    return fp_round(k[25], 256'(magnitude), -8);
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic wlx_cfg_t wlx_cfg_from_regs(logic [31:0] ctrl, line_width, point_size,
                                                 stipple, vp_scale_x, vp_scale_y, vp_scale_z,
                                                 vp_offset_x, vp_offset_y, vp_offset_z,
                                                 guard_x, guard_y);
    wlx_cfg_t cfg;

    cfg.vp_scale_x      = vp_scale_x;
    cfg.vp_scale_y      = vp_scale_y;
    cfg.vp_scale_z      = vp_scale_z;
    cfg.vp_offset_x     = vp_offset_x;
    cfg.vp_offset_y     = vp_offset_y;
    cfg.vp_offset_z     = vp_offset_z;
    cfg.guard_x         = guard_x;
    cfg.guard_y         = guard_y;
    cfg.line_width      = line_width;
    cfg.point_size      = point_size;
    cfg.stipple_pattern = stipple[15:0];
    cfg.stipple_repeat  = stipple[23:16];
    cfg.stipple_enable  = ctrl[3];
    cfg.aa_enable       = ctrl[0];
    cfg.cap_mode        = ctrl[2:1];
    return cfg;
  endfunction

  function automatic wlx_cfg_t wlx_cfg_default();
    return wlx_cfg_from_regs(32'h0000_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h0000_FFFF,
                             32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000,
                             32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
                             32'h3F80_0000, 32'h3F80_0000);
  endfunction

  function automatic logic [383:0] wlx_cfg_to_packet(wlx_cfg_t cfg);
    logic [127:0] word0;
    logic [127:0] word1;
    logic [127:0] word2;

    word0 = {cfg.vp_offset_x, cfg.vp_scale_z, cfg.vp_scale_y, cfg.vp_scale_x};
    word1 = {cfg.guard_y, cfg.guard_x, cfg.vp_offset_z, cfg.vp_offset_y};
    word2 = {36'd0, cfg.cap_mode, cfg.aa_enable, cfg.stipple_enable, cfg.stipple_repeat,
             cfg.stipple_pattern, cfg.point_size, cfg.line_width};
    return {word2, word1, word0};
  endfunction

  function automatic wlx_cfg_t wlx_cfg_from_packet(logic [383:0] packet);
    wlx_cfg_t cfg;

    cfg.vp_scale_x      = packet[31:0];
    cfg.vp_scale_y      = packet[63:32];
    cfg.vp_scale_z      = packet[95:64];
    cfg.vp_offset_x     = packet[127:96];
    cfg.vp_offset_y     = packet[159:128];
    cfg.vp_offset_z     = packet[191:160];
    cfg.guard_x         = packet[223:192];
    cfg.guard_y         = packet[255:224];
    cfg.line_width      = packet[287:256];
    cfg.point_size      = packet[319:288];
    cfg.stipple_pattern = packet[335:320];
    cfg.stipple_repeat  = packet[343:336];
    cfg.stipple_enable  = packet[344];
    cfg.aa_enable       = packet[345];
    cfg.cap_mode        = packet[347:346];
    return cfg;
  endfunction

  // ==========================================================================
  // Lane helpers
  // ==========================================================================

  function automatic logic signed [23:0] fix_saturate(longint value);
    if (value > FIX_MAX) return 24'sh7F_FFFF;
    if (value < FIX_MIN) return 24'sh80_0000;
    return 24'(value);
  endfunction

  function automatic logic signed [23:0] fix_add(logic signed [23:0] a, logic signed [23:0] b);
    return fix_saturate(longint'(a) + longint'(b));
  endfunction

  function automatic logic signed [23:0] fix_sub(logic signed [23:0] a, logic signed [23:0] b);
    return fix_saturate(longint'(a) - longint'(b));
  endfunction

  function automatic longint fix_abs(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic logic vertex_bad(logic [127:0] v);
    logic bad;

    bad = 1'b0;
    for (int i = 0; i < 4; i++) bad |= v[32*i+30 -: 8] == 8'hFF;
    return bad;
  endfunction

  function automatic logic [5:0][31:0] plane_distances(wlx_cfg_t cfg, logic [127:0] v);
    /* verilator no_inline_task */
    logic [5:0][31:0] distance;

    distance[0] = fp_fma(cfg.guard_x, v[127:96], v[31:0]);
    distance[1] = fp_fma(cfg.guard_x, v[127:96], fp_neg(v[31:0]));
    distance[2] = fp_fma(cfg.guard_y, v[127:96], v[63:32]);
    distance[3] = fp_fma(cfg.guard_y, v[127:96], fp_neg(v[63:32]));
    distance[4] = v[95:64];
    distance[5] = fp_sub(v[127:96], v[95:64]);
    return distance;
  endfunction

  function automatic wlx_screen_t project(wlx_cfg_t cfg, logic [127:0] v);
    /* verilator no_inline_task */
    wlx_screen_t screen;
    logic [31:0] rw;
    logic [31:0] big_z;

    rw           = fp_recip(v[127:96]);
    screen.big_x = fp_fma(fp_mul(v[31:0], cfg.vp_scale_x), rw, cfg.vp_offset_x);
    screen.big_y = fp_fma(fp_mul(v[63:32], cfg.vp_scale_y), rw, cfg.vp_offset_y);
    big_z        = fp_fma(fp_mul(v[95:64], cfg.vp_scale_z), rw, cfg.vp_offset_z);
    screen.x     = fp_to_fix(screen.big_x);
    screen.y     = fp_to_fix(screen.big_y);
    screen.z     = fp_to_unorm24(big_z);
    screen.nan   = fp_is_nan(screen.big_x) || fp_is_nan(screen.big_y) || fp_is_nan(big_z);
    return screen;
  endfunction

  function automatic longint major_length(wlx_screen_t p, wlx_screen_t q);
    longint across;
    longint along;

    across = fix_abs(longint'(q.x) - longint'(p.x));
    along  = fix_abs(longint'(q.y) - longint'(p.y));
    return (across > along) ? across : along;
  endfunction

  function automatic logic diamond_inside(logic [23:0] x, logic [23:0] y);
    return fix_abs(longint'(x[7:0]) - 128) + fix_abs(longint'(y[7:0]) - 128) < 128;
  endfunction

  function automatic logic signed [23:0] snap_edge(logic signed [23:0] c, logic forward);
    longint base;

    base = longint'(c) - longint'(c[7:0]);
    return fix_saturate(forward ? base : base + 256);
  endfunction

  function automatic logic [383:0] put_corner(logic [383:0] quad, int k, logic [23:0] x,
                                              logic [23:0] y, logic [23:0] z);
    quad[72*k +: 24]      = x;
    quad[72*k + 24 +: 24] = y;
    quad[72*k + 48 +: 24] = z;
    return quad;
  endfunction

  // ==========================================================================
  // Segment
  // ==========================================================================

  function automatic wlx_item_t wlx_segment(wlx_cfg_t cfg, logic [127:0] a, logic [127:0] b,
                                            logic [19:0] carry_in, logic first);
    /* verilator no_inline_task */
    wlx_item_t          item;
    longint             modulus;
    logic [5:0][31:0]   distance_a;
    logic [5:0][31:0]   distance_b;
    logic [5:0]         outside_a;
    logic [5:0]         outside_b;
    logic [5:0][31:0]   param;
    logic               clip_cull;
    logic               start_clipped;
    logic               end_clipped;
    logic [31:0]        t_in;
    logic [31:0]        t_out;
    logic [127:0]       delta;
    logic [127:0]       start;
    logic [127:0]       finish;
    logic               screen_a_valid;
    logic               screen_b_valid;
    wlx_screen_t        screen_a;
    wlx_screen_t        screen_b;
    wlx_screen_t        s;
    wlx_screen_t        e;
    wlx_screen_t        from_point;
    wlx_screen_t        to_point;
    longint             count;
    logic signed [23:0] sx;
    logic signed [23:0] sy;
    logic signed [23:0] ex;
    logic signed [23:0] ey;
    longint             dx;
    longint             dy;
    logic               x_major;
    logic               forward;
    logic [1:0]         cap;
    logic signed [23:0] half_width;
    logic signed [23:0] normal_x;
    logic signed [23:0] normal_y;
    logic [31:0]        fx;
    logic [31:0]        fy;
    logic [31:0]        len2;
    logic [31:0]        rl;
    logic [31:0]        ramp;
    logic [31:0]        extension;
    logic [31:0]        ka;
    logic [31:0]        ke;
    logic signed [23:0] ox;
    logic signed [23:0] oy;
    logic signed [23:0] ddx;
    logic signed [23:0] ddy;
    logic signed [23:0] cover_width;
    logic signed [23:0] cover_length;
    logic signed [23:0] corner_x [4];
    logic signed [23:0] corner_y [4];
    logic [383:0]       quad;

    item    = '0;
    modulus = (longint'(cfg.stipple_repeat) + 1) * 4096;

    // Input cull
    if (vertex_bad(a) || vertex_bad(b)) begin
      item.cull  = 1'b1;
      item.carry = carry_in;
      return item;
    end

    // Plane distances and clip parameters
    distance_a = plane_distances(cfg, a);
    distance_b = plane_distances(cfg, b);
    for (int p = 0; p < 6; p++) begin
      outside_a[p] = fp_negative(distance_a[p]);
      outside_b[p] = fp_negative(distance_b[p]);
    end
    clip_cull     = |(outside_a & outside_b);
    start_clipped = |outside_a;
    end_clipped   = |outside_b;

    t_in  = FP_PLUS_ZERO;
    t_out = FP_ONE;
    if (!clip_cull) begin
      for (int p = 0; p < 6; p++) begin
        param[p] = FP_PLUS_ZERO;
        if (outside_a[p] || outside_b[p]) begin
          param[p] = fp_mul(distance_a[p], fp_recip(fp_sub(distance_a[p], distance_b[p])));
          if (fp_is_nan(param[p])) clip_cull = 1'b1;
        end
      end
      for (int p = 0; p < 6; p++) begin
        if (outside_a[p]) t_in = fp_max(param[p], t_in);
        if (outside_b[p]) t_out = fp_min(param[p], t_out);
      end
      if (fp_gt(t_in, t_out)) clip_cull = 1'b1;
    end

    // Clipped end points
    if (!clip_cull) begin
      start  = a;
      finish = b;
      for (int i = 0; i < 4; i++) begin
        delta[32*i +: 32] = fp_sub(b[32*i +: 32], a[32*i +: 32]);
        if (start_clipped) start[32*i +: 32] = fp_fma(t_in, delta[32*i +: 32], a[32*i +: 32]);
        if (end_clipped) finish[32*i +: 32] = fp_fma(t_out, delta[32*i +: 32], a[32*i +: 32]);
      end
      if (!fp_positive(start[127:96]) || !fp_positive(finish[127:96])) clip_cull = 1'b1;
    end

    // Input vertices in front of the eye, for the stipple counter
    screen_a_valid = fp_positive(a[127:96]);
    screen_b_valid = fp_positive(b[127:96]);
    screen_a       = '0;
    screen_b       = '0;
    if (screen_a_valid) screen_a = project(cfg, a);
    if (screen_b_valid) screen_b = project(cfg, b);
    if (fp_is_nan(screen_a.big_x) || fp_is_nan(screen_a.big_y)) screen_a_valid = 1'b0;
    if (fp_is_nan(screen_b.big_x) || fp_is_nan(screen_b.big_y)) screen_b_valid = 1'b0;

    // Projection of the clipped end points
    if (!clip_cull) begin
      s = project(cfg, start);
      e = project(cfg, finish);
      if (s.nan || e.nan) clip_cull = 1'b1;
    end

    if (clip_cull) begin
      item.cull  = 1'b1;
      item.carry = carry_in;
      if (screen_a_valid && screen_b_valid) begin
        item.carry = 20'((longint'(carry_in) + major_length(screen_a, screen_b)) % modulus);
      end
      return item;
    end

    // Stipple count
    from_point = screen_a_valid ? screen_a : s;
    to_point   = screen_b_valid ? screen_b : e;
    count      = (longint'(carry_in) + major_length(from_point, s)) % modulus;
    item.carry = 20'((longint'(carry_in) + major_length(from_point, to_point)) % modulus);

    // Snap
    sx = s.x;
    sy = s.y;
    ex = e.x;
    ey = e.y;
    if (!cfg.aa_enable && cfg.line_width == FP_ONE) begin
      dx      = longint'(ex) - longint'(sx);
      dy      = longint'(ey) - longint'(sy);
      x_major = fix_abs(dx) >= fix_abs(dy);
      forward = x_major ? dx >= 0 : dy >= 0;
      if (diamond_inside(s.x, s.y)) begin
        if (x_major) sx = snap_edge(sx, forward);
        else sy = snap_edge(sy, forward);
      end
      if (diamond_inside(e.x, e.y)) begin
        if (x_major) ex = snap_edge(ex, forward);
        else ey = snap_edge(ey, forward);
      end
    end

    dx = longint'(ex) - longint'(sx);
    dy = longint'(ey) - longint'(sy);
    // A segment through the eye keeps up to one unit of length from rounding.
    if (fix_abs(dx) <= 1 && fix_abs(dy) <= 1) begin
      item.cull = 1'b1;
      return item;
    end

    // Expansion
    cap          = (cfg.cap_mode == 2'd3) ? 2'd0 : cfg.cap_mode;
    cover_width  = '0;
    cover_length = '0;
    if (!cfg.aa_enable) begin
      // The major axis is taken again from the snapped end points, so a snap
      // that turns an x-major line y-major also turns its offset.
      x_major    = fix_abs(dx) >= fix_abs(dy);
      half_width = fp_to_fix(fp_mul(cfg.line_width, FP_HALF));
      normal_x   = x_major ? 24'sd0 : half_width;
      normal_y   = x_major ? half_width : 24'sd0;

      corner_x[0] = fix_sub(sx, normal_x);
      corner_y[0] = fix_sub(sy, normal_y);
      corner_x[1] = fix_add(sx, normal_x);
      corner_y[1] = fix_add(sy, normal_y);
      corner_x[2] = fix_add(ex, normal_x);
      corner_y[2] = fix_add(ey, normal_y);
      corner_x[3] = fix_sub(ex, normal_x);
      corner_y[3] = fix_sub(ey, normal_y);
    end else begin
      fx        = fp_from_fix(26'(dx));
      fy        = fp_from_fix(26'(dy));
      len2      = fp_fma(fx, fx, fp_mul(fy, fy));
      rl        = fp_rsqrt(len2);
      ramp      = fp_add(fp_mul(cfg.line_width, FP_HALF), FP_HALF);
      extension = (cap == 2'd0) ? FP_HALF : ramp;
      ka        = fp_mul(ramp, rl);
      ke        = fp_mul(extension, rl);
      ox        = fp_to_fix(fp_mul(fp_neg(fy), ka));
      oy        = fp_to_fix(fp_mul(fx, ka));
      ddx       = fp_to_fix(fp_mul(fx, ke));
      ddy       = fp_to_fix(fp_mul(fy, ke));

      corner_x[0] = fix_sub(fix_sub(sx, ddx), ox);
      corner_y[0] = fix_sub(fix_sub(sy, ddy), oy);
      corner_x[1] = fix_add(fix_sub(sx, ddx), ox);
      corner_y[1] = fix_add(fix_sub(sy, ddy), oy);
      corner_x[2] = fix_add(fix_add(ex, ddx), ox);
      corner_y[2] = fix_add(fix_add(ey, ddy), oy);
      corner_x[3] = fix_sub(fix_add(ex, ddx), ox);
      corner_y[3] = fix_sub(fix_add(ey, ddy), oy);

      cover_width  = fp_to_fix(fp_add(ramp, ramp));
      cover_length = fp_to_fix(fp_fma(extension, FP_TWO, fp_mul(len2, rl)));
      if (cover_width < 0) cover_width = '0;
      if (cover_width > 24'sd65535) cover_width = 24'sd65535;
      if (cover_length < 0) cover_length = '0;
    end

    // Quad
    quad = '0;
    quad = put_corner(quad, 0, corner_x[0], corner_y[0], s.z);
    quad = put_corner(quad, 1, corner_x[1], corner_y[1], s.z);
    quad = put_corner(quad, 2, corner_x[2], corner_y[2], e.z);
    quad = put_corner(quad, 3, corner_x[3], corner_y[3], e.z);
    quad[289:288] = {1'b0, cfg.aa_enable};
    quad[291:290] = cfg.aa_enable ? cap : 2'd0;
    quad[292]     = first;
    quad[293]     = start_clipped;
    quad[294]     = end_clipped;
    quad[315:296] = 20'(count);
    quad[331:316] = cfg.stipple_pattern;
    quad[339:332] = cfg.stipple_repeat;
    quad[340]     = cfg.stipple_enable;
    quad[359:344] = 16'(cover_width);
    quad[383:360] = cover_length;
    item.quad     = quad;
    return item;
  endfunction

  // ==========================================================================
  // Point
  // ==========================================================================

  function automatic wlx_item_t wlx_point(wlx_cfg_t cfg, logic [127:0] p);
    /* verilator no_inline_task */
    wlx_item_t    item;
    wlx_screen_t  screen;
    logic [31:0]  half_size;
    logic [31:0]  left;
    logic [31:0]  right;
    logic [31:0]  bottom;
    logic [31:0]  top;
    logic [31:0]  band_low;
    logic [31:0]  band_high;
    logic [31:0]  x_low;
    logic [31:0]  x_high;
    logic [31:0]  y_low;
    logic [31:0]  y_high;
    logic [31:0]  clip_left;
    logic [31:0]  clip_right;
    logic [31:0]  clip_bottom;
    logic [31:0]  clip_top;
    logic [31:0]  rs;
    logic [31:0]  s0;
    logic [31:0]  s1;
    logic [31:0]  t0;
    logic [31:0]  t1;
    logic [383:0] quad;

    item = '0;
    if (vertex_bad(p) || !fp_positive(p[127:96]) || !fp_positive(cfg.point_size)) begin
      item.cull = 1'b1;
      return item;
    end

    // Sprite edges
    screen    = project(cfg, p);
    if (screen.nan) begin
      item.cull = 1'b1;
      return item;
    end
    half_size = fp_mul(cfg.point_size, FP_HALF);
    left      = fp_sub(screen.big_x, half_size);
    right     = fp_add(screen.big_x, half_size);
    bottom    = fp_sub(screen.big_y, half_size);
    top       = fp_add(screen.big_y, half_size);

    // Guard band in screen space
    band_low  = fp_fma(fp_neg(cfg.guard_x), cfg.vp_scale_x, cfg.vp_offset_x);
    band_high = fp_fma(cfg.guard_x, cfg.vp_scale_x, cfg.vp_offset_x);
    x_low     = fp_min(band_low, band_high);
    x_high    = fp_max(band_low, band_high);
    band_low  = fp_fma(fp_neg(cfg.guard_y), cfg.vp_scale_y, cfg.vp_offset_y);
    band_high = fp_fma(cfg.guard_y, cfg.vp_scale_y, cfg.vp_offset_y);
    y_low     = fp_min(band_low, band_high);
    y_high    = fp_max(band_low, band_high);

    if (fp_le(right, x_low) || fp_ge(left, x_high) || fp_le(top, y_low) ||
        fp_ge(bottom, y_high)) begin
      item.cull = 1'b1;
      return item;
    end

    // Clip and texture coordinates
    clip_left   = fp_max(left, x_low);
    clip_right  = fp_min(right, x_high);
    clip_bottom = fp_max(bottom, y_low);
    clip_top    = fp_min(top, y_high);
    rs          = fp_recip(cfg.point_size);
    s0          = fp_mul(fp_sub(clip_left, left), rs);
    s1          = fp_mul(fp_sub(clip_right, left), rs);
    t0          = fp_mul(fp_sub(clip_bottom, bottom), rs);
    t1          = fp_mul(fp_sub(clip_top, bottom), rs);

    // Quad
    quad = '0;
    quad = put_corner(quad, 0, fp_to_fix(clip_left), fp_to_fix(clip_bottom), screen.z);
    quad = put_corner(quad, 1, fp_to_fix(clip_right), fp_to_fix(clip_bottom), screen.z);
    quad = put_corner(quad, 2, fp_to_fix(clip_right), fp_to_fix(clip_top), screen.z);
    quad = put_corner(quad, 3, fp_to_fix(clip_left), fp_to_fix(clip_top), screen.z);
    quad[289:288] = 2'd2;
    quad[293]     = !(fp_eq(clip_left, left) && fp_eq(clip_right, right) &&
                      fp_eq(clip_bottom, bottom) && fp_eq(clip_top, top));
    quad[311:296] = fp_to_unorm16(s0);
    quad[327:312] = fp_to_unorm16(s1);
    quad[343:328] = fp_to_unorm16(t0);
    quad[359:344] = fp_to_unorm16(t1);
    item.quad     = quad;
    return item;
  endfunction

endpackage
