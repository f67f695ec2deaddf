// ============================================================================
// wlx_feeder.sv
// Vertex feeder with cache, queues and lane choice
// ============================================================================

module wlx_feeder #(
  parameter int LANES = 6,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_enable,
  input  logic             port_reset_n,
  input  logic             scan_en,

  // Vertex port
  input  logic             vtx_valid,
  output logic             vtx_ready,
  input  logic [159:0]     vtx_data,

  // Commit
  input  logic             capture,
  output logic             capture_allowed,

  // Slot release and lane credits
  input  logic             slot_release,
  input  logic [LANES-1:0] vin_credit,

  // Send stage
  output logic             send_valid,
  output logic [2:0]       send_lane,
  output logic [2:0]       send_kind,
  output logic [6:0]       send_slot,
  output logic [1:0]       send_source,
  output logic [127:0]     forward_data,
  output logic [127:0]     bank_data [2],

  // Word straight from the head
  output logic             direct_armed,
  output logic             direct_valid,
  output logic [2:0]       direct_lane,
  output logic [2:0]       direct_kind,
  output logic [6:0]       direct_slot,
  output logic [127:0]     direct_data
);

  localparam int FREE_BITS  = $clog2(DEPTH + 5);

  localparam logic [1:0] SOURCE_FORWARD = 2'd0;
  localparam logic [1:0] SOURCE_BANK0   = 2'd1;
  localparam logic [1:0] SOURCE_PACKET  = 2'd3;

  localparam logic [2:0] WORD_START  = 3'd0;
  localparam logic [2:0] WORD_END    = 3'd1;
  localparam logic [2:0] WORD_POINT  = 3'd2;
  localparam logic [2:0] WORD_STATE0 = 3'd3;

  logic                             next_valid;
  logic [139:0]                     next_beat;
  logic                             next_take;
  logic [8:0]                       next_index;
  logic                             head_valid;
  logic [139:0]                     head_beat;
  logic                             head_take;
  logic                             head_sent;
  logic                             next_end;
  logic                             next_point;
  logic                             next_start;
  logic [2:0]                       next_word_kind;
  logic                             next_in_strip;
  logic                             head_free;
  logic                             slot_free;
  logic                             early_ready;
  logic [2:0]                       early_lane;
  logic [6:0]                       early_slot;
  logic                             early;
  logic                             word_from_input;
  logic [2:0]                       sent_lane;
  logic [2:0]                       start_lane;
  logic                             choice_move;
  logic                             issue_clk;
  logic [139:0]                     head_inverted;
  logic [127:0]                     head_position;
  logic [1:0]                       head_kind;
  logic                             head_ref;
  logic [8:0]                       head_index;
  logic                             is_point;
  logic                             is_start;
  logic                             segment_end;
  logic                             makes_word;
  logic                             needs_slot;
  logic                             writes_cache;
  logic [2:0]                       head_lane;
  logic [2:0]                       chosen_lane;

  logic                             strip_open;
  logic [2:0]                       strip_lane;
  logic                             strip_open_next;
  logic [2:0]                       strip_lane_next;
  logic [6:0]                       next_slot;
  logic [7:0]                       used_slots;
  logic [7:0]                       used_after_release;
  logic [7:0]                       used_after_allocate;
  logic                             slots_full;
  logic                             forward_valid;
  logic [8:0]                       forward_index;
  logic                             forward_hit;
  logic [LANES-1:0]                 credit_in;

  logic [LANES-1:0]                 lane_empty;
  logic [LANES-1:0]                 lane_full;
  logic [LANES-1:0][1:0]            lane_head_kind;
  logic [LANES-1:0][8:0]            lane_head_index;
  logic [LANES-1:0][6:0]            lane_head_slot;
  logic [LANES-1:0]                 lane_head_bank;
  logic [LANES-1:0]                 lane_names_index;
  logic [LANES-1:0]                 lane_credit_available;
  logic [LANES-1:0][FREE_BITS-1:0]  lane_free;
  logic [LANES-1:0]                 lane_packet_pending;
  logic [LANES-1:0]                 lane_packet_ready;
  logic [LANES-1:0]                 lane_packet_held;
  logic [LANES-1:0][1:0]            lane_packet_word;
  logic [LANES-1:0]                 lane_push;
  logic [LANES-1:0]                 lane_pop;
  logic [LANES-1:0]                 lane_packet_sent;
  logic [LANES-1:0]                 lane_word_sent;
  logic [LANES-1:0]                 lane_hold_after_capture;

  logic [LANES-1:0]                 eligible;
  logic [LANES-1:0]                 blocked;
  logic                             head_writes;
  logic                             all_blocked;
  logic                             conflict;
  logic [LANES-1:0]                 request;
  logic [LANES-1:0]                 grant;
  logic [2:0]                       grant_lane;
  logic                             send_queued;
  logic [2:0]                       last_send;
  logic                             granted_packet;
  logic                             granted_bank;
  logic [8:0]                       granted_index;
  logic [1:0]                       granted_kind;
  logic [6:0]                       granted_slot;
  logic [1:0]                       granted_word;
  logic                             queued_read;
  logic                             slot_stall;
  logic                             queue_stall;
  logic                             hazard_stall;
  logic                             packet_block;
  logic                             bypass_ready;
  logic                             bypass;
  logic                             direct_ready;
  logic                             head_word_ready;
  logic                             head_direct;
  logic [2:0]                       head_word_kind;
  logic                             bypass_read;
  logic                             push;
  logic                             assign_lane;
  logic                             allocate;
  logic [1:0]                       bank_read;
  logic [1:0]                       bank_write;
  logic [1:0]                       bank_enable;
  logic [7:0]                       bank_address [2];
  logic                             forward_clk;
  logic [1:0]                       held;
  logic                             port_take;
  logic                             port_to_main;
  logic                             skid_opens;
  logic                             port_ref;
  logic [1:0]                       bank_busy;
  logic                             port_read;
  logic                             port_read_q;
  logic                             next_ref;
  logic                             next_carries;
  logic                             head_forward;
  logic                             next_forward;
  logic [127:0]                     next_position;
  logic                             opens_waiting;
  logic [1:0]                       before_capture;
  logic [1:0]                       before_capture_next;
  logic                             head_before_capture;

  // ==========================================================================
  // Input register and header decode
  // ==========================================================================

  wlx_input_buffer u_input (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_enable  (port_enable),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_data     (vtx_data),
    .head_valid   (next_valid),
    .head_beat    (next_beat),
    .head_take    (next_take),
    .port_take    (port_take),
    .port_to_main (port_to_main),
    .skid_opens   (skid_opens),
    .held         (held)
  );

  // ==========================================================================
  // Issue register
  // ==========================================================================

  // The overwrite check of a beat is made as it enters this register, so
  // that it comes from registers when the beat is at the head.
  assign next_index = next_beat[139:131];
  assign next_take  = next_valid && (!head_valid || head_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= next_take || (head_valid && !head_take);
    end
  end

  wlx_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (next_take || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  // Stored inverted to spare an inverter per bit on the copy
  always_ff @(posedge issue_clk) begin
    head_inverted <= ~next_beat;
  end

  // A beat whose word left early (below) makes no word at the head
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_sent <= 1'b0;
      sent_lane <= '0;
    end else if (next_take) begin
      head_sent <= early;
      sent_lane <= early_lane;
    end
  end

  assign head_beat = ~head_inverted;

  assign head_position = head_beat[127:0];
  assign head_kind     = head_beat[129:128];
  assign head_ref      = head_beat[130];
  assign head_index    = head_beat[139:131];

  assign is_point     = (head_kind == 2'd0);
  assign is_start     = (head_kind == 2'd1);
  assign segment_end  = (head_kind == 2'd2) && strip_open;
  assign makes_word   = (is_point || is_start || segment_end) && !head_sent;
  assign needs_slot   = is_point || segment_end;
  assign writes_cache = !head_ref;
  assign head_lane    = segment_end ? strip_lane : chosen_lane;
  assign start_lane   = head_sent ? sent_lane : chosen_lane;

  // ==========================================================================
  // Lane queues
  // ==========================================================================

  always_comb begin
    strip_open_next = strip_open;
    strip_lane_next = strip_lane;
    if (head_take && is_start) begin
      strip_open_next = 1'b1;
      strip_lane_next = start_lane;
    end else if (head_take && is_point) begin
      strip_open_next = 1'b0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_push[l]               = push && (int'(head_lane) == l);
    assign lane_pop[l]                = grant[l] && !lane_packet_ready[l];
    assign lane_packet_sent[l]        = grant[l] && lane_packet_ready[l];
    assign lane_word_sent[l]          = grant[l] || (bypass && int'(head_lane) == l)
                                        || (early && int'(early_lane) == l);
    assign lane_hold_after_capture[l] = strip_open_next && (int'(strip_lane_next) == l);

    wlx_lane_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk                 (clk),
      .reset_n             (reset_n),
      .scan_en             (scan_en),
      .push                (lane_push[l]),
      .push_kind           (head_word_kind[1:0]),
      .push_index          (head_index),
      .push_slot           (needs_slot ? next_slot : 7'd0),
      .push_in_strip       (segment_end),
      .push_before_capture (head_before_capture),
      .pop                 (lane_pop[l]),
      .empty               (lane_empty[l]),
      .full                (lane_full[l]),
      .head_kind           (lane_head_kind[l]),
      .head_index          (lane_head_index[l]),
      .head_slot           (lane_head_slot[l]),
      .head_bank           (lane_head_bank[l]),
      .compare_index       (next_index),
      .compare_load        (next_take),
      .compare_write       (!next_beat[130]),
      .names_index         (lane_names_index[l]),
      .credit_return       (credit_in[l]),
      .word_sent           (lane_word_sent[l]),
      .credit_available    (lane_credit_available[l]),
      .free                (lane_free[l]),
      .capture             (capture),
      .hold_after_capture  (lane_hold_after_capture[l]),
      .hold_opening        (head_take && is_start && head_before_capture && int'(start_lane) == l),
      .strip_closing       (head_take && (is_start || is_point)),
      .packet_allowed_next (before_capture_next == 2'd0),
      .packet_word_sent    (lane_packet_sent[l]),
      .packet_pending      (lane_packet_pending[l]),
      .packet_ready        (lane_packet_ready[l]),
      .packet_held         (lane_packet_held[l]),
      .packet_word         (lane_packet_word[l])
    );

    assign eligible[l] = lane_credit_available[l] && (lane_packet_ready[l] || !lane_empty[l]);
    assign blocked[l]  = head_valid && writes_cache && !lane_packet_ready[l]
                         && (lane_head_bank[l] == head_index[0]);
  end

  // A packet that the open strip holds takes the next commit's
  // configuration, so a commit can be captured while only held packets
  // wait, once no point or line start beat that could close the strip is
  // in the feeder.
  assign opens_waiting   = (next_valid && !next_beat[129]) || skid_opens
                           || (head_valid && (is_point || is_start));
  assign capture_allowed = ((lane_packet_pending & ~lane_packet_held) == '0)
                           && ((lane_packet_pending == '0) || !opens_waiting);

  // ==========================================================================
  // Lane choice
  // ==========================================================================

  // The choice moves on as if a start or point beat at the head were taken,
  // because acceptance is known only late in the cycle. A beat that waits
  // then goes to a later choice, which changes no quad. A start or point
  // beat that can leave early from the input register takes the choice
  // there instead, and keeps that lane at the head.
  assign assign_lane = head_valid && (is_start || is_point) && !head_sent;
  assign choice_move = assign_lane || (early_ready && (next_point || next_start) && word_from_input);

  wlx_lane_choice #(
    .LANES     (LANES),
    .FREE_BITS (FREE_BITS)
  ) u_choice (
    .clk         (clk),
    .reset_n     (reset_n),
    .lane_free   (lane_free),
    .assign_now  (choice_move),
    .chosen_lane (chosen_lane)
  );

  // ==========================================================================
  // Bus arbitration
  // ==========================================================================

  // A queued vertex that reads the bank that the head beat writes waits,
  // unless every lane with a word would wait, in which case the head waits.
  // Both come from registers, so acceptance does not wait for the arbiter.
  assign all_blocked   = (eligible != '0) && ((eligible & ~blocked) == '0);
  assign request       = all_blocked ? eligible : (eligible & ~blocked);
  assign conflict      = writes_cache && all_blocked;

  wlx_round_robin #(
    .COUNT      (LANES),
    .INDEX_BITS (3)
  ) u_send_arbiter (
    .request     (request),
    .last        (last_send),
    .grant       (grant),
    .grant_index (grant_lane),
    .any         (send_queued)
  );

  always_comb begin
    granted_packet = 1'b0;
    granted_bank   = 1'b0;
    granted_index  = '0;
    granted_kind   = '0;
    granted_slot   = '0;
    granted_word   = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        granted_packet = granted_packet | lane_packet_ready[l];
        granted_bank   = granted_bank | lane_head_bank[l];
        granted_index  = granted_index | lane_head_index[l];
        granted_kind   = granted_kind | lane_head_kind[l];
        granted_slot   = granted_slot | lane_head_slot[l];
        granted_word   = granted_word | lane_packet_word[l];
      end
    end
  end

  assign queued_read = send_queued && !granted_packet;

  // ==========================================================================
  // Head beat acceptance
  // ==========================================================================

  assign slot_stall   = needs_slot && slots_full;
  assign queue_stall  = makes_word && lane_full[head_lane];

  assign head_take   = head_valid && !slot_stall && !queue_stall && !hazard_stall && !conflict;
  assign head_writes = head_take && writes_cache;

  // A beat that the port took before the capture, and the open strip's own
  // continue beat, go ahead of the lane's pending packet
  assign packet_block = lane_packet_pending[head_lane] && !head_before_capture
                        && !(lane_packet_held[head_lane] && segment_end);
  assign bypass_ready = makes_word && !send_queued && lane_empty[head_lane]
                        && lane_credit_available[head_lane] && !packet_block;
  assign bypass       = head_take && bypass_ready;
  assign push         = head_take && makes_word && !bypass_ready;

  // A bypassed word whose data is already at hand goes on the bus at the
  // next edge when the send stage is empty, a cycle ahead of the send stage
  assign head_word_ready = writes_cache || forward_hit;
  assign direct_ready    = bypass_ready && !send_valid && head_word_ready;
  assign head_direct     = head_take && direct_ready;
  assign head_word_kind  = is_point ? WORD_POINT : is_start ? WORD_START : WORD_END;
  assign allocate     = head_take && needs_slot;

  // Early words from the input register
  //
  // A beat leaves from the input register, a cycle ahead of the head, when
  // the issue register is empty or holds a beat with no word left to send
  // which is taken in this cycle. Its lane must have nothing queued, a
  // credit and no packet pending, the send stage must be empty and a slot
  // must be free. A point or a start beat goes to the chosen lane, and a
  // continue beat of the open strip, or of the strip that the start beat at
  // the head opens, to the strip's lane. The beat then takes its slot at
  // the head without a word. A reference has its position at hand when the
  // beat ahead writes that entry, when the forward register holds it, or
  // when its bank was read as the port took it.
  assign next_ref       = next_beat[130];
  assign head_forward   = head_valid && writes_cache && (head_index == next_index);
  assign next_forward   = forward_valid && (forward_index == next_index);
  assign next_carries   = !next_ref || head_forward || next_forward || port_read_q;
  assign next_position  = !next_ref    ? next_beat[127:0] :
                          head_forward ? head_position :
                          next_forward ? forward_data : bank_data[next_index[0]];

  assign next_end       = (next_beat[129:128] == 2'd2) && next_carries;
  assign next_point     = (next_beat[129:128] == 2'd0) && next_carries;
  assign next_start     = (next_beat[129:128] == 2'd1) && next_carries;
  assign next_word_kind = next_point ? WORD_POINT : next_start ? WORD_START : WORD_END;

  // The head register alone chooses the source
  assign word_from_input = !head_valid || !makes_word;

  // Strip and slot as the sent beat at the head leaves them
  assign next_in_strip = head_valid ? (is_start || (strip_open && !is_point)) : strip_open;
  assign early_lane    = !next_end ? chosen_lane : (head_valid && is_start) ? sent_lane : strip_lane;
  assign early_slot    = next_slot + 7'(head_valid && needs_slot);
  assign slot_free     = (head_valid && needs_slot) ? (used_slots < 8'd127) : !slots_full;

  assign early_ready = next_valid && !send_valid && lane_empty[early_lane]
                       && lane_credit_available[early_lane]
                       && !lane_packet_pending[early_lane] && slot_free;
  assign head_free   = !head_valid || (!makes_word && head_take);
  assign early       = early_ready && head_free
                       && (next_point || next_start || (next_end && next_in_strip));

  assign direct_armed = head_valid || next_valid;
  assign direct_valid = head_direct || early;
  assign direct_lane  = word_from_input ? early_lane : head_lane;
  assign direct_kind  = word_from_input ? next_word_kind : head_word_kind;
  assign direct_slot  = word_from_input ? (next_start ? '0 : early_slot) : needs_slot ? next_slot : '0;
  assign direct_data  = word_from_input ? next_position : head_ref ? forward_data : head_position;

  assign forward_hit = forward_valid && (forward_index == head_index);

  // Overwrite check, made as the next beat moves to the head
  assign hazard_stall = (lane_names_index != '0);

  // ==========================================================================
  // Vertex cache
  // ==========================================================================

  // A bypassed reference reads ahead of acceptance, which is harmless
  assign bypass_read = head_valid && bypass_ready && head_ref && !forward_hit;

  // A reference that the port takes reads its bank at once, when no queued
  // word, bypassed reference or head beat may use that bank in this cycle.
  // The data serves the early word of the next cycle alone.
  assign port_ref  = vtx_data[130] && !(vtx_data[129] && vtx_data[128]);
  assign port_read = port_take && port_ref && !bank_busy[vtx_data[131]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_read_q <= 1'b0;
    end else begin
      port_read_q <= port_read && port_to_main;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic head_read;

    assign head_read       = (queued_read && (int'(granted_bank) == b))
                             || (bypass_read && (int'(head_index[0]) == b));
    assign bank_busy[b]    = head_read || (head_valid && writes_cache && (int'(head_index[0]) == b));
    assign bank_read[b]    = head_read || (port_read && (int'(vtx_data[131]) == b));
    assign bank_write[b]   = head_writes && (int'(head_index[0]) == b);
    assign bank_enable[b]  = bank_read[b] || bank_write[b];
    assign bank_address[b] = (queued_read && (int'(granted_bank) == b)) ? granted_index[8:1] :
                             bank_busy[b]                                ? head_index[8:1]
                                                                         : vtx_data[139:132];

    wlx_vcache_ram u_ram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (head_position),
      .read_data  (bank_data[b])
    );
  end

  // Forward register. It also loads while the head waits, and counts as the
  // latest write only once the head is taken, so its gate has no late enable.
  wlx_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      ((head_valid && writes_cache) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= head_position;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_valid <= 1'b0;
      forward_index <= '0;
    end else if (head_valid && writes_cache) begin
      forward_valid <= head_take;
      forward_index <= head_index;
    end
  end

  // ==========================================================================
  // Send stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_valid  <= 1'b0;
      send_lane   <= '0;
      send_kind   <= '0;
      send_slot   <= '0;
      send_source <= '0;
      last_send   <= 3'(LANES - 1);
    end else begin
      send_valid <= send_queued || (bypass && !direct_ready);
      if (send_queued) begin
        last_send <= grant_lane;
        send_lane <= grant_lane;
        if (granted_packet) begin
          send_kind   <= WORD_STATE0 + {1'b0, granted_word};
          send_slot   <= '0;
          send_source <= SOURCE_PACKET;
        end else begin
          send_kind   <= {1'b0, granted_kind};
          send_slot   <= granted_slot;
          send_source <= SOURCE_BANK0 + {1'b0, granted_bank};
        end
      end else if (bypass && !direct_ready) begin
        send_lane   <= head_lane;
        send_kind   <= head_word_kind;
        send_slot   <= needs_slot ? next_slot : '0;
        send_source <= (writes_cache || forward_hit) ? SOURCE_FORWARD
                                                     : SOURCE_BANK0 + {1'b0, head_index[0]};
      end
    end
  end

  // ==========================================================================
  // Beats taken by the port before a capture
  // ==========================================================================

  // A beat belongs to the configuration that was committed when the port
  // took it, so the beats held at a capture go ahead of its packets. A beat
  // taken in the capture's own cycle belongs to the new configuration.
  assign head_before_capture = (before_capture != 2'd0);

  always_comb begin
    before_capture_next = before_capture;
    if (capture) begin
      before_capture_next = held + 2'(head_valid && !head_take);
    end else if (head_take && head_before_capture) begin
      before_capture_next = before_capture - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      before_capture <= '0;
    end else begin
      before_capture <= before_capture_next;
    end
  end

  // ==========================================================================
  // Strips, slots and credits
  // ==========================================================================

  assign used_after_release  = used_slots - 8'(slot_release);
  assign used_after_allocate = used_after_release + 8'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strip_open <= 1'b0;
      strip_lane <= '0;
      next_slot  <= '0;
      used_slots <= '0;
      slots_full <= 1'b0;
      credit_in  <= '0;
    end else begin
      strip_open <= strip_open_next;
      strip_lane <= strip_lane_next;
      next_slot  <= allocate ? next_slot + 7'd1 : next_slot;
      used_slots <= allocate ? used_after_allocate : used_after_release;
      slots_full <= allocate ? (used_after_allocate == 8'd128) : (used_after_release == 8'd128);
      credit_in  <= vin_credit;
    end
  end

endmodule
