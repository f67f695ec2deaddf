// ============================================================================
// wlx_ahb_slave.sv
// AHB-Lite configuration registers and commit request
// ============================================================================

module wlx_ahb_slave (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Crossing
  input  logic         commit_acknowledge,
  input  logic         core_in_reset,
  output logic         commit_request,
  output logic [347:0] held_packet
);

  localparam int REGISTERS = 12;

  localparam logic [3:0] WORD_COMMIT = 4'd12;
  localparam logic [3:0] WORD_STATUS = 4'd13;
  localparam logic [3:0] WORD_ID     = 4'd14;

  localparam logic [31:0] BLOCK_ID = 32'h574C_5801;

  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h0000_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h0000_FFFF,
    32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h3F80_0000, 32'h3F80_0000
  };

  // Unused bits of CTRL and STIPPLE
  localparam logic [31:0] CTRL_MASK    = 32'h0000_000F;
  localparam logic [31:0] STIPPLE_MASK = 32'h00FF_FFFF;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_COMMIT_WAIT,
    PHASE_COMMIT_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic [31:0] register_q [REGISTERS];
  logic [31:0] write_value;
  logic        read_behind;
  logic        write_pending;
  logic [3:0]  write_word;
  logic        acknowledge_sync;
  logic        reset_status;
  logic        pending;
  logic        commit_start;
  logic        commit_unwind;
  logic        take;
  logic [3:0]  address_word;
  logic        address_error;
  logic        commit_write;
  logic        commit_take;
  logic        commit_refused;
  logic [31:0] read_value;
  logic        held_clk;
  logic [347:0] held_inverted;

  // ==========================================================================
  // Crossing status
  // ==========================================================================

  wlx_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (commit_acknowledge),
    .data_out (acknowledge_sync)
  );

  wlx_sync u_reset_sync (
    .clk      (hclk),
    .data_in  (core_in_reset),
    .data_out (reset_status)
  );

  assign pending = commit_start || commit_request || commit_unwind;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign take         = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_word = ahb_haddr[5:2];

  assign address_error = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || ahb_haddr[7]
                         || ahb_haddr[6] || (address_word == 4'd15)
                         || (ahb_hwrite && (address_word == WORD_STATUS || address_word == WORD_ID))
                         || (!ahb_hwrite && address_word == WORD_COMMIT);

  assign commit_write = ahb_hwrite && (address_word == WORD_COMMIT);

  // A commit waits one cycle for its write data, which decides the response
  assign commit_take    = (phase == PHASE_COMMIT_WAIT) && ahb_hwdata[0] && !pending;
  assign commit_refused = (phase == PHASE_COMMIT_WAIT) && ahb_hwdata[0] && pending;

  always_comb begin
    phase_next = PHASE_IDLE;
    case (phase)
      PHASE_COMMIT_WAIT: begin
        phase_next = commit_refused ? PHASE_ERROR_FIRST : PHASE_COMMIT_DONE;
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_SECOND;
      end
      default: begin
        if (take && address_error) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (take && commit_write) begin
          phase_next = PHASE_COMMIT_WAIT;
        end
      end
    endcase
  end

  // Responses leave from registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase         <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      write_pending <= 1'b0;
      write_word    <= '0;
      ahb_hrdata    <= '0;
    end else begin
      phase         <= phase_next;
      ahb_hreadyout <= (phase_next != PHASE_COMMIT_WAIT) && (phase_next != PHASE_ERROR_FIRST);
      ahb_hresp     <= (phase_next == PHASE_ERROR_FIRST) || (phase_next == PHASE_ERROR_SECOND);
      write_pending <= 1'b0;
      ahb_hrdata    <= '0;
      if (ahb_hreadyout && take && !address_error && ahb_hwrite && !commit_write) begin
        write_pending <= 1'b1;
        write_word    <= address_word;
      end
      if (ahb_hreadyout && take && !address_error && !ahb_hwrite) begin
        ahb_hrdata <= read_value;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // A read right behind a write to the same register sees the new value
  always_comb begin
    case (write_word)
      4'd0:    write_value = ahb_hwdata & CTRL_MASK;
      4'd3:    write_value = ahb_hwdata & STIPPLE_MASK;
      default: write_value = ahb_hwdata;
    endcase
  end

  assign read_behind = write_pending && (write_word == address_word);

  always_comb begin
    read_value = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      if (int'(address_word) == r) begin
        read_value = read_behind ? write_value : register_q[r];
      end
    end
    if (address_word == WORD_STATUS) begin
      read_value = {30'd0, reset_status, pending};
    end else if (address_word == WORD_ID) begin
      read_value = BLOCK_ID;
    end
  end

  // One clock gate per register, so a write needs no hold path
  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    logic        register_clk;
    logic [31:0] value_q;

    wlx_clock_gate u_gate (
      .clk         (hclk),
      .enable      ((write_pending && int'(write_word) == r) || !hresetn),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (!hresetn) begin
        value_q <= RESET_VALUE[r];
      end else begin
        value_q <= write_value;
      end
    end

    assign register_q[r] = value_q;
  end

  // ==========================================================================
  // Commit request and held configuration
  // ==========================================================================

  // Four-phase request. A taken commit raises the request only once the
  // acknowledge of an earlier one has fallen, which a fabric reset may leave
  // high for a few cycles, and the commit stays pending until then.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_start   <= 1'b0;
      commit_request <= 1'b0;
      commit_unwind  <= 1'b0;
    end else begin
      if (commit_take) begin
        commit_start <= 1'b1;
      end else if (commit_start && !acknowledge_sync) begin
        commit_start   <= 1'b0;
        commit_request <= 1'b1;
      end
      if (commit_request && acknowledge_sync) begin
        commit_request <= 1'b0;
        commit_unwind  <= 1'b1;
      end
      if (commit_unwind && !acknowledge_sync) begin
        commit_unwind <= 1'b0;
      end
    end
  end

  // The held packet has no reset, because a fabric reset must not change it
  // under a capture. It changes only while no request is pending. It is
  // stored inverted, because the kit's flops have only an inverted output
  // and a plain copy would need an inverter on every bit.
  wlx_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (commit_take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_inverted <= ~{
      register_q[0][2:1], register_q[0][0], register_q[0][3], register_q[3][23:0],
      register_q[2], register_q[1],
      register_q[11], register_q[10], register_q[9], register_q[8],
      register_q[7], register_q[6], register_q[5], register_q[4]
    };
  end

  assign held_packet = ~held_inverted;

endmodule
