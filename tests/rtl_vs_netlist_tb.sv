// Lockstep co-simulation of the tda_chain RTL against its netlist, with one random stimulus

`timescale 1ns / 1ps

module rtl_vs_netlist_tb;

  localparam int RESET_CYCLES = 16;

  // The chain's registers are reset at the edge after its pin register takes rst_n low, so
  // every output is defined from the third cycle of the first reset on.
  localparam int COMPARE_FROM = 2;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Stimulus
  logic        rst_n;
  logic        carrier_en;
  logic [31:0] in_data;
  logic        in_valid;
  logic        strap_carrier;
  logic        strap_dir;
  logic        sw_strobe;
  logic [1:0]  sw_action;
  logic        cfg_wr;
  logic        cfg_rd;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;

  // Both sides
  logic [31:0] rtl_cfg_rdata;
  logic        rtl_chain_active;
  logic [31:0] rtl_out_data;
  logic        rtl_out_valid;
  logic [3:0]  rtl_scan_out;
  logic [31:0] netlist_cfg_rdata;
  logic        netlist_chain_active;
  logic [31:0] netlist_out_data;
  logic        netlist_out_valid;
  logic [3:0]  netlist_scan_out;

  tda_chain u_rtl (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier_en    (carrier_en),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .strap_carrier (strap_carrier),
    .strap_dir     (strap_dir),
    .sw_strobe     (sw_strobe),
    .sw_action     (sw_action),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (rtl_cfg_rdata),
    .chain_active  (rtl_chain_active),
    .out_data      (rtl_out_data),
    .out_valid     (rtl_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (rtl_scan_out)
  );

  tda_chain_netlist u_netlist (
    .clk           (clk),
    .rst_n         (rst_n),
    .carrier_en    (carrier_en),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .strap_carrier (strap_carrier),
    .strap_dir     (strap_dir),
    .sw_strobe     (sw_strobe),
    .sw_action     (sw_action),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (netlist_cfg_rdata),
    .chain_active  (netlist_chain_active),
    .out_data      (netlist_out_data),
    .out_valid     (netlist_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (netlist_scan_out)
  );

  // xorshift64, so that a seed gives the same stimulus in any simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Sample values
  // A segment uses one of four kinds of input: full-scale noise, noise scaled down, full-scale
  // square values only, or small values around zero.
  int sample_kind;

  function automatic logic [15:0] rail_value();
    logic [31:0] bits;
    logic [15:0] value;
    bits = random32();
    value = bits[15:0];
    case (sample_kind)
      1: value = 16'($signed(value) >>> (1 + below(6)));
      2: value = value[15] ? 16'h8000 : 16'h7FFF;
      3: value = 16'($signed(value) >>> 12);
      default: begin
      end
    endcase
    return value;
  endfunction

  // Switch-point action, weighted towards open and close
  function automatic logic [1:0] pick_action();
    int roll;
    roll = below(100);
    if (roll < 28) begin
      return 2'd1;
    end
    if (roll < 62) begin
      return 2'd2;
    end
    if (roll < 97) begin
      return 2'd3;
    end
    return 2'd0;
  endfunction

  // Gap to the next switch point: mostly a few hundred cycles, so that warm-ups, ramps and
  // drains run to their end, and now and then adjacent strobes.
  function automatic int pick_strobe_gap();
    int roll;
    roll = below(100);
    if (roll < 8) begin
      return 1 + below(3);
    end
    if (roll < 25) begin
      return 4 + below(60);
    end
    if (roll < 90) begin
      return 60 + below(300);
    end
    return 360 + below(900);
  endfunction

  // Run state
  int unsigned seed;
  int          cycles;
  int          cycle;
  int          compared;
  int          reset_left;
  int          valid_phase;
  int          strobe_wait;
  int          access_wait;
  int          segment_left;
  int          disabled_cycles;
  int          block_resets;
  int          disabled_resets;
  int          strobes[4];
  int          writes;
  int          reads;
  int          starts;
  int          stops;
  int          open_cycles;
  int          data_cycles;
  logic        carrier_en_next;
  logic        last_active;

  task automatic report_mismatch(string port, logic [31:0] rtl_value, logic [31:0] netlist_value);
    $display("MISMATCH seed %0d cycle %0d port %s rtl %08h netlist %08h", seed, cycle, port, rtl_value, netlist_value);
    $fatal(0);
  endtask

  task automatic compare_outputs();
    if (rtl_out_data !== netlist_out_data) begin
      report_mismatch("out_data", rtl_out_data, netlist_out_data);
    end
    if (rtl_out_valid !== netlist_out_valid) begin
      report_mismatch("out_valid", 32'(rtl_out_valid), 32'(netlist_out_valid));
    end
    if (rtl_cfg_rdata !== netlist_cfg_rdata) begin
      report_mismatch("cfg_rdata", rtl_cfg_rdata, netlist_cfg_rdata);
    end
    if (rtl_chain_active !== netlist_chain_active) begin
      report_mismatch("chain_active", 32'(rtl_chain_active), 32'(netlist_chain_active));
    end
    compared = compared + 1;
  endtask

  // Inputs for the next edge
  task automatic next_inputs();
    int roll;

    // block reset
    if (reset_left == 0 && (below(12000) == 0 || (!carrier_en && disabled_cycles > 3000 && below(500) == 0))) begin
      reset_left = RESET_CYCLES;
      block_resets = block_resets + 1;
      carrier_en_next = below(4) != 0;
      disabled_resets = disabled_resets + int'(!carrier_en_next);
      if (below(2) == 0) begin
        valid_phase = below(5);
      end
    end
    rst_n = reset_left == 0;
    if (reset_left > 0) begin
      if (reset_left == RESET_CYCLES / 2) begin
        carrier_en = carrier_en_next;
        strap_carrier = random32() >= 32'h8000_0000;
        strap_dir = random32() >= 32'h8000_0000;
      end
      reset_left = reset_left - 1;
    end
    disabled_cycles = carrier_en ? 0 : disabled_cycles + 1;

    // converter stream
    if (segment_left == 0) begin
      sample_kind = below(4);
      segment_left = 2000 + below(6000);
    end
    segment_left = segment_left - 1;
    in_valid = (cycle + 1) % 5 == valid_phase;
    in_data = in_valid ? {rail_value(), rail_value()} : random32();

    // switch points
    // Like the top's distribution, nothing is sent while the block reset is asserted.
    sw_strobe = 1'b0;
    sw_action = 2'(random32());
    if (strobe_wait > 0) begin
      strobe_wait = strobe_wait - 1;
    end
    if (rst_n && strobe_wait == 0) begin
      sw_strobe = 1'b1;
      sw_action = pick_action();
      strobes[sw_action] = strobes[sw_action] + 1;
      strobe_wait = pick_strobe_gap();
    end

    // register accesses
    cfg_wr = 1'b0;
    cfg_rd = 1'b0;
    cfg_addr = 6'(random32());
    cfg_wdata = random32();
    if (access_wait > 0) begin
      access_wait = access_wait - 1;
    end
    if (rst_n && access_wait == 0) begin
      roll = below(100);
      if (roll < 55) begin
        cfg_wr = 1'b1;
        cfg_addr = 6'(1 + below(3));
        writes = writes + 1;
        if (cfg_addr == 6'd3) begin
          cfg_wdata = (random32() & 32'hFFFF_F800) | 32'(below(41));
        end else if (below(3) == 0) begin
          cfg_wdata = random32() >> (8 + below(20));
        end
      end else begin
        cfg_rd = 1'b1;
        cfg_addr = 6'(below(5));
        reads = reads + 1;
      end
      access_wait = below(4) == 0 ? 5 + below(10) : 20 + below(200);
    end

    scan_in = 4'(random32());
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    random_state = {32'h9E3779B9, seed} ^ 64'hD1B54A32D192ED03;
    repeat (4) begin
      void'(random32());
    end

    // first reset
    scan_en = 1'b0;
    test_mode = 1'b0;
    carrier_en = 1'b1;
    strap_carrier = random32() >= 32'h8000_0000;
    strap_dir = random32() >= 32'h8000_0000;
    valid_phase = below(5);
    sample_kind = 0;
    segment_left = 0;
    reset_left = RESET_CYCLES;
    strobe_wait = 1 + below(300);
    access_wait = 1 + below(20);
    disabled_cycles = 0;
    block_resets = 0;
    disabled_resets = 0;
    strobes = '{default: 0};
    writes = 0;
    reads = 0;
    starts = 0;
    stops = 0;
    open_cycles = 0;
    data_cycles = 0;
    compared = 0;
    last_active = 1'b0;
    cycle = -1;
    next_inputs();

    // Inputs for edge k are applied at the falling edge before it, and outputs of cycle k are
    // compared at the falling edge after it.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle >= COMPARE_FROM) begin
        compare_outputs();
      end
      starts = starts + int'(rtl_chain_active && !last_active);
      stops = stops + int'(!rtl_chain_active && last_active);
      open_cycles = open_cycles + int'(u_rtl.u_gate.gate_state == 2'd2);
      data_cycles = data_cycles + int'(rtl_out_valid && rtl_out_data != 32'd0);
      last_active = rtl_chain_active;
      next_inputs();
    end

    $display("COVER seed %0d block_resets %0d disabled_resets %0d strobes none %0d wake %0d open %0d close %0d writes %0d reads %0d starts %0d stops %0d open_cycles %0d nonzero_samples %0d",
             seed, block_resets, disabled_resets, strobes[0], strobes[1], strobes[2], strobes[3], writes, reads, starts, stops,
             open_cycles, data_cycles);
    $display("PASS seed %0d compared %0d", seed, compared);
    $finish;
  end

endmodule
