// ============================================================================
// wlx_top_tb.sv
// Unit testbench of the top with stand-in lanes
// ============================================================================

`timescale 1ps / 1ps

module wlx_top_tb;

  import wlx_model_pkg::*;
  import wlx_top_test_pkg::*;

  parameter int    LANES = 6;
  parameter string TESTS = "all";
  parameter int    HOLD = 3;

  localparam int SCAN_CHAINS = 12 * LANES + 8;

  // A lane takes two words of a line list every 14 cycles, so fewer than
  // seven lanes cannot fill the bus
  localparam real LIST_RATE = (LANES >= 7) ? 0.99 : 0.99 * 2.0 * real'(LANES) / 14.0;

  // The first result credit reaches a tile this many cycles after its rst_n
  // rises, which bounds the tile's own reset pipeline
  localparam int CREDIT_AFTER_TILE_RESET = 8;

  localparam logic [7:0] ADDRESS_COMMIT = 8'h30;
  localparam logic [7:0] ADDRESS_STATUS = 8'h34;
  localparam logic [7:0] ADDRESS_ID     = 8'h38;

  localparam logic [31:0] RESET_VALUE [12] = '{
    32'h0000_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h0000_FFFF,
    32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h3F80_0000, 32'h3F80_0000
  };

  localparam logic [31:0] WRITE_MASK [12] = '{
    32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h00FF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF
  };

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always begin
    #444 clk = 1'b1;
    #445 clk = 1'b0;
  end

  initial begin
    #317;
    forever #1250 hclk = ~hclk;
  end

  logic                   rst_n;
  logic                   hresetn;
  logic                   vtx_valid;
  logic                   vtx_ready;
  logic [159:0]           vtx_data;
  logic                   quad_valid;
  logic                   quad_ready;
  logic [383:0]           quad_data;
  logic                   ahb_hsel;
  logic [7:0]             ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  wlx_top #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_data     (quad_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Testbench state
  // ==========================================================================

  longint       cycle = 0;
  int           errors = 0;
  int           passed = 0;
  int           failed = 0;

  // Stimulus
  logic [159:0] stimulus [$];
  int unsigned  input_rate = 100;
  int unsigned  ready_rate = 100;
  logic         hold_ready_low = 1'b0;
  logic         drop_beat = 1'b0;
  bit           written [512];
  int           next_new_index = 0;

  // Reference of the vertex stream
  logic [127:0] cache [512];
  bit           cache_written [512];
  wlx_cfg_t     current_cfg;
  wlx_cfg_t     commit_cfg;
  wlx_cfg_t     strip_cfg;
  logic         strip_open = 1'b0;
  logic [127:0] strip_previous;
  logic [19:0]  strip_carry;
  logic         strip_first;
  logic [383:0] expected [$];
  int           items = 0;
  int           culled = 0;
  int           quads = 0;
  int           releases = 0;
  int           beats = 0;
  int           captures = 0;
  longint       capture_cycles [$];
  logic         check_packet = 1'b0;

  // Fabric side shadow
  logic [31:0]  shadow [12];

  // Bus monitor
  longint       bus_words = 0;
  longint       bus_first = -1;
  longint       bus_last = -1;
  longint       conflicts = 0;
  longint       idle_ready = 0;
  longint       first_release = -1;
  logic         traffic_done = 1'b0;
  longint       stall_slot = 0;
  longint       stall_queue = 0;
  longint       stall_hazard = 0;
  longint       last_release = -1;
  longint       first_quad = -1;
  longint       last_quad = -1;

  // Result credits against the tile's reset
  logic         tile_running = 1'b0;
  logic         credit_seen = 1'b0;
  longint       tile_release = -1;
  longint       credit_delay = -1;
  longint       first_beat_cycle = -1;
  longint       first_ready_cycle = -1;
  longint       state_ends [8][$];

  // Quad port protocol
  logic         quad_waiting = 1'b0;
  logic [383:0] quad_waiting_data;
  logic         monitor_enable = 1'b1;

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Lane state of the feeder, shown when traffic stops
  function automatic void show_feeder();
    $display("  feeder: head valid %b kind %0d, before capture %0d, used slots %0d, strip %b lane %0d",
             dut.u_feeder.head_valid, dut.u_feeder.head_kind, dut.u_feeder.before_capture,
             dut.u_feeder.used_slots, dut.u_feeder.strip_open, dut.u_feeder.strip_lane);
    for (int l = 0; l < LANES; l++) begin
      $display("  lane %0d: free %0d credit %b pending %b held %b ready %b word %0d",
               l, dut.u_feeder.lane_free[l], dut.u_feeder.lane_credit_available[l],
               dut.u_feeder.lane_packet_pending[l], dut.u_feeder.lane_packet_held[l],
               dut.u_feeder.lane_packet_ready[l], dut.u_feeder.lane_packet_word[l]);
    end
  endfunction

  function automatic real random_unit();
    return real'($urandom_range(1000000, 0)) / 1000000.0;
  endfunction

  function automatic logic [31:0] float_bits(real value);
    logic [63:0] bits;
    int          exponent;

    bits = $realtobits(value);
    if (value == 0.0) begin
      return 32'd0;
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (exponent <= 0) begin
      return {bits[63], 31'd0};
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    return {bits[63], exponent[7:0], bits[51:29]};
  endfunction

  function automatic wlx_cfg_t cfg_from_values(logic [31:0] values [12]);
    return wlx_cfg_from_regs(values[0], values[1], values[2], values[3], values[4], values[5],
                             values[6], values[7], values[8], values[9], values[10], values[11]);
  endfunction

  // ==========================================================================
  // Reference model of the vertex stream
  // ==========================================================================

  function automatic void record_item(wlx_item_t item);
    items++;
    if (item.cull) begin
      culled++;
    end else begin
      expected.push_back(item.quad);
    end
  endfunction

  function automatic void model_beat(logic [159:0] beat);
    logic [1:0]   kind;
    logic         reference;
    logic [8:0]   index;
    logic [127:0] position;
    wlx_item_t    item;

    kind      = beat[129:128];
    reference = beat[130];
    index     = beat[139:131];
    if (!reference) begin
      cache[index]         = beat[127:0];
      cache_written[index] = 1'b1;
      position             = beat[127:0];
    end else begin
      if (!cache_written[index]) begin
        fail($sformatf("stimulus references unwritten entry %0d", index));
      end
      position = cache[index];
    end
    case (kind)
      2'd0: begin
        strip_open = 1'b0;
        record_item(point(current_cfg, position));
      end
      2'd1: begin
        strip_open     = 1'b1;
        strip_cfg      = current_cfg;
        strip_previous = position;
        strip_carry    = '0;
        strip_first    = 1'b1;
      end
      2'd2: begin
        if (strip_open) begin
          item           = segment(strip_cfg, strip_previous, position, strip_carry, strip_first);
          strip_carry    = item.carry;
          strip_first    = 1'b0;
          strip_previous = position;
          record_item(item);
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void clear_reference();
    expected.delete();
    for (int i = 0; i < 512; i++) begin
      cache_written[i] = 1'b0;
    end
    strip_open  = 1'b0;
    current_cfg = wlx_cfg_default();
    items       = 0;
    culled      = 0;
    quads       = 0;
    releases    = 0;
    beats       = 0;
  endfunction

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================

  function automatic logic [127:0] random_position();
    real         w;
    real         x;
    real         y;
    real         z;
    int unsigned pick;
    logic [31:0] x_bits;

    pick = $urandom_range(99, 0);
    w    = 0.5 + 3.5 * random_unit();
    if (pick < 6) begin
      w = -w;
    end
    x = (random_unit() * 3.0 - 1.5) * w;
    y = (random_unit() * 3.0 - 1.5) * w;
    z = (random_unit() * 1.4 - 0.2) * w;
    if (pick >= 6 && pick < 40) begin
      x = (random_unit() * 1.6 - 0.8) * w;
      y = (random_unit() * 1.6 - 0.8) * w;
      z = (random_unit() * 0.8 + 0.1) * w;
    end
    x_bits = float_bits(x);
    if (pick == 99) begin
      x_bits = 32'h7FC0_0000;
    end
    return {float_bits(w), float_bits(z), float_bits(y), x_bits};
  endfunction

  function automatic logic [159:0] make_beat(logic [1:0] kind, logic reference, logic [8:0] index,
                                             logic [127:0] position);
    logic [19:0] reserved;

    reserved = 20'($urandom());
    if (!reference) begin
      written[index] = 1'b1;
    end
    return {reserved, index, reference, kind, reference ? 128'($urandom()) : position};
  endfunction

  // A vertex that is new or, sometimes, a reference to a written entry
  function automatic logic [159:0] random_vertex(logic [1:0] kind, int reuse_percent);
    logic [8:0] index;

    for (int tries = 0; tries < 8; tries++) begin
      index = 9'($urandom_range(511, 0));
      if (written[index] && $urandom_range(99, 0) < reuse_percent) begin
        return make_beat(kind, 1'b1, index, '0);
      end
    end
    index = 9'($urandom_range(511, 0));
    return make_beat(kind, 1'b0, index, random_position());
  endfunction

  function automatic void forget_written();
    for (int i = 0; i < 512; i++) begin
      written[i] = 1'b0;
    end
  endfunction

  // Points, strips, independent segments and beats without effect
  function automatic void add_mixed(int primitives, int longest_strip);
    int pick;
    int segments;

    for (int p = 0; p < primitives; p++) begin
      pick = $urandom_range(99, 0);
      if (pick < 30) begin
        stimulus.push_back(random_vertex(2'd0, 30));
      end else if (pick < 60) begin
        stimulus.push_back(random_vertex(2'd1, 30));
        stimulus.push_back(random_vertex(2'd2, 30));
      end else if (pick < 92) begin
        segments = $urandom_range(longest_strip, 2);
        stimulus.push_back(random_vertex(2'd1, 30));
        for (int s = 0; s < segments; s++) begin
          stimulus.push_back(random_vertex(2'd2, 30));
        end
      end else if (pick < 96) begin
        stimulus.push_back(random_vertex(2'd3, 50));
      end else begin
        // An orphan continue follows a point
        stimulus.push_back(random_vertex(2'd0, 30));
        stimulus.push_back(random_vertex(2'd2, 30));
      end
    end

    // A strip left open would hold its lane's next state packet
    stimulus.push_back(random_vertex(2'd0, 30));
  endfunction

  // Points, independent segments and strips of up to 12 segments, with
  // fewer than 1.75 beats an item
  function automatic void add_workload(int item_count);
    int made;
    int pick;
    int segments;

    made = 0;
    while (made < item_count) begin
      pick = $urandom_range(99, 0);
      if (pick < 35) begin
        stimulus.push_back(random_vertex(2'd0, 40));
        made++;
      end else if (pick < 70) begin
        stimulus.push_back(random_vertex(2'd1, 40));
        stimulus.push_back(random_vertex(2'd2, 40));
        made++;
      end else begin
        segments = $urandom_range(12, 2);
        stimulus.push_back(random_vertex(2'd1, 40));
        for (int k = 0; k < segments; k++) begin
          stimulus.push_back(random_vertex(2'd2, 40));
        end
        made += segments;
      end
    end
    stimulus.push_back(random_vertex(2'd0, 40));
  endfunction

  // Indexed line list N0 N1 R1 N2 R2 ..., each reference to the previous beat
  function automatic void add_line_list(int segments, int index_step);
    logic [8:0] index;

    index = 9'(next_new_index);
    stimulus.push_back(make_beat(2'd1, 1'b0, index, random_position()));
    for (int s = 0; s < segments; s++) begin
      index = 9'(index + index_step);
      stimulus.push_back(make_beat(2'd2, 1'b0, index, random_position()));
      if (s != segments - 1) begin
        stimulus.push_back(make_beat(2'd1, 1'b1, index, '0));
      end
    end
    next_new_index = int'(9'(index + index_step));
  endfunction

  // Line list whose starts reuse older entries of the same bank
  function automatic void add_conflict_list(int segments);
    logic [8:0] index;
    logic [8:0] older;

    for (int s = 0; s < segments; s++) begin
      index = 9'(next_new_index);
      older = 9'(next_new_index - 6);
      if (s < 4) begin
        stimulus.push_back(make_beat(2'd1, 1'b0, older, random_position()));
      end else begin
        stimulus.push_back(make_beat(2'd1, 1'b1, older, '0));
      end
      stimulus.push_back(make_beat(2'd2, 1'b0, index, random_position()));
      next_new_index = int'(9'(next_new_index + 2));
    end
  endfunction

  // ==========================================================================
  // Vertex driver and monitors
  // ==========================================================================

  always @(posedge clk) begin
    logic handshake;

    cycle++;
    handshake = vtx_valid && vtx_ready;

    // Vertex beats, then a capture at the same edge
    if (vtx_ready === 1'b1 && first_ready_cycle < 0) begin
      first_ready_cycle = cycle;
    end
    if (handshake) begin
      model_beat(vtx_data);
      beats++;
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end
    end
    if (check_packet) begin
      check_packet = 1'b0;
      if (dut.u_commit.committed_packet !== wlx_cfg_to_packet(current_cfg)[347:0]) begin
        fail("committed configuration differs from the last commit");
      end
    end
    if (dut.u_commit.capture === 1'b1) begin
      current_cfg  = commit_cfg;
      check_packet = 1'b1;
      captures++;
      capture_cycles.push_back(cycle);
    end

    // Quads
    if (monitor_enable) begin
      if (quad_waiting && rst_n && !(quad_valid === 1'b1 && quad_data === quad_waiting_data)) begin
        fail("quad changed or dropped while waiting");
      end
      if (quad_valid === 1'b1 && quad_ready) begin
        quads++;
        if (first_quad < 0) begin
          first_quad = cycle;
        end
        last_quad = cycle;
        if (expected.size() == 0) begin
          fail("quad with none expected");
        end else begin
          if (quad_data !== expected[0]) begin
            fail($sformatf("quad %0d differs: got %h expected %h", quads, quad_data, expected[0]));
          end
          void'(expected.pop_front());
        end
      end
      quad_waiting      = (quad_valid === 1'b1) && !quad_ready;
      quad_waiting_data = quad_data;
    end
    if (dut.tile_reset_n[0] !== 1'b1) begin
      tile_running = 1'b0;
      credit_seen  = 1'b0;
    end else if (!tile_running) begin
      tile_running = 1'b1;
      tile_release = cycle;
    end
    if (tile_running && !credit_seen && dut.res_credit[0] === 1'b1) begin
      credit_seen  = 1'b1;
      credit_delay = cycle - tile_release;
    end
    if (dut.u_reorder.slot_release === 1'b1) begin
      releases++;
      if (first_release < 0) begin
        first_release = cycle;
      end
      last_release = cycle;
    end

    // Bus words and state packets
    if (dut.vin_valid != '0) begin
      bus_words += $countones(dut.vin_valid);
      if (bus_first < 0) begin
        bus_first = cycle;
      end
      bus_last = cycle;
      for (int l = 0; l < LANES; l++) begin
        if (dut.vin_valid[l] && dut.vin_data[137:135] == 3'd5) begin
          state_ends[l].push_back(cycle);
        end
      end
    end
    if (dut.u_feeder.conflict === 1'b1) begin
      conflicts++;
    end
    if (dut.u_feeder.head_valid === 1'b1 && dut.u_feeder.head_take !== 1'b1) begin
      stall_slot     += (dut.u_feeder.slot_stall === 1'b1);
      stall_queue    += (dut.u_feeder.queue_stall === 1'b1);
      stall_hazard   += (dut.u_feeder.hazard_stall === 1'b1);
    end
    if (dut.u_feeder.send_queued !== 1'b1 && dut.u_feeder.bypass !== 1'b1
        && dut.u_feeder.head_valid === 1'b1 && dut.u_feeder.makes_word === 1'b1
        && dut.u_feeder.lane_credit_available[dut.u_feeder.head_lane] === 1'b1) begin
      idle_ready++;
    end

    // Next beat, held until taken or dropped by a reset
    if (drop_beat) begin
      drop_beat = 1'b0;
      vtx_valid <= 1'b0;
    end else if (!vtx_valid || handshake) begin
      if (stimulus.size() != 0 && $urandom_range(99, 0) < input_rate) begin
        vtx_valid <= 1'b1;
        vtx_data  <= stimulus.pop_front();
      end else begin
        vtx_valid <= 1'b0;
      end
    end

    quad_ready <= !hold_ready_low && ($urandom_range(99, 0) < ready_rate);
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Inputs change and outputs are read at falling edges, away from the
  // rising edge at which the slave samples
  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [2:0] size,
                              input logic [31:0] write_value, output logic [31:0] read_value,
                              output logic error, output logic error_shaped);
    logic previous_wait;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel      = 1'b0;
    ahb_htrans    = 2'b00;
    ahb_hwdata    = write_value;
    previous_wait = 1'b0;
    error_shaped  = 1'b1;
    while (ahb_hreadyout !== 1'b1) begin
      previous_wait = ahb_hresp;
      @(negedge hclk);
    end
    error      = ahb_hresp;
    read_value = ahb_hrdata;
    if (error && !previous_wait) begin
      error_shaped = 1'b0;
    end
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] value,
                           input logic expect_error);
    logic [31:0] unused;
    logic        error;
    logic        shaped;

    ahb_transfer(1'b1, address, 3'd2, value, unused, error, shaped);
    if (error !== expect_error) begin
      fail($sformatf("write %h gave error %b", address, error));
    end
    if (error && !shaped) begin
      fail($sformatf("write %h error response not two cycles", address));
    end
    if (!error && address < 8'h30) begin
      shadow[address[5:2]] = value & WRITE_MASK[address[5:2]];
    end
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] value,
                          input logic expect_error);
    logic error;
    logic shaped;

    ahb_transfer(1'b0, address, 3'd2, '0, value, error, shaped);
    if (error !== expect_error) begin
      fail($sformatf("read %h gave error %b", address, error));
    end
    if (error && !shaped) begin
      fail($sformatf("read %h error response not two cycles", address));
    end
  endtask

  task automatic ahb_check(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] read_value;

    ahb_read(address, read_value, 1'b0);
    if (read_value !== value) begin
      fail($sformatf("read %h gave %h, expected %h", address, read_value, value));
    end
  endtask

  task automatic check_all_registers();
    for (int r = 0; r < 12; r++) begin
      ahb_check(8'(4 * r), shadow[r]);
    end
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;

    for (int i = 0; i < 2000; i++) begin
      ahb_read(ADDRESS_STATUS, status, 1'b0);
      if (!status[0]) begin
        return;
      end
    end
    fail("commit stays pending");
    show_feeder();
  endtask

  // Writes the registers, then commits them
  task automatic program_config(input logic [31:0] values [12]);
    for (int r = 0; r < 12; r++) begin
      ahb_write(8'(4 * r), values[r], 1'b0);
    end
    wait_not_pending();
    commit_cfg = cfg_from_values(shadow);
    ahb_write(ADDRESS_COMMIT, 32'h1, 1'b0);
  endtask

  function automatic void random_values(output logic [31:0] values [12]);
    values[0]  = 32'($urandom_range(15, 0));
    values[1]  = ($urandom_range(2, 0) == 0) ? 32'h3F80_0000 : float_bits(0.5 + 7.5 * random_unit());
    values[2]  = float_bits(1.0 + 15.0 * random_unit());
    values[3]  = {8'd0, 8'($urandom_range(3, 0)), 16'($urandom())};
    values[4]  = float_bits(100.0 + 900.0 * random_unit());
    values[5]  = float_bits(-100.0 - 900.0 * random_unit());
    values[6]  = float_bits(0.5);
    values[7]  = float_bits(100.0 + 500.0 * random_unit());
    values[8]  = float_bits(100.0 + 500.0 * random_unit());
    values[9]  = float_bits(0.5);
    values[10] = float_bits(1.0 + random_unit());
    values[11] = float_bits(1.0 + random_unit());
  endfunction

  task automatic commit_random();
    logic [31:0] values [12];

    random_values(values);
    program_config(values);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_both();
    monitor_enable = 1'b0;
    drop_beat      = 1'b1;
    stimulus.delete();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    idle_cycles(4);
    @(negedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    idle_cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    for (int r = 0; r < 12; r++) begin
      shadow[r] = RESET_VALUE[r];
    end
    commit_cfg = wlx_cfg_default();
    clear_reference();
    forget_written();
    capture_cycles.delete();
    captures = 0;
    wait (vtx_ready === 1'b1);
    idle_cycles(40);
    check_known();
    monitor_enable = 1'b1;
  endtask

  // No control output or lane control input is unknown out of reset
  function automatic void check_known();
    if ($isunknown({vtx_ready, quad_valid, ahb_hreadyout, ahb_hresp, dut.vin_valid,
                    dut.res_credit, dut.u_feeder.send_valid})) begin
      fail("unknown control signal after reset");
    end
  endfunction

  task automatic lane_defaults();
    lane_latency_min = 20;
    lane_latency_max = 20;
    lane_interval    = 14;
    lane_credit_hold = 0;
    input_rate       = 100;
    ready_rate       = 100;
    hold_ready_low   = 1'b0;
  endtask

  // Waits for every beat to be taken and every item to leave
  task automatic drain(int limit);
    longint start;

    start = cycle;
    while (stimulus.size() != 0 || vtx_valid || expected.size() != 0 || releases != items) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("no drain: %0d beats left, %0d quads due, %0d of %0d items released",
                       stimulus.size(), expected.size(), releases, items));
        show_feeder();
        return;
      end
    end
    idle_cycles(30);
    if (expected.size() != 0 || releases != items) begin
      fail("items left after drain");
    end
  endtask

  function automatic void reset_bus_monitor();
    bus_words = 0;
    bus_first = -1;
    bus_last  = -1;
    conflicts      = 0;
    idle_ready     = 0;
    stall_slot     = 0;
    stall_queue    = 0;
    stall_hazard   = 0;
    for (int l = 0; l < 8; l++) begin
      state_ends[l].delete();
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_ahb_registers();
    logic [31:0] value;
    logic [31:0] values [12];
    logic        error;
    logic        shaped;

    reset_both();
    check_all_registers();
    ahb_check(ADDRESS_STATUS, 32'h0);
    ahb_check(ADDRESS_ID, 32'h574C_5801);

    // Every bit of every register, masked
    for (int r = 0; r < 12; r++) begin
      ahb_write(8'(4 * r), 32'hFFFF_FFFF, 1'b0);
      ahb_check(8'(4 * r), WRITE_MASK[r]);
      ahb_write(8'(4 * r), 32'h0, 1'b0);
      ahb_check(8'(4 * r), 32'h0);
    end
    random_values(values);
    for (int r = 0; r < 12; r++) begin
      ahb_write(8'(4 * r), values[r], 1'b0);
    end
    check_all_registers();

    // Write then read of the same register, back to back
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 8'h04;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hwdata = 32'h1234_5678;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    if (ahb_hreadyout !== 1'b1 || ahb_hrdata !== 32'h1234_5678 || ahb_hresp !== 1'b0) begin
      fail($sformatf("read behind write gave %h", ahb_hrdata));
    end
    shadow[1] = 32'h1234_5678;

    // A commit with bit 0 clear does nothing
    ahb_transfer(1'b1, ADDRESS_COMMIT, 3'd2, 32'hFFFF_FFFE, value, error, shaped);
    if (error) begin
      fail("commit with bit 0 clear refused");
    end
    idle_cycles(20);
    ahb_check(ADDRESS_STATUS, 32'h0);
    if (captures != 0) begin
      fail("commit with bit 0 clear captured");
    end

    // A commit reaches the core and the status clears
    commit_cfg = cfg_from_values(shadow);
    ahb_write(ADDRESS_COMMIT, 32'h1, 1'b0);
    wait_not_pending();
    if (captures != 1) begin
      fail($sformatf("%0d captures after one commit", captures));
    end
    check_all_registers();
  endtask

  task automatic test_ahb_errors();
    logic [31:0] value;
    logic [31:0] values [12];
    logic        error;
    logic        shaped;
    logic [7:0]  bad_address [6] = '{8'h01, 8'h06, 8'h3C, 8'h40, 8'h80, 8'hFC};

    reset_both();
    random_values(values);
    for (int r = 0; r < 12; r++) begin
      ahb_write(8'(4 * r), values[r], 1'b0);
    end

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_transfer(1'b1, 8'h08, 3'(size), 32'hDEAD_BEEF, value, error, shaped);
      if (!error || !shaped) begin
        fail($sformatf("write of size %0d not refused in two cycles", size));
      end
      ahb_transfer(1'b0, 8'h08, 3'(size), 32'h0, value, error, shaped);
      if (!error || !shaped) begin
        fail($sformatf("read of size %0d not refused in two cycles", size));
      end
    end

    // Unaligned and unlisted addresses
    foreach (bad_address[i]) begin
      ahb_write(bad_address[i], 32'hDEAD_BEEF, 1'b1);
      ahb_read(bad_address[i], value, 1'b1);
    end

    // Read-only and write-only registers
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 1'b1);
    ahb_write(ADDRESS_ID, 32'hFFFF_FFFF, 1'b1);
    ahb_read(ADDRESS_COMMIT, value, 1'b1);
    check_all_registers();
    ahb_check(ADDRESS_ID, 32'h574C_5801);

    // A commit while one is pending, with the core held in reset
    rst_n = 1'b0;
    idle_cycles(4);
    commit_cfg = cfg_from_values(shadow);
    ahb_write(ADDRESS_COMMIT, 32'h1, 1'b0);
    ahb_check(ADDRESS_STATUS, 32'h3);
    ahb_write(8'h00, 32'h5, 1'b0);
    ahb_write(ADDRESS_COMMIT, 32'h1, 1'b1);
    ahb_check(ADDRESS_STATUS, 32'h3);
    if (captures != 0) begin
      fail("capture while the core is in reset");
    end

    // It completes once the core leaves reset, with the earlier values
    rst_n = 1'b1;
    clear_reference();
    wait_not_pending();
    if (captures != 1) begin
      fail($sformatf("%0d captures after reset, expected one", captures));
    end
    ahb_check(ADDRESS_STATUS, 32'h0);
    check_all_registers();
  endtask

  task automatic test_mixed(int primitives, int commits);
    reset_both();
    lane_latency_min = 10;
    lane_latency_max = 90;
    input_rate       = 85;
    ready_rate       = 70;
    commit_random();
    wait_not_pending();
    add_mixed(primitives, 12);
    fork
      begin
        for (int c = 0; c < commits; c++) begin
          idle_cycles($urandom_range(600, 100));
          commit_random();
        end
      end
      begin
        drain(200000);
      end
    join
    drain(20000);
    $display("  mixed: %0d beats, %0d items, %0d culled, %0d quads, %0d captures",
             beats, items, culled, quads, captures);
    if (items < primitives / 2 || captures != commits + 1) begin
      fail("too little work or a commit lost");
    end
  endtask

  task automatic test_bus_throughput(int index_step, int credit_hold, real least_rate,
                                     string label);
    real rate;

    reset_both();
    commit_random();
    wait_not_pending();
    lane_latency_min = 30;
    lane_latency_max = 30;
    lane_credit_hold = credit_hold;
    idle_cycles(20);
    reset_bus_monitor();
    next_new_index = 0;
    if (credit_hold == 0) begin
      add_line_list(300, index_step);
    end else begin
      add_conflict_list(300);
    end
    drain(50000);
    rate = real'(bus_words) / real'(bus_last - bus_first + 1);
    $display("  %s: %0d words in %0d cycles, %0.3f words a cycle, %0d write-read conflicts, %0d idle cycles with a word ready",
             label, bus_words, bus_last - bus_first + 1, rate, conflicts, idle_ready);
    if (rate < least_rate) begin
      fail($sformatf("bus rate %0.3f below %0.3f", rate, least_rate));
    end

    // A write that meets a queued read in its bank waits, while the bus
    // carries the queued word, so the bus is never idle with a word ready
    if (idle_ready != 0) begin
      fail("bus idle while a word could go");
    end
    if (credit_hold != 0 && conflicts == 0) begin
      fail("no bank conflict was made");
    end
  endtask

  task automatic test_reorder_full();
    longint blocked;

    reset_both();
    commit_random();
    wait_not_pending();
    lane_latency_min = 5;
    lane_latency_max = 60;
    hold_ready_low   = 1'b1;
    add_mixed(400, 6);
    blocked = 0;
    for (int i = 0; i < 6000; i++) begin
      @(posedge clk);
      if (dut.u_feeder.used_slots == 8'd128 && vtx_valid && !vtx_ready) begin
        blocked++;
      end
      if (dut.u_feeder.used_slots > 8'd128) begin
        fail("more than 128 slots in use");
      end
    end
    $display("  reorder full: %0d cycles blocked with 128 slots in use, %0d quads out", blocked, quads);
    if (blocked < 100 || quads != 0) begin
      fail("input not held by a full reorder buffer");
    end
    hold_ready_low = 1'b0;
    ready_rate     = 50;
    drain(100000);
  endtask

  task automatic test_close_commits();
    longint first_capture;
    longint second_capture;

    reset_both();
    commit_random();
    wait_not_pending();
    lane_interval    = 40;
    lane_latency_min = 20;
    lane_latency_max = 40;
    add_mixed(500, 12);
    idle_cycles(1500);
    reset_bus_monitor();

    // Two commits as close as the status allows
    commit_random();
    wait_not_pending();
    first_capture = capture_cycles[capture_cycles.size() - 1];
    commit_random();
    wait_not_pending();
    second_capture = capture_cycles[capture_cycles.size() - 1];
    // A packet word reaches the bus two cycles after the sequencer sends it
    idle_cycles(5);
    for (int l = 0; l < LANES; l++) begin
      if (state_ends[l].size() == 0 || state_ends[l][0] <= first_capture
          || state_ends[l][0] > second_capture + 2
          || (state_ends[l].size() > 1 && state_ends[l][1] <= second_capture + 2)) begin
        fail($sformatf("lane %0d was not sent the first packet before the second capture", l));
      end
    end
    $display("  close commits: captures at %0d and %0d, backlog %0d beats",
             first_capture, second_capture, stimulus.size());
    if (second_capture - first_capture < 20) begin
      fail("second capture did not wait for the backlog");
    end
    drain(300000);
  endtask

  // Sustained workload with a commit every 256 items
  task automatic test_workload(int item_count);
    real figure;

    reset_both();
    commit_random();
    wait_not_pending();
    lane_latency_min = 56;
    lane_latency_max = 56;
    add_workload(item_count);
    reset_bus_monitor();
    first_release = -1;
    last_release  = -1;
    traffic_done = 1'b0;
    fork
      begin
        while (!traffic_done) begin
          wait (items >= 256 * (captures - 1) + 256 || traffic_done);
          if (!traffic_done) begin
            commit_random();
          end
        end
      end
      begin
        drain(400000);
        traffic_done = 1'b1;
      end
    join
    figure = real'(last_release - first_release) * real'(LANES) / real'(releases - 1);
    $display("  workload: %0d beats, %0d items, %0.2f beats an item, %0d commits",
             beats, items, real'(beats) / real'(items), captures - 1);
    $display("  input stalls: %0d slot, %0d queue full, %0d overwrite, over %0d cycles; %0d bank conflicts",
             stall_slot, stall_queue, stall_hazard, last_release - first_release, conflicts);
    $display("  FIGURE lane_segment_cycles %0.2f", figure);
    if (figure > 16.0) begin
      fail("lane segment cycles above 16");
    end
  endtask

  // Cycles per item per lane that a stream of identical strips of the given
  // length reaches. A strip holds the oldest slot for 14 cycles a segment
  // after the first and the latency of its first segment, while the other
  // 127 slots move. A strip longer than the free space that the lane choice
  // counts (descriptor entries and input credits) holds the input at the
  // lane's pace for the rest.
  function automatic real strip_rate(int segments, int latency, int lane_words);
    real slot_limit;
    real word_limit;
    real rate;

    slot_limit = real'(LANES) * (14.0 * real'(segments - 1) + real'(latency))
                 / real'(segments + 127);
    word_limit = 14.0 * real'(LANES) * real'(segments - lane_words) / real'(segments);
    rate       = 14.0;
    if (slot_limit > rate) begin
      rate = slot_limit;
    end
    if (word_limit > rate) begin
      rate = word_limit;
    end
    return rate;
  endfunction

  // Strips of new vertices at sequential indices, so that no write waits
  // for a queued descriptor
  function automatic void add_strips(int count, int segments, int shortest);
    int length;

    for (int k = 0; k < count; k++) begin
      length = $urandom_range(segments, shortest);
      for (int v = 0; v <= length; v++) begin
        stimulus.push_back(make_beat((v == 0) ? 2'd1 : 2'd2, 1'b0, 9'(next_new_index),
                                     {float_bits(1.0), float_bits(0.5),
                                      float_bits(0.8 * random_unit() - 0.4),
                                      float_bits(0.8 * random_unit() - 0.4)}));
        next_new_index = int'(9'(next_new_index + 1));
      end
    end
  endfunction

  // One stream of strips, with the figure of the testbench
  task automatic run_strips(int count, int segments, int shortest, int latency,
                            output real figure, output longint latency_seen);
    longint port_cycle;

    reset_both();
    lane_latency_min = latency;
    lane_latency_max = latency;
    next_new_index   = 0;
    idle_cycles(20);

    // An isolated segment gives the latency of the slot limit
    add_strips(1, 1, 1);
    port_cycle = -1;
    first_quad = -1;
    while (first_quad < 0) begin
      @(posedge clk);
      #1;
      if (port_cycle < 0 && beats == 2) begin
        port_cycle = cycle;
      end
    end
    latency_seen = first_quad - port_cycle;
    drain(2000);

    first_quad = -1;
    last_quad  = -1;
    quads      = 0;
    add_strips(count, segments, shortest);
    drain(200000);
    figure = real'(last_quad - first_quad) * real'(LANES) / real'(quads - 1);
  endtask

  task automatic test_long_strips();
    int     lengths [5] = '{12, 13, 24, 30, 40};
    int     latency;
    int     depth;
    int     lane_words;
    longint latency_seen;
    real    figure;
    real    bound;

    // The stand-in lane is set to the tile's latency. The figure may exceed
    // the formula by the two spare cycles of the full rate or by 5%.
    latency    = 75;
    depth      = $bits(dut.u_feeder.g_lane[0].u_queue.entry_valid);
    lane_words = depth + 4;

    // Strips of 6 to 12 segments keep every lane backlogged
    run_strips(150, 12, 6, latency, figure, latency_seen);
    $display("  strips of 6 to 12 segments: %0.2f cycles per item per lane", figure);
    if (figure > 16.0) begin
      fail("strips of 6 to 12 segments below the full rate");
    end

    foreach (lengths[k]) begin
      run_strips(1200 / lengths[k] + 1, lengths[k], lengths[k], latency, figure, latency_seen);
      bound = strip_rate(lengths[k], int'(latency_seen), lane_words);
      $display("  long strips of %0d segments: %0.2f cycles per item per lane, formula %0.2f (latency %0d, %0d words a lane)",
               lengths[k], figure, bound, latency_seen, lane_words);
      if (lengths[k] <= 12 && figure > 16.0) begin
        fail($sformatf("strips of %0d segments below the full rate", lengths[k]));
      end
      if (figure > 16.0 && figure > 1.05 * bound) begin
        fail($sformatf("strips of %0d segments at %0.2f, above the formula", lengths[k], figure));
      end
    end
  endtask

  // Cycles from a beat at the port to its bus word, and from a lane's last
  // result beat to the quad, with idle lanes and a waiting output. The six
  // beats of an item must leave back to back on the lane's four credits.
  task automatic test_latency();
    longint port_cycle;
    longint bus_cycle;
    longint first_beat;
    longint beat_cycle;
    longint quad_cycle;

    reset_both();
    commit_random();
    wait_not_pending();
    lane_latency_min = 30;
    lane_latency_max = 30;
    idle_cycles(50);
    stimulus.push_back(make_beat(2'd0, 1'b0, 9'd5, {float_bits(1.0), float_bits(0.5),
                                                    float_bits(0.1), float_bits(0.2)}));
    port_cycle = -1;
    bus_cycle  = -1;
    first_beat = -1;
    beat_cycle = -1;
    quad_cycle = -1;
    while (quad_cycle < 0 && (cycle < 400000)) begin
      @(posedge clk);
      #1;
      if (port_cycle < 0 && beats == 1) begin
        port_cycle = cycle;
      end
      if (bus_cycle < 0 && dut.vin_valid != '0) begin
        bus_cycle = cycle;
      end
      if (dut.res_valid != '0) begin
        if (first_beat < 0) begin
          first_beat = cycle;
        end
        beat_cycle = cycle;
      end
      if (quad_valid === 1'b1 || (items == 1 && culled == 1 && releases == 1)) begin
        quad_cycle = cycle;
      end
    end
    drain(1000);
    $display("  latency: port to bus word %0d cycles, last result beat to quad %0d cycles",
             bus_cycle - port_cycle, quad_cycle - beat_cycle);
    $display("  latency: bus word to first result beat %0d cycles, six beats in %0d cycles, port to quad %0d cycles",
             first_beat - bus_cycle, beat_cycle - first_beat + 1, quad_cycle - port_cycle);
    if (culled != 0) begin
      fail("latency point was culled");
    end
    if (bus_cycle - port_cycle > 2 || quad_cycle - beat_cycle > 4 || beat_cycle - first_beat != 5) begin
      fail("hub latency above two cycles to the bus, four to the quad, or a beat held");
    end
  endtask

  // Lanes that finish together contend for the reorder banks
  task automatic test_bank_arbitration();
    longint contended;

    reset_both();
    commit_random();
    wait_not_pending();
    lane_latency_min = 30;
    lane_latency_max = 34;
    ready_rate       = 100;
    contended        = 0;
    for (int burst = 0; burst < 20; burst++) begin
      for (int p = 0; p < 3 * LANES; p++) begin
        stimulus.push_back(make_beat(2'd0, 1'b0, 9'($urandom_range(511, 0)),
                                     {float_bits(1.0), float_bits(0.5),
                                      float_bits(0.6 * random_unit() - 0.3),
                                      float_bits(0.6 * random_unit() - 0.3)}));
      end
      while (stimulus.size() != 0 || releases != items) begin
        @(posedge clk);
        for (int k = 0; k < 6; k++) begin
          if ($countones(dut.u_collect.bank_request[k]) > 1) begin
            contended++;
          end
        end
      end
    end
    drain(20000);
    $display("  bank arbitration: %0d bank-cycles with more than one lane waiting, %0d items",
             contended, items);
    if (contended == 0) begin
      fail("no bank was contended");
    end
  endtask

  // A core reset while the feeder is idle and quads wait on quad_ready
  task automatic test_core_reset_idle();
    reset_both();
    commit_random();
    wait_not_pending();
    lane_latency_min = 10;
    lane_latency_max = 40;
    hold_ready_low   = 1'b1;

    // Fewer than 128 items, so that the input drains
    add_mixed(30, 4);
    wait (stimulus.size() == 0 && !vtx_valid);
    idle_cycles(600);
    if (dut.u_feeder.used_slots == 8'd0 || quad_valid !== 1'b1) begin
      fail("no quads held before the reset");
    end
    #($urandom_range(700, 100));
    rst_n     = 1'b0;
    drop_beat = 1'b1;
    #1;
    if (quad_valid !== 1'b0) begin
      fail("quad_valid did not fall with the reset");
    end
    monitor_enable = 1'b0;
    idle_cycles(3);
    rst_n = 1'b1;
    idle_cycles(4);
    clear_reference();
    forget_written();
    hold_ready_low = 1'b0;
    wait (vtx_ready === 1'b1);
    check_known();
    monitor_enable = 1'b1;
    quad_waiting   = 1'b0;
    add_mixed(300, 12);
    drain(100000);
    $display("  core reset with held quads: %0d items after it", items);
  endtask

  // A commit that the core has captured is undone by a core reset that
  // follows at once, and is not captured again
  task automatic test_core_reset_after_capture();
    int captures_before;

    reset_both();
    lane_latency_min = 10;
    lane_latency_max = 40;
    for (int round = 0; round < 4; round++) begin
      captures_before = captures;
      fork
        commit_random();
      join_none
      wait (captures == captures_before + 1);
      repeat (round) @(posedge clk);
      #100;
      rst_n          = 1'b0;
      monitor_enable = 1'b0;
      idle_cycles(20);
      rst_n = 1'b1;
      idle_cycles(4);
      clear_reference();
      forget_written();
      wait (vtx_ready === 1'b1);
      monitor_enable = 1'b1;
      quad_waiting   = 1'b0;
      wait_not_pending();
      if (captures != captures_before + 1) begin
        fail("a commit captured before the core reset was captured again");
      end
      add_mixed(80, 6);
      drain(100000);
    end
    $display("  core reset after a capture: %0d captures over four rounds", captures);
  endtask

  // A core reset alone, of a given length in ps, in the middle of traffic
  task automatic core_reset_in_traffic(int length_ps, logic held_quads);
    logic [31:0] status;

    add_mixed(300, 12);
    if (held_quads) begin
      hold_ready_low = 1'b1;
    end
    idle_cycles($urandom_range(900, 300));
    #($urandom_range(700, 100));
    rst_n     = 1'b0;
    drop_beat = 1'b1;
    stimulus.delete();
    #1;
    if (vtx_ready !== 1'b0 || quad_valid !== 1'b0) begin
      fail("ready or valid did not fall with the reset");
    end
    monitor_enable = 1'b0;
    if (length_ps > 10000) begin
      idle_cycles(8);
      ahb_check(ADDRESS_STATUS, 32'h2);
      check_all_registers();
    end
    #(length_ps);
    rst_n = 1'b1;

    // Traffic is lost, and the next beat waits at the port for the first ready
    idle_cycles(4);
    clear_reference();
    forget_written();
    hold_ready_low = 1'b0;
    stimulus.push_back(random_vertex(2'd0, 0));
    first_beat_cycle  = -1;
    first_ready_cycle = -1;
    wait (first_beat_cycle >= 0);
    if (first_beat_cycle != first_ready_cycle) begin
      fail($sformatf("first beat taken at %0d, ready from %0d", first_beat_cycle, first_ready_cycle));
    end
    monitor_enable = 1'b1;
    quad_waiting   = 1'b0;
    idle_cycles(8);
    ahb_read(ADDRESS_STATUS, status, 1'b0);
    if (status[1]) begin
      fail("status shows the core in reset after it left");
    end
    add_mixed(300, 12);
    drain(100000);
  endtask

  task automatic test_core_reset();
    reset_both();
    lane_latency_min = 10;
    lane_latency_max = 80;
    ready_rate       = 60;

    // Short pulse after one commit, then a long one after two
    commit_random();
    wait_not_pending();
    core_reset_in_traffic(300, 1'b0);
    commit_random();
    wait_not_pending();
    commit_random();
    wait_not_pending();
    core_reset_in_traffic(60000, 1'b1);
    $display("  core reset: %0d items after the second reset, %0d captures", items, captures);
    $display("  core reset: first result credit %0d cycles after the tile reset ends", credit_delay);
    if (credit_delay != CREDIT_AFTER_TILE_RESET) begin
      fail("result credits not at their place behind the tile reset");
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] values [12];

    reset_both();
    lane_latency_min = 10;
    lane_latency_max = 80;
    ready_rate       = 80;
    commit_random();
    wait_not_pending();
    random_values(values);
    for (int r = 0; r < 12; r++) begin
      ahb_write(8'(4 * r), values[r], 1'b0);
    end
    add_mixed(600, 12);
    idle_cycles(800);

    // The core goes on with its configuration
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1) begin
        fail("hreadyout low during the fabric reset");
      end
    end

    // A write whose address phase is the first cycle after the reset
    hresetn    = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 8'h2C;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h4000_0000;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("first write after the fabric reset not completed");
    end
    for (int r = 0; r < 12; r++) begin
      shadow[r] = RESET_VALUE[r];
    end
    shadow[11] = 32'h4000_0000;
    check_all_registers();
    drain(200000);

    // Commits work again
    commit_random();
    wait_not_pending();
    add_mixed(100, 6);
    drain(100000);
    $display("  fabric reset: %0d items, %0d captures", items, captures);
  endtask

  // A fabric reset while a commit waits for the core
  task automatic test_fabric_reset_pending();
    reset_both();
    commit_random();
    wait_not_pending();
    rst_n = 1'b0;
    idle_cycles(4);
    commit_random();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    for (int r = 0; r < 12; r++) begin
      shadow[r] = RESET_VALUE[r];
    end

    // Not pending after the fabric reset, whatever became of the commit
    ahb_check(ADDRESS_STATUS, 32'h2);
    idle_cycles(10);
    rst_n = 1'b1;
    clear_reference();
    wait (vtx_ready === 1'b1);
    wait_not_pending();
    add_mixed(200, 6);
    drain(100000);

    // A fabric reset right after the core captured a commit
    for (int round = 0; round < 3; round++) begin
      int captures_before;

      captures_before = captures;
      fork
        commit_random();
      join_none
      wait (captures == captures_before + 1);
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      for (int r = 0; r < 12; r++) begin
        shadow[r] = RESET_VALUE[r];
      end
      ahb_check(ADDRESS_STATUS, 32'h0);
      commit_random();
      wait_not_pending();
      if (captures != captures_before + 2) begin
        fail("commit after a fabric reset was lost");
      end
    end
    add_mixed(100, 6);
    drain(100000);
    $display("  fabric reset with a pending commit: %0d captures", captures);
  endtask

  // ==========================================================================
  // Runner
  // ==========================================================================

  function automatic logic selected(string name);
    return (TESTS == "all") || (TESTS == name);
  endfunction

  task automatic run_test(string name);
    int errors_before;
    int faults_before;

    errors_before = errors;
    faults_before = lane_faults;
    lane_defaults();
    reset_bus_monitor();
    case (name)
      "ahb_registers":        test_ahb_registers();
      "ahb_errors":           test_ahb_errors();
      "mixed":                test_mixed(1200, 3);
      "bus_line_list":        test_bus_throughput(1, 0, LIST_RATE, "line list, banks alternate");
      "bus_one_bank":         test_bus_throughput(2, 0, LIST_RATE, "line list, one bank");
      "bus_conflicts":        test_bus_throughput(2, HOLD, 0.0, "line list, queued reads");
      "reorder_full":         test_reorder_full();
      "workload":             test_workload(3000);
      "latency":              test_latency();
      "long_strips":          test_long_strips();
      "bank_arbitration":     test_bank_arbitration();
      "core_reset_idle":      test_core_reset_idle();
      "core_reset_capture":   test_core_reset_after_capture();
      "close_commits":        test_close_commits();
      "core_reset":           test_core_reset();
      "fabric_reset":         test_fabric_reset();
      "fabric_reset_pending": test_fabric_reset_pending();
      default:                fail($sformatf("unknown test %s", name));
    endcase
    if (errors == errors_before && lane_faults == faults_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  string names [$] = '{"ahb_registers", "ahb_errors", "mixed", "latency", "bus_line_list",
                       "bus_one_bank", "bus_conflicts", "bank_arbitration", "reorder_full",
                       "workload", "long_strips", "close_commits", "core_reset", "core_reset_idle", "core_reset_capture",
                       "fabric_reset", "fabric_reset_pending"};

  initial begin

    rst_n      = 1'b0;
    hresetn    = 1'b0;
    vtx_valid  = 1'b0;
    vtx_data   = '0;
    quad_ready = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    current_cfg = wlx_cfg_default();
    commit_cfg  = wlx_cfg_default();
    lane_seed   = $urandom() | 32'h1;

    foreach (names[i]) begin
      if (selected(names[i])) begin
        run_test(names[i]);
      end
    end
    $display("LANES %0d: %0d passed, %0d failed", LANES, passed, failed);
    $finish;
  end

endmodule
