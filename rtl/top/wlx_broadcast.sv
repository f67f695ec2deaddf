// ============================================================================
// wlx_broadcast.sv
// Registered vertex bus to the lanes
// ============================================================================

module wlx_broadcast #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             send_valid,
  input  logic [2:0]       send_lane,
  input  logic [2:0]       send_kind,
  input  logic [6:0]       send_slot,
  input  logic [1:0]       send_source,
  input  logic [127:0]     forward_data,
  input  logic [127:0]     bank_data [2],
  input  logic [347:0]     packet,

  input  logic             direct_armed,
  input  logic             direct_valid,
  input  logic [2:0]       direct_lane,
  input  logic [2:0]       direct_kind,
  input  logic [6:0]       direct_slot,
  input  logic [127:0]     direct_data,

  output logic [LANES-1:0] bus_valid,
  output logic [137:0]     bus_data
);

  logic [127:0] word_data;
  logic [127:0] packet_word;
  logic         bus_clk;
  logic [137:0] bus_inverted;
  logic [137:0] bus_next;

  // Packet word by word kind
  always_comb begin
    case (send_kind)
      3'd3:    packet_word = packet[127:0];
      3'd4:    packet_word = packet[255:128];
      default: packet_word = {36'd0, packet[347:256]};
    endcase
  end

  always_comb begin
    case (send_source)
      2'd0:    word_data = forward_data;
      2'd1:    word_data = bank_data[0];
      2'd2:    word_data = bank_data[1];
      default: word_data = packet_word;
    endcase
  end

  // A direct word comes only while the send stage is empty, so the send
  // stage's register alone chooses
  assign bus_next = send_valid ? {send_kind, send_slot, word_data}
                               : {direct_kind, direct_slot, direct_data};

  // One register stage drives every lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        bus_valid[l] <= (send_valid && (int'(send_lane) == l))
                        || (direct_valid && (int'(direct_lane) == l));
      end
    end
  end

  // The gate opens on registers alone, whenever a word may come
  wlx_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (send_valid || direct_armed || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // Stored inverted, so that the flops' inverted output drives the bus
  // without an inverter
  always_ff @(posedge bus_clk) begin
    bus_inverted <= ~bus_next;
  end

  assign bus_data = ~bus_inverted;

endmodule
