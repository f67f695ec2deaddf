// ============================================================================
// wlx_lane_queue.sv
// Descriptor queue, credits and state packet order
// ============================================================================

module wlx_lane_queue #(
  parameter int DEPTH      = 16,
  parameter int COUNT_BITS = $clog2(DEPTH + 1),
  parameter int FREE_BITS  = $clog2(DEPTH + 5)
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Descriptors
  input  logic                 push,
  input  logic [1:0]           push_kind,
  input  logic [8:0]           push_index,
  input  logic [6:0]           push_slot,
  input  logic                 push_in_strip,
  input  logic                 push_before_capture,
  input  logic                 pop,
  output logic                 empty,
  output logic                 full,
  output logic [1:0]           head_kind,
  output logic [8:0]           head_index,
  output logic [6:0]           head_slot,
  output logic                 head_bank,

  // Overwrite check
  input  logic [8:0]           compare_index,
  input  logic                 compare_load,
  input  logic                 compare_write,
  output logic                 names_index,

  // Input queue credits
  input  logic                 credit_return,
  input  logic                 word_sent,
  output logic                 credit_available,
  output logic [FREE_BITS-1:0] free,

  // State packet
  input  logic                 capture,
  input  logic                 hold_after_capture,
  input  logic                 hold_opening,
  input  logic                 strip_closing,
  input  logic                 packet_allowed_next,
  input  logic                 packet_word_sent,
  output logic                 packet_pending,
  output logic                 packet_ready,
  output logic                 packet_held,
  output logic [1:0]           packet_word
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int ENTRY_BITS   = 2 + 9 + 7;

  logic [ENTRY_BITS-1:0]   entry [DEPTH];
  logic [DEPTH-1:0]        entry_valid;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_next;
  logic [2:0]              credit_q;
  logic [2:0]              credit_next;
  logic [FREE_BITS-1:0]    free_q;
  logic [FREE_BITS-1:0]    free_next;
  logic                    send_unqueued;
  logic                    has_credit;
  logic                    empty_q;
  logic                    pending_next;
  logic                    hold_next;
  logic [COUNT_BITS-1:0]   ahead_next;
  logic [1:0]              word_next;
  logic                    ready_q;
  logic [COUNT_BITS-1:0]   ahead_q;
  logic                    hold_q;
  logic                    pending_q;
  logic [1:0]              word_q;
  logic [DEPTH-1:0]        entry_match;
  logic [DEPTH-1:0]        hazard_mask;
  logic [POINTER_BITS-1:0] write_after;
  logic [POINTER_BITS-1:0] read_after;
  logic                    next_bank;
  logic                    head_bank_q;
  logic                    ahead_up;
  logic                    ahead_down;

  // Storage, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    wlx_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && int'(write_pointer) == e) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_kind, push_index, push_slot};
    end

    assign entry[e] = entry_q;

    assign entry_match[e] = (entry_valid[e] && !(pop && int'(read_pointer) == e)
                             && (entry[e][15:7] == compare_index))
                            || (push && int'(write_pointer) == e && push_index == compare_index);
  end

  // Entries that name the index the next beat will write. The mask is taken
  // as that beat moves to the head and then only loses entries as they are
  // sent, since nothing is pushed while the head waits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hazard_mask <= '0;
    end else if (compare_load) begin
      hazard_mask <= compare_write ? entry_match : '0;
    end else if (pop) begin
      hazard_mask[read_pointer] <= 1'b0;
    end
  end

  assign names_index = |hazard_mask;

  // Pointers and occupancy
  assign write_after = (int'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign read_after  = (int'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + 1'b1;

  always_comb begin
    case ({push, pop})
      2'b10:   count_next = count_q + 1'b1;
      2'b01:   count_next = count_q - 1'b1;
      default: count_next = count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count_q       <= '0;
      entry_valid   <= '0;
    end else begin
      if (push) begin
        write_pointer              <= write_after;
        entry_valid[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer              <= read_after;
        entry_valid[read_pointer] <= 1'b0;
      end
      count_q <= count_next;
    end
  end

  assign full = (int'(count_q) == DEPTH);

  assign {head_kind, head_index, head_slot} = entry[read_pointer];

  // Bank of the head descriptor, kept in a register for the bus arbiter
  assign next_bank = entry[read_after][7];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_bank_q <= 1'b0;
    end else if (pop && count_q != COUNT_BITS'(1)) begin
      head_bank_q <= next_bank;
    end else if (push && (count_q == '0 || (pop && count_q == COUNT_BITS'(1)))) begin
      head_bank_q <= push_index[0];
    end
  end

  assign head_bank = head_bank_q;

  // Credits for the lane input queue
  always_comb begin
    case ({credit_return, word_sent})
      2'b10:   credit_next = credit_q + 3'd1;
      2'b01:   credit_next = credit_q - 3'd1;
      default: credit_next = credit_q;
    endcase
  end

  // Free entries of descriptor and input queues together
  assign send_unqueued = word_sent && !pop;

  always_comb begin
    case ({credit_return, push, send_unqueued})
      3'b100:         free_next = free_q + 1'b1;
      3'b010, 3'b001,
      3'b111:         free_next = free_q - 1'b1;
      3'b011:         free_next = free_q - FREE_BITS'(2);
      default:        free_next = free_q;
    endcase
  end

  // Flags for the bus arbiter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q    <= '0;
      free_q      <= FREE_BITS'(DEPTH);
      has_credit  <= 1'b0;
      empty_q     <= 1'b1;
    end else begin
      credit_q    <= credit_next;
      free_q      <= free_next;
      has_credit  <= (credit_next != '0);
      empty_q     <= (count_next == '0);
    end
  end

  assign credit_available = has_credit;
  assign empty            = empty_q;
  assign free             = free_q;

  // The packet follows the descriptors queued at the capture, those of beats
  // that the port took before it, and the later ones of an open strip that
  // holds this lane.
  assign ahead_up   = push && (push_before_capture || (push_in_strip && hold_q));
  assign ahead_down = pop && (ahead_q != '0);

  always_comb begin
    pending_next = pending_q;
    hold_next    = hold_q;
    ahead_next   = ahead_q;
    word_next    = word_q;
    if (capture) begin
      pending_next = 1'b1;
      hold_next    = hold_after_capture;
      ahead_next   = count_next;
      word_next    = '0;
    end else begin
      if (hold_opening) begin
        hold_next = 1'b1;
      end else if (strip_closing) begin
        hold_next = 1'b0;
      end
      case ({ahead_up, ahead_down})
        2'b10:   ahead_next = ahead_q + 1'b1;
        2'b01:   ahead_next = ahead_q - 1'b1;
        default: ahead_next = ahead_q;
      endcase
      if (packet_word_sent) begin
        word_next = (word_q == 2'd2) ? 2'd0 : word_q + 2'd1;
        if (word_q == 2'd2) begin
          pending_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
      hold_q    <= 1'b0;
      ahead_q   <= '0;
      word_q    <= '0;
      ready_q   <= 1'b0;
    end else begin
      pending_q <= pending_next;
      hold_q    <= hold_next;
      ahead_q   <= ahead_next;
      word_q    <= word_next;
      ready_q   <= pending_next && !hold_next && (ahead_next == '0) && packet_allowed_next;
    end
  end

  assign packet_pending = pending_q;
  assign packet_held    = hold_q;
  assign packet_ready   = ready_q;
  assign packet_word    = word_q;

endmodule
