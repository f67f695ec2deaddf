// ============================================================================
// wlx_reorder.sv
// Reorder buffer with in-order release and output skid
// ============================================================================

module wlx_reorder (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_enable,
  input  logic             port_reset_n,
  input  logic             scan_en,

  // Bank writes
  input  logic [5:0]       write_valid,
  input  logic [5:0][6:0]  write_slot,
  input  logic [5:0][63:0] write_data,
  input  logic             write_cull,
  output logic [2:0][6:0]  watch_slot,
  input  logic [2:0]       watch_done,
  input  logic [2:0]       watch_culled,
  input  logic [1:0]       watch_last,
  input  logic [1:0]       watch_fourth,
  input  logic             watch_last_alone,
  input  logic [63:0]      watch_last_data,

  // Quad port
  output logic             quad_valid,
  input  logic             quad_ready,
  output logic [383:0]     quad_data,

  output logic             slot_release
);

  logic [127:0] done;
  logic [127:0] culled;
  logic [127:0] done_set;
  logic [127:0] cull_set;
  logic [127:0] slot_clear;
  logic         last_valid;
  logic [6:0]   last_slot;
  logic         cull_valid;
  logic [6:0]   cull_slot;
  logic         state_clk;
  logic [6:0]   oldest;
  logic [6:0]   oldest_after;
  logic [6:0]   oldest_later;
  logic         at_done;
  logic         at_culled;
  logic         after_done;
  logic         after_culled;
  logic [2:0]   done_hit;
  logic [2:0]   cull_hit;
  logic         read_pending;
  logic         read_complete;
  logic         read_usable;
  logic         read_early;
  logic         speculate;
  logic         fourth_at_read;
  logic         release_at_write;
  logic [63:0]  last_data;
  logic         last_clk;
  logic [63:0]  fourth_data;
  logic         fourth_clk;
  logic [63:0]  quad_fourth;
  logic [63:0]  quad_last;
  logic [383:0] read_quad;
  logic         capture;
  logic         cull_release;
  logic         release_now;
  logic         reread;
  logic         candidate_done;
  logic         candidate_culled;
  logic         issue_read;
  logic [6:0]   read_address;
  logic [383:0] read_data;
  logic         main_valid;
  logic         skid_valid;
  logic [383:0] skid_data;
  logic [383:0] quad_inverted;
  logic         main_free;
  logic         load_main;
  logic         load_skid;
  logic         main_clk;
  logic         skid_clk;

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar k = 0; k < 6; k++) begin : g_bank
    wlx_rob_ram u_ram (
      .clk           (clk),
      .write_enable  (write_valid[k] && !(k == 0 && write_cull)),
      .write_address (write_slot[k]),
      .write_data    (write_data[k]),
      .read_enable   (issue_read),
      .read_address  (read_address),
      .read_data     (read_data[64*k +: 64])
    );
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  // The slot map is marked a cycle after a beat 5 or cull beat is written,
  // which keeps the bank arbiter off its decoder. The three oldest slots see
  // the writes at once through the watch inputs.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
      cull_valid <= 1'b0;
    end else begin
      last_valid <= write_valid[5];
      cull_valid <= write_valid[0] && write_cull;
    end
    last_slot <= write_slot[5];
    cull_slot <= write_slot[0];
  end

  // Data of the latest last beat, for a read issued in the cycle of its write
  wlx_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_valid[5] || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data <= write_data[5];
  end

  // Data of the latest beat 4, for a read issued in the cycle of its write
  wlx_clock_gate u_fourth_gate (
    .clk         (clk),
    .enable      (write_valid[4] || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (fourth_clk)
  );

  always_ff @(posedge fourth_clk) begin
    fourth_data <= write_data[4];
  end

  always_comb begin
    done_set   = '0;
    cull_set   = '0;
    slot_clear = '0;
    if (last_valid && !release_at_write) begin
      done_set[last_slot] = 1'b1;
    end
    if (cull_valid) begin
      done_set[cull_slot] = 1'b1;
      cull_set[cull_slot] = 1'b1;
    end
    if (release_now) begin
      slot_clear[oldest] = 1'b1;
    end
  end

  wlx_clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((last_valid || cull_valid || release_now) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!reset_n) begin
      done   <= '0;
      culled <= '0;
    end else begin
      done   <= (done | done_set) & ~slot_clear;
      culled <= (culled | cull_set) & ~slot_clear;
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  // The state of the oldest slot and the next one is kept in registers, to
  // keep the read decision short. A read whose data finds the skid full is
  // issued again.
  //
  // A slot is also read in the cycle its beat 4 or its last beat is written,
  // when that beat is at the head of a beat buffer. After the last beat the
  // read is usable once the slot is done, since its other beats were written
  // before it, and the beat comes from last_data. After beat 4 it is usable in
  // the next cycle if the last beat is then at a head and alone in asking for
  // bank 5, so that it is written in that cycle; beat 4 then comes from
  // fourth_data, the last beat straight from its buffer, and the slot is
  // released in the cycle of its last write, which is then kept off the slot
  // map. Any other such read is dropped.
  assign oldest_after     = oldest + 7'd1;
  assign oldest_later     = oldest + 7'd2;
  assign read_usable      = read_complete || (at_done && !at_culled);
  assign read_early       = fourth_at_read && watch_last_alone;
  assign capture          = read_pending && (read_usable || read_early) && !skid_valid;
  assign cull_release     = !(read_pending && read_usable) && at_done && at_culled;
  assign release_now      = capture || cull_release;
  assign reread           = read_pending && read_usable && !capture;
  assign candidate_done   = release_now ? after_done : at_done;
  assign candidate_culled = release_now ? after_culled : at_culled;
  assign speculate        = release_now ? (watch_last[1] || watch_fourth[1])
                                        : (watch_last[0] || watch_fourth[0]);
  assign issue_read       = reread || (!candidate_culled && (candidate_done || speculate));
  assign read_address     = release_now ? oldest_after : oldest;

  assign watch_slot[0] = oldest;
  assign watch_slot[1] = oldest_after;
  assign watch_slot[2] = oldest_later;

  // Marks landing on the next slots, from this cycle's writes and from the
  // previous cycle's, which the map does not hold yet
  always_comb begin
    done_hit  = '0;
    cull_hit  = '0;
    for (int k = 0; k < 3; k++) begin
      done_hit[k] = watch_done[k] || (last_valid && last_slot == watch_slot[k])
                    || (cull_valid && cull_slot == watch_slot[k]);
      cull_hit[k] = watch_culled[k] || (cull_valid && cull_slot == watch_slot[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest           <= '0;
      read_pending     <= 1'b0;
      read_complete    <= 1'b0;
      fourth_at_read   <= 1'b0;
      release_at_write <= 1'b0;
      slot_release     <= 1'b0;
      at_done          <= 1'b0;
      at_culled        <= 1'b0;
      after_done       <= 1'b0;
      after_culled     <= 1'b0;
    end else begin
      oldest           <= read_address;
      read_pending     <= issue_read;
      read_complete    <= reread || candidate_done;
      fourth_at_read   <= release_now ? watch_fourth[1] : watch_fourth[0];
      release_at_write <= capture && !read_usable;
      slot_release     <= release_now;
      if (release_now) begin
        at_done          <= after_done || done_hit[1];
        at_culled        <= after_culled || cull_hit[1];
        after_done       <= done[oldest_later] || done_hit[2];
        after_culled     <= culled[oldest_later] || cull_hit[2];
      end else begin
        at_done          <= at_done || done_hit[0];
        at_culled        <= at_culled || cull_hit[0];
        after_done       <= after_done || done_hit[1];
        after_culled     <= after_culled || cull_hit[1];
      end
    end
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  // Beats 4 and 5 of a read that was issued as they were written come from
  // fourth_data, last_data or the last beat's buffer, by registers alone
  assign quad_fourth = fourth_at_read ? fourth_data : read_data[319:256];
  assign quad_last   = read_complete ? read_data[383:320] : at_done ? last_data : watch_last_data;
  assign read_quad   = {quad_last, quad_fourth, read_data[255:0]};

  // quad_ready reaches only these registers
  assign main_free = !main_valid || quad_ready;
  assign load_main = main_free && (skid_valid || capture);
  assign load_skid = !main_free && capture;

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || capture;
        skid_valid <= 1'b0;
      end else if (capture) begin
        skid_valid <= 1'b1;
      end
    end
  end

  wlx_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  wlx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // The output register is stored inverted, so that the flops' inverted
  // output drives the port without an inverter
  always_ff @(posedge main_clk) begin
    quad_inverted <= ~(skid_valid ? skid_data : read_quad);
  end

  assign quad_data = ~quad_inverted;

  always_ff @(posedge skid_clk) begin
    skid_data <= read_quad;
  end

  // Valid falls with the asynchronous reset, ahead of the synchronous one
  assign quad_valid = main_valid && port_enable;

endmodule
