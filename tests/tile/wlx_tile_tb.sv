// ============================================================================
// wlx_tile_tb.sv
// Unit testbench of the lane tile against the model
// ============================================================================

`timescale 1ns / 1ps

module wlx_tile_tb;

  import wlx_model_pkg::*;

  // ==========================================================================
  // Clock, reset and the tile
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         vin_valid = 1'b0;
  logic [137:0] vin_data = '0;
  logic         vin_credit;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [6:0]   res_slot;
  logic [2:0]   res_beat;
  logic         res_cull;
  logic         res_credit = 1'b0;
  logic [11:0]  scan_out;

  always #0.5 clk = ~clk;

  wlx_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .vin_valid  (vin_valid),
    .vin_data   (vin_data),
    .vin_credit (vin_credit),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_slot   (res_slot),
    .res_beat   (res_beat),
    .res_cull   (res_cull),
    .res_credit (res_credit),
    .scan_en    (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Stimulus and expected results
  // ==========================================================================

  localparam logic [2:0] KIND_START = 3'd0;
  localparam logic [2:0] KIND_END = 3'd1;
  localparam logic [2:0] KIND_POINT = 3'd2;

  logic [137:0] word_queue [$];
  int           gap_queue [$];
  logic [6:0]   expect_slot [$];
  logic         expect_cull [$];
  logic [383:0] expect_quad [$];
  int           expect_group [$];
  longint       expect_sent [$];

  wlx_cfg_t     shadow_cfg;
  logic [127:0] shadow_previous;
  logic [19:0]  shadow_carry;
  logic         shadow_first;
  logic [6:0]   next_slot;

  // Group 1 holds items on which the model and the specification differ (a Z that is a
  // NaN for an input vertex of the stipple counter), so they are counted apart.
  int current_group = 0;
  int group_errors [2] = '{0, 0};
  int group_items [2] = '{0, 0};
  int items_checked = 0;
  int beats_checked = 0;
  int errors = 0;
  int culled_items = 0;
  int clipped_items = 0;

  task automatic send_word(input logic [2:0] kind, input logic [127:0] data, input logic [6:0] slot,
                           input int gap);
    word_queue.push_back({kind, slot, data});
    gap_queue.push_back(gap);
  endtask

  int items_made = 0;

  task automatic expect_item(input logic [6:0] slot, input wlx_item_t item);
    items_made++;
    expect_slot.push_back(slot);
    expect_cull.push_back(item.cull);
    expect_quad.push_back(item.quad);
    expect_group.push_back(current_group);
    if (item.cull) begin
      culled_items++;
    end
    else if (item.quad[293] || item.quad[294]) begin
      clipped_items++;
    end
  endtask

  // Commands are collected first and run through the model at one call site, which
  // keeps the compiled testbench small.
  int           command_group [$];
  logic [2:0]   command_kind [$];
  logic [127:0] command_data [$];
  wlx_cfg_t     command_cfg [$];

  task automatic line_start(input logic [127:0] v);
    command_kind.push_back(KIND_START);
    command_data.push_back(v);
    command_cfg.push_back(shadow_cfg);
    command_group.push_back(current_group);
  endtask

  task automatic line_end(input logic [127:0] v);
    command_kind.push_back(KIND_END);
    command_data.push_back(v);
    command_cfg.push_back(shadow_cfg);
    command_group.push_back(current_group);
  endtask

  task automatic point(input logic [127:0] v);
    command_kind.push_back(KIND_POINT);
    command_data.push_back(v);
    command_cfg.push_back(shadow_cfg);
    command_group.push_back(current_group);
  endtask

  task automatic state_packet(input wlx_cfg_t cfg);
    command_kind.push_back(3'd3);
    command_data.push_back('0);
    command_cfg.push_back(cfg);
    command_group.push_back(current_group);
    shadow_cfg = cfg;
  endtask

  int gap_percent = 0;
  int trace_slot = -1;

  function automatic int random_gap();
    return (int'($urandom_range(99)) < gap_percent) ? int'($urandom_range(1, 30)) : 0;
  endfunction

  task automatic run_commands();
    wlx_item_t    item;
    logic [383:0] packet;
    logic [2:0]   kind;
    logic [127:0] v;
    wlx_cfg_t     cfg;

    while (command_kind.size() > 0) begin
      kind = command_kind.pop_front();
      v = command_data.pop_front();
      cfg = command_cfg.pop_front();
      current_group = command_group.pop_front();
      case (kind)
        KIND_START: begin
          send_word(KIND_START, v, 7'd0, random_gap());
          shadow_previous = v;
          shadow_first = 1'b1;
        end
        KIND_END: begin
          item = wlx_segment(cfg, shadow_previous, v, shadow_first ? 20'd0 : shadow_carry,
                             shadow_first);
          if (trace_slot == items_made) begin
            $display("TRACE segment slot %0d a %h b %h carry %h first %0d cfg %h", next_slot,
                     shadow_previous, v, shadow_carry, shadow_first, cfg);
          end
          send_word(KIND_END, v, next_slot, random_gap());
          expect_item(next_slot, item);
          next_slot++;
          shadow_carry = item.carry;
          shadow_first = 1'b0;
          shadow_previous = v;
        end
        KIND_POINT: begin
          item = wlx_point(cfg, v);
          if (trace_slot == items_made) begin
            $display("TRACE point slot %0d p %h cfg %h", next_slot, v, cfg);
          end
          send_word(KIND_POINT, v, next_slot, random_gap());
          expect_item(next_slot, item);
          next_slot++;
        end
        default: begin
          packet = wlx_cfg_to_packet(cfg);
          send_word(3'd3, packet[127:0], 7'd0, random_gap());
          send_word(3'd4, packet[255:128], 7'd0, 0);
          send_word(3'd5, packet[383:256], 7'd0, 0);
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Random values
  // ==========================================================================

  function automatic logic [31:0] random_float(input int low_exponent, input int high_exponent);
    int exponent;
    exponent = low_exponent + int'($urandom_range(high_exponent - low_exponent));
    return {1'($urandom), 8'(exponent), 23'($urandom)};
  endfunction

  function automatic logic [31:0] random_positive(input int low_exponent, input int high_exponent);
    logic [31:0] value;
    value = random_float(low_exponent, high_exponent);
    value[31] = 1'b0;
    return value;
  endfunction

  function automatic logic [31:0] random_special();
    case ($urandom_range(5))
      0: return 32'h7FC0_0000;
      1: return 32'h7F80_0000;
      2: return 32'hFF80_0000;
      3: return {1'($urandom), 8'd0, 23'($urandom)};
      4: return {1'($urandom), 31'd0};
      default: return 32'h7FA0_0001;
    endcase
  endfunction

  function automatic logic [127:0] random_vertex(input int special_percent);
    logic [31:0] c [4];
    c[0] = random_float(122, 128);
    c[1] = random_float(122, 128);
    c[2] = random_float(121, 127);
    c[3] = ($urandom_range(99) < 80) ? random_positive(125, 128) : random_float(123, 127);
    if (int'($urandom_range(99)) < special_percent) begin
      c[$urandom_range(3)] = random_special();
    end
    if ($urandom_range(99) < 10) begin
      c[2] = {1'b0, c[3][30:0]};
    end
    if (int'($urandom_range(99)) < special_percent / 3) begin
      c[3] = random_positive(252, 254);
      c[$urandom_range(2)] = random_float(250, 254);
    end
    return {c[3], c[2], c[1], c[0]};
  endfunction

  function automatic wlx_cfg_t random_config();
    wlx_cfg_t cfg;
    cfg = wlx_cfg_default();
    cfg.vp_scale_x = random_float(131, 137);
    cfg.vp_scale_y = random_float(131, 137);
    cfg.vp_scale_z = random_positive(125, 127);
    cfg.vp_offset_x = random_positive(130, 136);
    cfg.vp_offset_y = random_positive(130, 136);
    cfg.vp_offset_z = random_positive(124, 126);
    cfg.guard_x = random_positive(127, 128);
    cfg.guard_y = random_positive(127, 128);
    cfg.line_width = ($urandom_range(2) == 0) ? 32'h3F80_0000 : random_positive(125, 131);
    cfg.point_size = ($urandom_range(9) == 0) ? random_special() : random_positive(126, 133);
    cfg.stipple_pattern = 16'($urandom);
    cfg.stipple_repeat = ($urandom_range(1) == 0) ? 8'($urandom_range(3)) : 8'($urandom);
    cfg.stipple_enable = 1'($urandom);
    cfg.aa_enable = 1'($urandom);
    cfg.cap_mode = 2'($urandom);
    if ($urandom_range(19) == 0) begin
      cfg.guard_x = random_special();
    end
    if ($urandom_range(19) == 0) begin
      cfg.vp_scale_x = {1'($urandom), 31'h7F80_0000};
    end
    return cfg;
  endfunction

  // binary32 bits of a real, rounded to nearest; the directed values are all normal
  function automatic logic [31:0] single(input real value);
    logic [63:0] double_bits;
    logic [52:0] mantissa;
    logic [23:0] rounded;
    int          exponent;
    if (value == 0.0) begin
      return 32'd0;
    end
    double_bits = $realtobits(value);
    exponent = int'(double_bits[62:52]) - 1023 + 127;
    mantissa = {1'b1, double_bits[51:0]};
    rounded = mantissa[52:29] + 24'(mantissa[28] & ((mantissa[27:0] != 0) | mantissa[29]));
    if (rounded == 24'd0) begin
      exponent++;
    end
    return {double_bits[63], 8'(exponent), rounded[22:0]};
  endfunction

  function automatic logic [127:0] vertex(input real x, input real y, input real z, input real w);
    return {single(w), single(z), single(y), single(x)};
  endfunction

  // ==========================================================================
  // Hub side of the bus: input credits
  // ==========================================================================

  int  input_credits = 0;
  int  gap_left = 0;
  bit  hold_input = 1'b0;
  longint cycle = 0;
  longint last_word_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    int credits_now;
    credits_now = input_credits + int'(vin_credit);
    vin_valid <= 1'b0;
    if (rst_n && !hold_input && (word_queue.size() > 0) && (credits_now > 0)) begin
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end
      else begin
        vin_valid <= 1'b1;
        vin_data <= word_queue.pop_front();
        void'(gap_queue.pop_front());
        if (gap_queue.size() > 0) begin
          gap_left <= gap_queue[0];
        end
        credits_now--;
        last_word_cycle <= cycle;
      end
    end
    input_credits <= rst_n ? credits_now : 0;
  end

  // ==========================================================================
  // Hub side of the results: checks and result credits
  // ==========================================================================

  int      credit_delay_low = 2;
  int      credit_delay_high = 2;
  longint  credit_due [$];
  int      initial_credits = 0;
  logic [2:0] beat_expected = 3'd0;
  longint  first_beat_cycle [$];

  bit ignore_results = 1'b0;

  always @(posedge clk) begin
    if (ignore_results) begin
      beat_expected <= 3'd0;
    end
    else if (res_valid) begin
      if (expect_slot.size() == 0) begin
        $display("ERROR unexpected beat slot %0d beat %0d", res_slot, res_beat);
        errors++;
      end
      else begin
        logic [63:0] want;
        want = expect_cull[0] ? 64'd0 : expect_quad[0][64*beat_expected +: 64];
        if ((res_slot !== expect_slot[0]) || (res_beat !== beat_expected) ||
            (res_cull !== expect_cull[0]) || (res_data !== want)) begin
          group_errors[expect_group[0]]++;
          if (errors < 20) begin
            $display("ERROR item %0d slot %0d beat %0d cull %0d data %h, expected slot %0d beat %0d cull %0d data %h",
                     items_checked, res_slot, res_beat, res_cull, res_data, expect_slot[0], beat_expected,
                     expect_cull[0], want);
          end
          errors++;
        end
        beats_checked++;
        if (beat_expected == 3'd0) begin
          first_beat_cycle.push_back(cycle);
        end
        if (expect_cull[0] || (beat_expected == 3'd5)) begin
          void'(expect_slot.pop_front());
          void'(expect_cull.pop_front());
          void'(expect_quad.pop_front());
          group_items[expect_group[0]]++;
          void'(expect_group.pop_front());
          beat_expected <= 3'd0;
          items_checked++;
        end
        else begin
          beat_expected <= beat_expected + 3'd1;
        end
      end
      credit_due.push_back(cycle + longint'($urandom_range(credit_delay_high - credit_delay_low)) +
                           longint'(credit_delay_low));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 0;
    end
  end

  always @(posedge clk) begin
    res_credit <= 1'b0;
    if (rst_n && !ignore_results) begin
      if (initial_credits < 4) begin
        res_credit <= 1'b1;
        initial_credits <= initial_credits + 1;
      end
      else if ((credit_due.size() > 0) && (credit_due[0] <= cycle)) begin
        res_credit <= 1'b1;
        void'(credit_due.pop_front());
      end
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic drain(input int limit);
    int waited;
    run_commands();
    waited = 0;
    while (((word_queue.size() > 0) || (expect_slot.size() > 0)) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR drain timed out with %0d words and %0d items left", word_queue.size(),
               expect_slot.size());
      errors++;
      word_queue.delete();
      gap_queue.delete();
      expect_slot.delete();
      expect_cull.delete();
      expect_quad.delete();
      expect_group.delete();
    end
    repeat (120) @(posedge clk);
  endtask

  task automatic random_segment_or_point(input int special_percent);
    int choice;
    choice = int'($urandom_range(99));
    if (choice < 30) begin
      point(random_vertex(special_percent));
    end
    else if (choice < 70) begin
      line_start(random_vertex(special_percent));
      line_end(random_vertex(special_percent));
    end
    else begin
      line_start(random_vertex(special_percent));
      repeat ($urandom_range(1, 5)) begin
        line_end(random_vertex(special_percent));
      end
    end
  endtask

  // ==========================================================================
  // Directed items
  // ==========================================================================

  task automatic directed();
    wlx_cfg_t cfg;

    cfg = wlx_cfg_default();
    cfg.vp_scale_x = 32'h4380_0000;
    cfg.vp_scale_y = 32'h4370_0000;
    cfg.vp_scale_z = 32'h3F00_0000;
    cfg.vp_offset_x = 32'h4380_0000;
    cfg.vp_offset_y = 32'h4370_0000;
    cfg.vp_offset_z = 32'h3F00_0000;
    cfg.guard_x = 32'h3FC0_0000;
    cfg.guard_y = 32'h3FC0_0000;
    state_packet(cfg);

    // each plane entering and exiting, and both ends
    line_start(vertex(-3.0, 0.1, 0.5, 1.0));
    line_end(vertex(0.2, 0.3, 0.5, 1.0));
    line_end(vertex(3.5, 0.2, 0.4, 1.0));
    line_start(vertex(0.1, -4.0, 0.5, 1.0));
    line_end(vertex(0.1, 4.0, 0.5, 1.0));
    line_start(vertex(0.1, 0.2, -0.5, 1.0));
    line_end(vertex(0.3, 0.2, 1.5, 1.0));
    line_start(vertex(-5.0, -5.0, -1.0, 1.0));
    line_end(vertex(5.0, 5.0, 2.0, 1.0));

    // near plane through the eye, and both ends behind it
    line_start(vertex(0.5, 0.25, 0.5, 1.0));
    line_end(vertex(0.5, 0.25, -3.0, -1.0));
    line_start(vertex(0.5, 0.25, -0.5, -1.0));
    line_end(vertex(0.2, 0.25, -3.0, -1.0));
    line_end(vertex(0.2, 0.3, 0.5, 1.0));

    // zero length and snap cases, width one aliased
    cfg.line_width = 32'h3F80_0000;
    cfg.aa_enable = 1'b0;
    state_packet(cfg);
    line_start(vertex(0.1, 0.1, 0.5, 1.0));
    line_end(vertex(0.1, 0.1, 0.5, 1.0));
    line_start(vertex(0.0, 0.0, 0.5, 1.0));
    line_end(vertex(0.5, 0.1, 0.5, 1.0));
    line_end(vertex(0.52, 0.7, 0.5, 1.0));
    line_end(vertex(-0.3, -0.2, 0.5, 1.0));
    line_start(vertex(0.00195, 0.00208, 0.5, 1.0));
    line_end(vertex(0.00195, 0.00208, 0.5, 1.0));

    // caps and antialiasing
    for (int cap = 0; cap < 4; cap++) begin
      cfg.aa_enable = 1'b1;
      cfg.cap_mode = 2'(cap);
      cfg.line_width = 32'h4040_0000;
      state_packet(cfg);
      line_start(vertex(-0.5, -0.25, 0.5, 1.0));
      line_end(vertex(0.5, 0.3, 0.6, 1.0));
      line_end(vertex(0.5, 0.3, 0.6, 1.0));
      line_end(vertex(-0.7, 0.8, 0.1, 2.0));
    end

    // Butt caps extend by 0.5. For this segment the last unit of that constant
    // moves the end offset across a rounding boundary of every corner.
    cfg.cap_mode = 2'd0;
    cfg.line_width = 32'h4040_0000;
    state_packet(cfg);
    line_start(128'h3F80_0000_3F00_0000_3F4F_DF3B_3F66_E979);
    line_end(128'h3F80_0000_3F00_0000_3F06_E979_3EC3_9581);

    // points at the guard band and degenerate sizes
    cfg.point_size = 32'h4180_0000;
    state_packet(cfg);
    point(vertex(1.49, 0.0, 0.5, 1.0));
    point(vertex(-1.52, 1.49, 0.5, 1.0));
    point(vertex(1.6, 0.0, 0.5, 1.0));
    point(vertex(0.0, -1.5, 0.5, 1.0));
    point(vertex(0.0, 0.0, 0.5, -1.0));
    point(vertex(0.0, 0.0, 0.5, 0.0));
    cfg.point_size = 32'h0000_0000;
    state_packet(cfg);
    point(vertex(0.0, 0.0, 0.5, 1.0));
    cfg.point_size = 32'hFFC0_0000;
    state_packet(cfg);
    point(vertex(0.0, 0.0, 0.5, 1.0));

    // NaN and infinite inputs
    cfg.point_size = 32'h4100_0000;
    state_packet(cfg);
    point({32'h3F80_0000, 32'h7FC0_0000, 32'h0, 32'h0});
    line_start({32'h3F80_0000, 32'h0, 32'h7F80_0000, 32'h0});
    line_end(vertex(0.1, 0.1, 0.5, 1.0));
    line_end(vertex(0.2, 0.1, 0.5, 1.0));
    line_end({32'h7FC0_0000, 32'h0, 32'h0, 32'h0});
    line_end(vertex(0.3, 0.1, 0.5, 1.0));

    // segment through the eye, from P to -P, and a very far vertex
    line_start(vertex(0.3, 0.2, 0.5, 1.0));
    line_end(vertex(-0.3, -0.2, -0.5, -1.0));
    line_start(vertex(0.3, 0.2, 0.5, 1.0));
    line_end({32'h7F00_0000, 32'h3F00_0000, 32'h3F80_0000, 32'h3F80_0000});
    line_end(vertex(0.1, 0.4, 0.5, 1.0));
    point({32'h7F00_0000, 32'h3F00_0000, 32'h3F80_0000, 32'h3F80_0000});

    // Both ends inside a guard band of 4, with x differences beyond the range,
    // so only ends that are not clipped take the vertices as they are.
    cfg.guard_x = 32'h4080_0000;
    state_packet(cfg);
    line_start({32'h7E70_BDC2, 32'h3F00_0000, 32'h0000_0000, 32'hFF61_B1E6});
    line_end({32'h7E70_BDC2, 32'h3F00_0000, 32'h0000_0000, 32'h7F61_B1E6});
    cfg.guard_x = 32'h3FC0_0000;
    state_packet(cfg);

    // NaN projections: X of the start vertex, then Z of the clipped points
    cfg.vp_scale_x = 32'h7F80_0000;
    state_packet(cfg);
    line_start(vertex(0.0, 0.2, 0.5, 1.0));
    line_end(vertex(0.4, 0.3, 0.5, 1.0));
    line_end(vertex(0.5, 0.1, 0.5, 1.0));
    point(vertex(0.0, 0.1, 0.5, 1.0));
    cfg.vp_scale_x = 32'h4380_0000;
    cfg.vp_scale_z = 32'h7F80_0000;
    state_packet(cfg);
    point(vertex(0.1, 0.1, 0.0, 1.0));
    current_group = 1;
    line_start(vertex(0.1, 0.2, 0.0, 1.0));
    line_end(vertex(0.4, 0.3, 0.5, 1.0));
    line_end(vertex(0.2, 0.3, 0.4, 1.0));
    current_group = 0;
    cfg.vp_scale_z = 32'h3F00_0000;
    state_packet(cfg);
    line_start(vertex(0.1, 0.2, 0.5, 1.0));
    line_end(vertex(0.4, 0.3, 0.5, 1.0));

    // strips with the stipple carry, repeat 3
    cfg.stipple_repeat = 8'd3;
    cfg.stipple_enable = 1'b1;
    cfg.aa_enable = 1'b0;
    cfg.line_width = 32'h4000_0000;
    state_packet(cfg);
    line_start(vertex(-0.9, -0.9, 0.5, 1.0));
    for (int i = 0; i < 12; i++) begin
      line_end(vertex(-0.9 + 0.31 * i, 0.9 - 0.23 * i, 0.5, 1.0 + 0.05 * i));
    end
    line_end(vertex(-3.0, 0.0, 0.5, 1.0));
    line_end(vertex(-3.5, 0.5, 0.5, 1.0));
    line_end(vertex(0.0, 0.0, -2.0, -1.0));
    line_end(vertex(0.2, 0.1, 0.5, 1.0));
  endtask

  // ==========================================================================
  // Throughput and latency
  // ==========================================================================

  task automatic throughput(output int worst, output real mean);
    int first;
    int count;
    first = first_beat_cycle.size();
    credit_delay_low = 2;
    credit_delay_high = 4;
    line_start(random_vertex(0));
    for (int i = 0; i < 40; i++) begin
      if (i == 20) begin
        state_packet(random_config());
      end
      case (i % 4)
        0: begin
          line_start(random_vertex(0));
          line_end(random_vertex(0));
        end
        1: line_end(random_vertex(0));
        2: point(random_vertex(0));
        default: begin
          line_start(random_vertex(0));
          line_end(random_vertex(0));
        end
      endcase
    end
    drain(20000);
    worst = 0;
    mean = 0.0;
    count = 0;
    for (int i = first + 4; i < first_beat_cycle.size() - 2; i++) begin
      int interval;
      interval = int'(first_beat_cycle[i] - first_beat_cycle[i-1]);
      if (interval > worst) begin
        worst = interval;
      end
      mean = mean + real'(interval);
      count++;
    end
    mean = (count > 0) ? mean / count : 0.0;
  endtask

  bit     latency_armed = 1'b0;
  longint latency_sent = 0;
  longint latency_seen = 0;

  always @(posedge clk) begin
    if (latency_armed && vin_valid && (latency_sent == 0)) begin
      latency_sent = cycle;
    end
    if (latency_armed && res_valid && (latency_seen == 0)) begin
      latency_seen = cycle;
    end
  end

  task automatic latency(output int cycles);
    line_start(vertex(-0.5, -0.25, 0.5, 1.0));
    drain(2000);
    latency_armed = 1'b1;
    line_end(vertex(0.5, 0.3, 0.6, 1.0));
    drain(2000);
    latency_armed = 1'b0;
    cycles = int'(latency_seen - latency_sent);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int seed;
    int count;
    int worst;
    real mean;
    int latency_cycles;
    int failures;
    int reset_items;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("trace=%d", trace_slot));
    count = 400;
    void'($value$plusargs("items=%d", count));

    shadow_cfg = wlx_cfg_default();
    shadow_previous = '0;
    shadow_carry = '0;
    shadow_first = 1'b1;
    next_slot = 7'd0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // default configuration, no packet
    line_start(vertex(-0.5, -0.5, 0.5, 1.0));
    line_end(vertex(0.5, 0.25, 0.5, 1.0));
    point(vertex(0.1, 0.2, 0.3, 1.0));
    drain(5000);

    directed();
    drain(20000);

    // random items, configuration changes and gaps
    gap_percent = 15;
    for (int i = 0; i < count; i++) begin
      if ($urandom_range(24) == 0) begin
        state_packet(random_config());
      end
      random_segment_or_point(($urandom_range(9) == 0) ? 30 : 0);
    end
    drain(200000);

    // late result credits stall the lane
    credit_delay_low = 0;
    credit_delay_high = 40;
    for (int i = 0; i < count / 4; i++) begin
      if ($urandom_range(30) == 0) begin
        state_packet(random_config());
      end
      random_segment_or_point(5);
    end
    drain(200000);

    // reset in mid-traffic, after which the lane starts from the default configuration
    gap_percent = 10;
    for (int i = 0; i < 40; i++) begin
      if (i == 10) begin
        state_packet(random_config());
      end
      random_segment_or_point(0);
    end
    run_commands();
    repeat (150 + $urandom_range(100)) @(posedge clk);
    hold_input = 1'b1;
    ignore_results = 1'b1;
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    word_queue.delete();
    gap_queue.delete();
    expect_slot.delete();
    expect_cull.delete();
    expect_quad.delete();
    expect_group.delete();
    credit_due.delete();
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    ignore_results = 1'b0;
    hold_input = 1'b0;
    shadow_cfg = wlx_cfg_default();
    shadow_first = 1'b1;
    shadow_carry = '0;
    reset_items = items_checked;
    for (int i = 0; i < 60; i++) begin
      random_segment_or_point(0);
    end
    drain(50000);
    reset_items = items_checked - reset_items;

    gap_percent = 0;
    throughput(worst, mean);
    latency(latency_cycles);

    failures = 0;
    $display("CHECK items: %0d items, %0d beats checked, %0d culled, %0d clipped, %0d mismatches",
             group_items[0], beats_checked, culled_items, clipped_items, errors - group_errors[1]);
    if (errors != group_errors[1]) begin
      failures++;
    end
    $display("CHECK reset: %0d items checked after a reset in mid-traffic", reset_items);
    if (reset_items < 60) begin
      failures++;
      $display("ERROR too few items after the reset");
    end
    $display("CHECK divergence: %0d items where the model reads Z for the stipple vertices, %0d mismatches",
             group_items[1], group_errors[1]);
    if (group_errors[1] != 0) begin
      failures++;
      $display("ERROR divergence items differ from the model");
    end
    $display("CHECK throughput: first beats %0d cycles apart at most, %0.2f on average (limit 14)",
             worst, mean);
    if (worst > 14) begin
      failures++;
      $display("ERROR throughput interval %0d above 14", worst);
    end
    $display("CHECK latency: %0d cycles from vin pins to the first result beat (limit 75)",
             latency_cycles);
    if (latency_cycles > 75) begin
      failures++;
      $display("ERROR latency %0d above 75", latency_cycles);
    end
    if (failures == 0) begin
      $display("RESULT PASS");
    end
    else begin
      $display("RESULT FAIL %0d", failures);
    end
    $finish;
  end

endmodule
