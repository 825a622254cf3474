// Switch-point strobe and sample latency of tarn_tda, measured at its internal registers
`timescale 1ns/1ps

module latency_tb;

  localparam int STROBE_LIMIT = 4;
  localparam int SAMPLE_LIMIT = 5;
  localparam int FRAME_LAST = 5999;
  localparam int ENTRIES = 9;
  localparam int HISTORY = 16;
  localparam int LEAST_SAMPLES = 20;
  localparam int LAST_CYCLE = 20000;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [3:0] UNIT = 4'd3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] fh_rx_data = '0;
  logic        fh_rx_valid = 1'b0;
  logic [31:0] ant_rx_data = '0;
  logic        ant_rx_valid = 1'b0;
  wire  [31:0] fh_tx_data;
  wire         fh_tx_valid;
  wire  [31:0] ant_tx_data;
  wire         ant_tx_valid;
  wire  [15:0] vcxo_word;
  wire         vcxo_update;
  wire  [7:0]  scan_out;

  always #4.34 clk = ~clk;

  tarn_tda dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fh_rx_data       (fh_rx_data),
    .fh_rx_valid      (fh_rx_valid),
    .fh_tx_data       (fh_tx_data),
    .fh_tx_valid      (fh_tx_valid),
    .ant_rx_data      (ant_rx_data),
    .ant_rx_valid     (ant_rx_valid),
    .ant_tx_data      (ant_tx_data),
    .ant_tx_valid     (ant_tx_valid),
    .vcxo_word        (vcxo_word),
    .vcxo_update      (vcxo_update),
    .strap_unit_id    (UNIT),
    .strap_carrier_en (2'b11),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // chains in the order dl0, dl1, ul0, ul1
  // A wake shows in the gate's activity register and an open or close in its state register, so
  // both are watched together.
  string       chain_name [4] = '{"u_chain_dl0", "u_chain_dl1", "u_chain_ul0", "u_chain_ul1"};
  logic [2:0]  gate_state [4];
  logic [3:0]  pin_strobe;
  logic [31:0] chain_data [4];
  logic [3:0]  chain_valid;
  logic [3:0]  chain_active;

  assign gate_state[0] = {dut.u_chain_dl0.u_gate.active, dut.u_chain_dl0.u_gate.gate_state};
  assign gate_state[1] = {dut.u_chain_dl1.u_gate.active, dut.u_chain_dl1.u_gate.gate_state};
  assign gate_state[2] = {dut.u_chain_ul0.u_gate.active, dut.u_chain_ul0.u_gate.gate_state};
  assign gate_state[3] = {dut.u_chain_ul1.u_gate.active, dut.u_chain_ul1.u_gate.gate_state};
  assign pin_strobe = {dut.u_chain_ul1.sw_strobe_pin, dut.u_chain_ul0.sw_strobe_pin,
                       dut.u_chain_dl1.sw_strobe_pin, dut.u_chain_dl0.sw_strobe_pin};
  assign chain_data[0] = dut.u_chain_dl0.out_data;
  assign chain_data[1] = dut.u_chain_dl1.out_data;
  assign chain_data[2] = dut.u_chain_ul0.out_data;
  assign chain_data[3] = dut.u_chain_ul1.out_data;
  assign chain_valid = dut.out_valid;
  assign chain_active = dut.chain_active;

  // Event table, actions two bits a chain: wake all, open all, close all, then one chain of each
  // direction at a time, so that each output bus carries a single chain's samples.
  int unsigned entry_cycle [ENTRIES] = '{100, 450, 700, 1600, 1950, 3000, 3800, 4150, 5200};
  logic [7:0]  entry_action [ENTRIES] = '{8'h55, 8'hAA, 8'hFF, 8'h41, 8'h82, 8'hC3, 8'h14, 8'h28, 8'h3C};

  // configuration packets
  logic [31:0] words [$];
  logic [3:0]  sequence_number = '0;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  task automatic packet(input logic [3:0] op, input logic [11:0] address, input logic [31:0] data);
    logic [23:0] header;
    logic [31:0] crc;
    header = {UNIT, op, sequence_number, address};
    crc = 32'hFFFF_FFFF;
    crc = crc_byte(crc, header[23:16]);
    crc = crc_byte(crc, header[15:8]);
    crc = crc_byte(crc, header[7:0]);
    crc = crc_byte(crc, data[31:24]);
    crc = crc_byte(crc, data[23:16]);
    crc = crc_byte(crc, data[15:8]);
    crc = crc_byte(crc, data[7:0]);
    words.push_back({8'hC5, header});
    words.push_back({8'hC6, data[31:8]});
    words.push_back({8'hC7, data[7:0], crc[31:16]});
    words.push_back({8'hC8, 8'h00, crc[15:0]});
    sequence_number = sequence_number + 4'd1;
  endtask

  // strobe measurement state
  int          probe_entry = -1;
  int          probe_start;
  logic [2:0]  state_before [4];
  int          strobe_latency [ENTRIES][4];
  int          stage_cycle [ENTRIES][4][3];
  bit          issued [ENTRIES];
  bit          done = 1'b0;

  // sample measurement state
  logic [31:0] data_history [4][HISTORY];
  logic        valid_history [4][HISTORY];
  int          quiet_cycles [4];
  int          samples [4];
  int          lag_matches [4][HISTORY];

  int cycle = 0;
  int seed = 11;

  initial begin
    for (int i = 0; i < ENTRIES; i++) begin
      issued[i] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        strobe_latency[i][c] = -1;
        for (int s = 0; s < 3; s++)
          stage_cycle[i][c][s] = -1;
      end
    end
    for (int c = 0; c < 4; c++) begin
      quiet_cycles[c] = 0;
      samples[c] = 0;
      for (int k = 0; k < HISTORY; k++) begin
        lag_matches[c][k] = 0;
        data_history[c][k] = '0;
        valid_history[c][k] = 1'b0;
      end
    end

    // The frame timer is held LOCKED so that the first frame after the swap issues its events
    // without a pilot; the latencies do not depend on how the lock was reached.
    force dut.u_acquisition.locked = 1'b1;

    packet(4'd1, 12'h002, FRAME_LAST);
    for (int i = 0; i < ENTRIES; i++)
      packet(4'd1, 12'h100 + 12'(i), {1'b1, 2'b00, entry_action[i][7:6], entry_action[i][5:4],
                                      entry_action[i][3:2], entry_action[i][1:0], 21'(entry_cycle[i])});
    packet(4'd3, 12'h000, 32'd0);
  end

  // Cycle k follows edge k. Everything is sampled at the falling edge, and inputs for the next
  // edge are applied there too.
  always @(negedge clk) begin
    cycle = cycle + 1;

    // switch-point strobe: frame counter holding an entry's cycle to each gate state register
    if (probe_entry < 0) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (!issued[i] && dut.frame_count == 21'(entry_cycle[i]) && dut.u_sequencer.issue_frame) begin
          probe_entry = i;
          probe_start = cycle;
          issued[i] = 1'b1;
          for (int c = 0; c < 4; c++)
            state_before[c] = gate_state[c];
        end
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (entry_action[probe_entry][2 * c +: 2] != 2'd0) begin
          if (dut.sequencer_strobe[c] && stage_cycle[probe_entry][c][0] < 0)
            stage_cycle[probe_entry][c][0] = cycle - probe_start;
          if (dut.sw_strobe[c] && stage_cycle[probe_entry][c][1] < 0)
            stage_cycle[probe_entry][c][1] = cycle - probe_start;
          if (pin_strobe[c] && stage_cycle[probe_entry][c][2] < 0)
            stage_cycle[probe_entry][c][2] = cycle - probe_start;
          if (gate_state[c] != state_before[c] && strobe_latency[probe_entry][c] < 0)
            strobe_latency[probe_entry][c] = cycle - probe_start;
        end
      end
      if (cycle - probe_start >= 2 * STROBE_LIMIT)
        probe_entry = -1;
    end

    // sample path: each chain's output register to the port register, counted on single-chain
    // samples only, while the other chain of the direction has been inactive for a while
    for (int c = 0; c < 4; c++) begin
      for (int k = HISTORY - 1; k > 0; k--) begin
        data_history[c][k] = data_history[c][k - 1];
        valid_history[c][k] = valid_history[c][k - 1];
      end
      data_history[c][0] = chain_data[c];
      valid_history[c][0] = chain_valid[c];
      quiet_cycles[c] = chain_active[c] ? 0 : quiet_cycles[c] + 1;
    end
    for (int c = 0; c < 4; c++) begin
      logic        port_valid;
      logic [31:0] port_data;
      port_valid = c < 2 ? ant_tx_valid : fh_tx_valid;
      port_data = c < 2 ? ant_tx_data : fh_tx_data;
      if (port_valid && port_data != 0 && chain_active[c] && quiet_cycles[c ^ 1] >= HISTORY) begin
        samples[c]++;
        for (int k = 1; k < HISTORY; k++)
          if (valid_history[c][k] && data_history[c][k] == port_data)
            lag_matches[c][k]++;
      end
    end

    // inputs for the next edge: reset, then both streams every 5 cycles with packet words in
    // the fronthaul's idle cycles
    rst_n = cycle >= 16;
    fh_rx_valid = cycle >= 20 && cycle % 5 == 0;
    ant_rx_valid = fh_rx_valid;
    ant_rx_data = ant_rx_valid ? $random(seed) : 32'd0;
    if (fh_rx_valid)
      fh_rx_data = $random(seed);
    else if (cycle >= 20 && words.size() > 0)
      fh_rx_data = words.pop_front();
    else
      fh_rx_data = 32'd0;

    if (issued[ENTRIES - 1] && probe_entry < 0 && !done) begin
      done = 1'b1;
      report();
    end
    if (cycle >= LAST_CYCLE && !done) begin
      done = 1'b1;
      report();
    end
  end

  task automatic report();
    int failed;
    int reference;
    string verdict;
    failed = 0;
    reference = -1;

    $display("switch-point strobe, frame counter to gate activity or state (limit %0d, equal in all chains)", STROBE_LIMIT);
    for (int i = 0; i < ENTRIES; i++) begin
      for (int c = 0; c < 4; c++) begin
        if (entry_action[i][2 * c +: 2] == 2'd0)
          continue;
        if (!issued[i] || strobe_latency[i][c] < 0) begin
          $display("  entry %0d cycle %0d %s: FAIL, %s", i, entry_cycle[i], chain_name[c],
                   issued[i] ? "gate state did not change" : "never issued");
          failed = 1;
          continue;
        end
        if (reference < 0)
          reference = strobe_latency[i][c];
        verdict = strobe_latency[i][c] > STROBE_LIMIT ? "  FAIL over the limit" : strobe_latency[i][c] != reference ? "  FAIL differs" : "";
        $display("  entry %0d cycle %0d %s: %0d cycles (sequencer +%0d, distribution +%0d, chain pin +%0d)%s",
                 i, entry_cycle[i], chain_name[c], strobe_latency[i][c], stage_cycle[i][c][0], stage_cycle[i][c][1],
                 stage_cycle[i][c][2], verdict);
        if (strobe_latency[i][c] > STROBE_LIMIT || strobe_latency[i][c] != reference)
          failed = 1;
      end
    end

    $display("sample, chain output register to block output register (limit %0d)", SAMPLE_LIMIT);
    for (int c = 0; c < 4; c++) begin
      int lag;
      lag = -1;
      for (int k = HISTORY - 1; k >= 1; k--)
        if (samples[c] >= LEAST_SAMPLES && lag_matches[c][k] == samples[c])
          lag = k;
      if (lag < 0) begin
        $display("  %s: FAIL, no delay matches all of its %0d samples", chain_name[c], samples[c]);
        failed = 1;
      end else begin
        verdict = lag > SAMPLE_LIMIT ? "  FAIL over the limit" : "";
        $display("  %s: %0d cycles over %0d samples%s", chain_name[c], lag, samples[c], verdict);
        if (lag > SAMPLE_LIMIT)
          failed = 1;
      end
    end

    if (failed)
      $display("LATENCY FAIL");
    else
      $display("LATENCY PASS");
    $finish;
  endtask

endmodule
