// ============================================================================
// wlx_tile.sv
// Behavioural stand-in for the lane tile
// ============================================================================

module wlx_tile
  import wlx_model_pkg::*;
  import wlx_top_test_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         vin_valid,
  input  logic [137:0] vin_data,
  output logic         vin_credit,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic [6:0]   res_slot,
  output logic [2:0]   res_beat,
  output logic         res_cull,
  input  logic         res_credit,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  typedef struct {
    longint       ready_cycle;
    logic         cull;
    logic [383:0] quad;
    logic [6:0]   slot;
  } result_t;

  logic [137:0] input_queue [$];
  result_t      results [$];
  wlx_cfg_t     bank [2];
  int           active;
  logic [127:0] previous;
  logic [19:0]  carry;
  logic         first;
  int           credits_owed;
  int           result_credits;
  int           packet_words;
  logic [383:0] packet;
  int           beat_index;
  longint       cycle = 0;
  longint       last_start;
  int           credit_wait;
  logic         input_valid;
  logic [137:0] input_word;
  logic         credit_in;

  assign scan_out = scan_in;

  // Input and credit pins are registered, as in the tile
  always @(posedge clk) begin
    input_valid <= vin_valid;
    input_word  <= vin_data;
    credit_in   <= res_credit;
  end

  function automatic void start_item(logic [137:0] word);
    wlx_item_t item;
    result_t   result;
    int        latency;

    if (word[137:135] == 3'd1) begin
      item     = segment(bank[active], previous, word[127:0], carry, first);
      carry    = item.carry;
      first    = 1'b0;
      previous = word[127:0];
    end else begin
      item = point(bank[active], word[127:0]);
    end
    latency = int'(lane_draw(lane_latency_min, lane_latency_max));
    result.ready_cycle = cycle + longint'(latency);
    result.cull        = item.cull;
    result.quad        = item.cull ? '0 : item.quad;
    result.slot        = word[134:128];
    results.push_back(result);
    last_start = cycle;
  endfunction

  always @(posedge clk) begin
    cycle++;
    vin_credit <= 1'b0;
    res_valid  <= 1'b0;

    if (!rst_n) begin
      input_queue.delete();
      results.delete();
      bank[0]        = wlx_cfg_default();
      bank[1]        = wlx_cfg_default();
      active         = 0;
      previous       = '0;
      carry          = '0;
      first          = 1'b1;
      credits_owed   = 4;
      result_credits = 0;
      packet_words   = 0;
      beat_index     = 0;
      last_start     = -1000;
      credit_wait    = 0;
    end else begin
      if (credit_in) begin
        result_credits++;
        if (result_credits > 4) begin
          lane_fault($sformatf("%m"), "more than four result credits");
        end
      end

      // One word leaves the queue per cycle
      if (input_queue.size() != 0) begin
        logic [137:0] word;
        logic [2:0]   kind;
        logic         popped;

        word   = input_queue[0];
        kind   = word[137:135];
        popped = 1'b0;
        if (packet_words != 0 && kind != 3'(3 + packet_words)) begin
          lane_fault($sformatf("%m"), $sformatf("word kind %0d inside a state packet", kind));
        end
        case (kind)
          3'd0: begin
            previous = word[127:0];
            carry    = '0;
            first    = 1'b1;
            popped   = 1'b1;
          end
          3'd1, 3'd2: begin
            if (cycle - last_start >= longint'(lane_interval)) begin
              start_item(word);
              popped = 1'b1;
            end
          end
          3'd3, 3'd4, 3'd5: begin
            if (int'(kind) != 3 + packet_words) begin
              lane_fault($sformatf("%m"), $sformatf("state word %0d out of order", kind));
            end
            packet[128*(int'(kind)-3) +: 128] = word[127:0];
            packet_words = (kind == 3'd5) ? 0 : packet_words + 1;
            if (kind == 3'd5) begin
              bank[1-active] = wlx_cfg_from_packet(packet);
              active         = 1 - active;
            end
            popped = 1'b1;
          end
          default: begin
            lane_fault($sformatf("%m"), $sformatf("unused word kind %0d", kind));
            popped = 1'b1;
          end
        endcase
        if (popped) begin
          void'(input_queue.pop_front());
          credits_owed++;
        end
      end

      if (input_valid) begin
        if (input_queue.size() >= 4) begin
          lane_fault($sformatf("%m"), "word sent without a credit");
        end
        input_queue.push_back(input_word);
      end

      // Credits back, with an optional random hold
      if (credits_owed != 0) begin
        if (credit_wait == 0 && lane_credit_hold != 0) begin
          credit_wait = int'(lane_draw(0, lane_credit_hold));
        end
        if (credit_wait != 0) begin
          credit_wait--;
        end else begin
          vin_credit <= 1'b1;
          credits_owed--;
        end
      end

      // Result beats in order, one per credit
      if (results.size() != 0 && results[0].ready_cycle <= cycle && result_credits != 0) begin
        res_valid <= 1'b1;
        res_slot  <= results[0].slot;
        res_beat  <= 3'(beat_index);
        res_cull  <= results[0].cull;
        res_data  <= results[0].quad[64*beat_index +: 64];
        result_credits--;
        if (results[0].cull || beat_index == 5) begin
          void'(results.pop_front());
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end
  end

endmodule
