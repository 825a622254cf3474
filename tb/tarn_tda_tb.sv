// Self-checking top-level testbench of tarn_tda, driven by tests/cases/NAME.scn
`timescale 1ns/1ps

module tarn_tda_tb;

  // DUT ports
  logic        clk;
  logic        rst_n;
  logic [31:0] fh_rx_data;
  logic        fh_rx_valid;
  wire  [31:0] fh_tx_data;
  wire         fh_tx_valid;
  logic [31:0] ant_rx_data;
  logic        ant_rx_valid;
  wire  [31:0] ant_tx_data;
  wire         ant_tx_valid;
  wire  [15:0] vcxo_word;
  wire         vcxo_update;
  logic [3:0]  strap_unit_id;
  logic [1:0]  strap_carrier_en;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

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
    .strap_unit_id    (strap_unit_id),
    .strap_carrier_en (strap_carrier_en),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  localparam logic [31:0] CRC_POLY     = 32'h04C1_1DB7;
  localparam logic [63:0] PILOT_CHIPS  = 64'hA6E3_5C1B_9F04_72D8;
  localparam int          NO_CYCLE     = -1;
  localparam int          ANT          = 0;
  localparam int          FH           = 1;

  // Run settings
  string case_name;
  real   period_ns;
  bit    trace_inputs;
  bit    trace_outputs;
  int    errors;
  int    max_errors;
  int    now;
  int    cycle_limit;
  bit    parse_failed;

  // Stimulus state, index 0 fronthaul and 1 antenna
  bit          stream_on [2];
  int          stream_next [2];
  logic [31:0] stream_state [2];
  int          stream_shift [2];
  bit          stream_square [2];
  int          stream_period [2];
  logic [15:0] stream_amplitude [2];
  int          stream_count [2];
  bit          pilot_on;
  int          pilot_first;
  int          pilot_period;
  logic [63:0] pilot_flips;
  int          reset_until;
  int          reset_count;
  int          judge_from;
  int          accept_from;

  // Packet words waiting for idle fronthaul cycles
  typedef struct {
    logic [31:0] word;
    bit          first;
    bit          last;
    int          packet;
  } queued_word_t;
  queued_word_t word_queue [$];

  // Answers that the bench expects, in packet order
  typedef struct {
    int          packet;
    logic [3:0]  seq;
    logic [11:0] address;
    int          w0_edge;
    int          w3_edge;
    bit          code_known;
    logic [3:0]  code;
    bit          data_known;
    logic [31:0] data;
  } answer_t;
  answer_t packet_answer [int];
  answer_t answer_queue [$];
  int      packet_count;

  // Expected file
  typedef struct {
    int          cycle;
    logic [31:0] ant_crc;
    int          ant_count;
    logic [31:0] fh_crc;
    int          fh_count;
  } signature_t;
  signature_t  signatures [$];
  logic [31:0] status_expected [int];
  logic [15:0] vcxo_expected [int];
  int          expected_end;
  int          signature_index;
  int          status_lines_seen;
  int          vcxo_lines_seen;
  int          window_start;

  // Output observation
  logic [31:0] bus_crc [2];
  int          bus_count [2];
  int          last_valid [2];
  int          grace_from [2];
  int          grace_until [2];
  int          zero_until [2];
  bit          silent_buses;
  logic [15:0] previous_word;
  bit          previous_word_known;
  int          reset_from;
  int          reset_quiet_from;
  int          reset_quiet_until;

  // Status answer parser
  int          answer_word;
  logic [31:0] answer_words [3];
  int          previous_s2_cycle;

  // Throughput window
  bit          measuring;
  int          measure_count [2];
  int          measure_first [2];
  int          measure_last [2];
  bit          measured;

  // Failure reporting

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", now, message);
    errors++;
    if (errors >= max_errors) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);

    // Hold this process until the simulation stops at the end of the step
    forever @(posedge clk);
  endtask

  task automatic scenario_error(input int line, input string message);
    $display("ERROR %s.scn line %0d: %s", case_name, line, message);
    errors = max_errors;
    finish_run();
  endtask

  // CRC-32, polynomial 04C11DB7, MSB first, no reflection, no final XOR

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    crc = crc_byte(crc, data[31:24]);
    crc = crc_byte(crc, data[23:16]);
    crc = crc_byte(crc, data[15:8]);
    crc = crc_byte(crc, data[7:0]);
    return crc;
  endfunction

  // Text parsing

  function automatic void split(input string line, ref string tokens[$]);
    int start;
    byte character;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      character = (i < line.len()) ? line.getc(i) : 8'h20;
      if (character == "#") character = 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d) begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        start = -1;
        if (i < line.len() && line.getc(i) == "#") break;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic bit parse_number(input string text, output longint value);
    int matched;
    value = 0;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
      matched = $sscanf(text.substr(2, text.len() - 1), "%h", value);
    else
      matched = $sscanf(text, "%d", value);
    return matched == 1;
  endfunction

  // Expected files give CRCs and words in hex, with or without 0x
  function automatic longint hex_number(input string text, input int line);
    longint value;
    int matched;
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
      text = text.substr(2, text.len() - 1);
    matched = $sscanf(text, "%h", value);
    if (matched != 1) begin
      $display("ERROR line %0d: '%s' is not a hex number", line, text);
      parse_failed = 1'b1;
    end
    return value;
  endfunction

  function automatic longint number(input string text, input int line);
    longint value;
    if (!parse_number(text, value)) begin
      $display("ERROR line %0d: '%s' is not a number", line, text);
      parse_failed = 1'b1;
    end
    return value;
  endfunction

  // Expected file

  task automatic read_expected(input string path);
    int          file;
    string       line;
    string       tokens[$];
    int          line_number;
    signature_t  signature;
    int          previous_cycle;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors = max_errors;
      finish_run();
    end
    line_number = 0;
    previous_cycle = NO_CYCLE;
    expected_end = NO_CYCLE;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split(line, tokens);
      if (tokens.size() == 0) continue;
      if (tokens[0] == "sig" && tokens.size() == 6) begin
        signature.cycle     = int'(number(tokens[1], line_number));
        signature.ant_crc   = 32'(hex_number(tokens[2], line_number));
        signature.ant_count = int'(number(tokens[3], line_number));
        signature.fh_crc    = 32'(hex_number(tokens[4], line_number));
        signature.fh_count  = int'(number(tokens[5], line_number));
        if (signature.cycle <= previous_cycle) begin
          $display("ERROR %s line %0d: signature cycles must rise", path, line_number);
          errors++;
        end
        previous_cycle = signature.cycle;
        signatures.push_back(signature);
      end else if (tokens[0] == "status" && tokens.size() == 3) begin
        status_expected[int'(number(tokens[1], line_number))] = 32'(hex_number(tokens[2], line_number));
      end else if (tokens[0] == "vcxo" && tokens.size() == 3) begin
        vcxo_expected[int'(number(tokens[1], line_number))] = 16'(hex_number(tokens[2], line_number));
      end else if (tokens[0] == "end" && tokens.size() == 2) begin
        expected_end = int'(number(tokens[1], line_number));
      end else begin
        $display("ERROR %s line %0d: unknown line '%s'", path, line_number, tokens[0]);
        errors++;
      end
    end
    $fclose(file);
    if (parse_failed) errors++;
    if (expected_end == NO_CYCLE) begin
      $display("ERROR %s has no end line", path);
      errors++;
    end
    if (errors > 0) begin
      errors = max_errors;
      finish_run();
    end
  endtask

  // Stimulus

  function automatic logic [31:0] next_sample(input int stream);
    logic [31:0] r;
    logic [15:0] i_rail;
    logic [15:0] q_rail;
    logic [15:0] level;

    // Square wave, I = Q: the amplitude for a period, then its complement
    if (stream_square[stream]) begin
      level = ((stream_count[stream] / stream_period[stream]) % 2 == 0) ? stream_amplitude[stream]
                                                                         : ~stream_amplitude[stream];
      stream_count[stream]++;
      return {level, level};
    end

    r = stream_state[stream];
    r = r ^ (r << 13);
    r = r ^ (r >> 17);
    r = r ^ (r << 5);
    stream_state[stream] = r;
    i_rail = 16'($signed(r[31:16]) >>> stream_shift[stream]);
    q_rail = 16'($signed(r[15:0]) >>> stream_shift[stream]);
    return {i_rail, q_rail};
  endfunction

  // The pilot's last chip falls on edge pilot_first + n * pilot_period, and
  // chip k sits 63 - k samples before it.
  function automatic int pilot_chip(input int edge_number);
    int last_edge;
    int distance;
    if (!pilot_on) return -1;
    if (pilot_period == 0 || edge_number <= pilot_first)
      last_edge = pilot_first;
    else
      last_edge = pilot_first + ((edge_number - pilot_first + pilot_period - 1) / pilot_period) * pilot_period;
    distance = last_edge - edge_number;
    if (distance < 0 || distance > 315) return -1;
    if (distance % 5 != 0) return -2;
    return 63 - distance / 5;
  endfunction

  task automatic drive_inputs();
    int chip;
    logic [31:0] sample;
    queued_word_t queued;

    rst_n = (now < reset_until) ? 1'b0 : 1'b1;

    // Fronthaul: sample, pilot chip or configuration word
    if (stream_on[0] && now == stream_next[0]) begin
      sample = next_sample(0);
      chip = pilot_chip(now);
      if (chip == -2) fail("pilot chips do not fall on fronthaul samples");
      if (chip >= 0) sample = (PILOT_CHIPS[63 - chip] ^ pilot_flips[chip]) ? 32'h2000_0000 : 32'hE000_0000;
      fh_rx_valid = 1'b1;
      fh_rx_data  = sample;
      stream_next[0] += 5;
    end else begin
      fh_rx_valid = 1'b0;
      fh_rx_data  = 32'h0;
      if (word_queue.size() > 0) begin
        queued = word_queue.pop_front();
        fh_rx_data = queued.word;
        if (queued.first && packet_answer.exists(queued.packet))
          packet_answer[queued.packet].w0_edge = now;

        // Only a packet sent whole after the block takes inputs again is answered
        if (queued.last && packet_answer.exists(queued.packet)) begin
          packet_answer[queued.packet].w3_edge = now;
          if (packet_answer[queued.packet].w0_edge >= accept_from)
            answer_queue.push_back(packet_answer[queued.packet]);
          packet_answer.delete(queued.packet);
        end
      end
    end

    // Antenna
    if (stream_on[1] && now == stream_next[1]) begin
      ant_rx_valid = 1'b1;
      ant_rx_data  = next_sample(1);
      stream_next[1] += 5;
    end else begin
      ant_rx_valid = 1'b0;
      ant_rx_data  = 32'h0;
    end

    if (trace_inputs)
      $display("in %0d %0d %0d %08h %0d %08h %0d %0d", now, rst_n, fh_rx_valid, fh_rx_data, ant_rx_valid, ant_rx_data,
               strap_unit_id, strap_carrier_en);
  endtask

  // Answers whose code follows from the packet alone, with no register state
  function automatic void static_answer(input int op, input logic [11:0] address, input logic [31:0] data,
                                        input bit bad_crc, ref answer_t answer);
    int chain;
    int offset;
    chain  = (address >= 12'h200 && address <= 12'h2FF) ? (address - 12'h200) / 64 : -1;
    offset = address % 64;
    answer.code_known = 1'b1;
    answer.data_known = 1'b1;
    answer.data       = data;
    if (bad_crc) begin
      answer.code = 4'd3;
    end else if (op < 1 || op > 3) begin
      answer.code = 4'd5;
    end else if (op == 3) begin
      answer.code_known = 1'b0;
    end else if ((address >= 12'h040 && address <= 12'h0FF) || address >= 12'h300) begin
      answer.code = 4'd5;
    end else if (op == 1 && (address == 12'h000 || address == 12'h007 || address == 12'h008)) begin
      answer.code = 4'd5;
    end else if (op == 1 && chain >= 0 && (offset == 0 || offset == 4)) begin
      answer.code = 4'd5;
    end else if (op == 2 && address == 12'h000) begin
      answer.code = 4'd1;
      answer.data = 32'h7DA0_0002;
    end else if (op == 2 && chain >= 0 && offset == 0 && strap_carrier_en[chain % 2]) begin
      answer.code = 4'd1;
      answer.data = {16'h7DA1, 14'd0, 1'(chain / 2), 1'(chain % 2)};
    end else begin
      answer.code_known = 1'b0;
      answer.data_known = 1'b0;
    end
  endfunction

  task automatic queue_packet(input int unit, input int op, input int seq, input int address,
                              input logic [31:0] data, input bit bad_crc, input int word_limit);
    logic [31:0] words [4];
    logic [31:0] crc;
    queued_word_t queued;
    answer_t answer;

    words[0] = {8'hC5, 4'(unit), 4'(op), 4'(seq), 12'(address)};
    words[1] = {8'hC6, data[31:8]};
    crc = 32'hFFFF_FFFF;
    crc = crc_byte(crc, words[0][23:16]);
    crc = crc_byte(crc, words[0][15:8]);
    crc = crc_byte(crc, words[0][7:0]);
    crc = crc_byte(crc, data[31:24]);
    crc = crc_byte(crc, data[23:16]);
    crc = crc_byte(crc, data[15:8]);
    crc = crc_byte(crc, data[7:0]);
    if (bad_crc) crc[0] = ~crc[0];
    words[2] = {8'hC7, data[7:0], crc[31:16]};
    words[3] = {8'hC8, 8'h00, crc[15:0]};

    packet_count++;
    if (unit == int'(strap_unit_id) && word_limit == 4) begin
      answer = '{packet: packet_count, seq: 4'(seq), address: 12'(address), w0_edge: NO_CYCLE, w3_edge: NO_CYCLE,
                 code_known: 1'b0, code: 4'd0, data_known: 1'b0, data: 32'd0};
      static_answer(op, 12'(address), data, bad_crc, answer);
      packet_answer[packet_count] = answer;
    end
    for (int i = 0; i < word_limit; i++) begin
      queued.word   = words[i];
      queued.first  = (i == 0);
      queued.last   = (i == 3);
      queued.packet = packet_count;
      word_queue.push_back(queued);
    end
  endtask

  // Output checks, once per cycle

  function automatic int answer_due();
    int earliest;
    earliest = answer_queue[0].w3_edge + 10;
    if (previous_s2_cycle + 1 > earliest) earliest = previous_s2_cycle + 1;
    return earliest;
  endfunction

  task automatic check_answer_word(input logic [31:0] word);
    answer_t expected;
    int earliest;
    if (answer_word == 0) begin
      if (word == 32'h0) begin
        if (answer_queue.size() > 0 && now >= answer_due()) begin
          fail($sformatf("status answer to address %03h (packet ending in cycle %0d) is due but not sent",
                         answer_queue[0].address, answer_queue[0].w3_edge));
          void'(answer_queue.pop_front());
        end
        return;
      end
      if (word[31:24] != 8'hD5) begin
        fail($sformatf("fh_tx idle word %08h is not a status S0 and not 0", word));
        return;
      end
      if (answer_queue.size() == 0) begin
        fail($sformatf("status word %08h with no packet waiting for an answer", word));
        return;
      end
      earliest = answer_due();
      if (now < earliest)
        fail($sformatf("status S0 in cycle %0d, before cycle %0d", now, earliest));
      answer_words[0] = word;
      answer_word = 1;
    end else if (answer_word == 1) begin
      if (word[31:24] != 8'hD6) fail($sformatf("status S1 expected, seen %08h", word));
      answer_words[1] = word;
      answer_word = 2;
    end else begin
      if (word[31:24] != 8'hD7) fail($sformatf("status S2 expected, seen %08h", word));
      answer_words[2] = word;
      answer_word = 0;
      previous_s2_cycle = now;
      expected = answer_queue.pop_front();
      if (answer_words[0][23:20] != strap_unit_id)
        fail($sformatf("status unit %0h, strap is %0h", answer_words[0][23:20], strap_unit_id));
      if (answer_words[0][15:12] != expected.seq || answer_words[0][11:0] != expected.address)
        fail($sformatf("status answers seq %0d address %03h, expected seq %0d address %03h",
                       answer_words[0][15:12], answer_words[0][11:0], expected.seq, expected.address));
      if (expected.code_known && answer_words[0][19:16] != expected.code)
        fail($sformatf("status code %0d for address %03h, expected %0d",
                       answer_words[0][19:16], expected.address, expected.code));
      if (expected.data_known && {answer_words[1][23:0], answer_words[2][23:16]} != expected.data)
        fail($sformatf("status data %08h for address %03h, expected %08h",
                       {answer_words[1][23:0], answer_words[2][23:16]}, expected.address, expected.data));
    end
  endtask

  task automatic check_bus(input int bus, input logic valid, input logic [31:0] data);
    string name;
    name = (bus == ANT) ? "ant_tx" : "fh_tx";

    // Signature window
    if (valid) begin
      bus_crc[bus] = crc_word(crc_word(bus_crc[bus], now), data);
      bus_count[bus]++;
    end

    // The antenna bus carries no data between its samples
    if (bus == ANT && !valid && data != 32'h0)
      fail($sformatf("ant_tx carries %08h with ant_tx_valid low", data));

    // Bus with both carriers disabled
    if (silent_buses && now >= reset_quiet_from) begin
      if (valid) fail($sformatf("%s strobes with both carriers disabled", name));
      return;
    end

    // Cadence of one sample every 5 cycles
    if (now >= grace_from[bus] && now < grace_until[bus]) begin
      if (valid) last_valid[bus] = now;
    end else begin
      if (valid) begin
        if (last_valid[bus] != NO_CYCLE && now - last_valid[bus] != 5)
          fail($sformatf("%s strobes %0d cycles after the previous strobe", name, now - last_valid[bus]));
        last_valid[bus] = now;
      end else if (last_valid[bus] != NO_CYCLE && now - last_valid[bus] >= 5) begin
        fail($sformatf("%s misses its strobe, last one in cycle %0d", name, last_valid[bus]));
        last_valid[bus] = now;
      end else if (last_valid[bus] == NO_CYCLE && now >= grace_until[bus] + 5) begin
        fail($sformatf("%s has not strobed since the reset", name));
        last_valid[bus] = now;
      end
    end

    // Zero data where no chain can be active
    if (valid && data != 32'h0 && (now < zero_until[bus] || (now >= reset_quiet_from && now < reset_quiet_until)))
      fail($sformatf("%s carries %08h where all its chains are stopped", name, data));

    // Throughput window
    if (measuring && valid) begin
      if (measure_count[bus] == 0) measure_first[bus] = now;
      measure_last[bus] = now;
      measure_count[bus]++;
    end
  endtask

  task automatic check_outputs();
    logic        ant_valid;
    logic [31:0] ant_data;
    logic        fh_valid;
    logic [31:0] fh_data;
    logic        update;
    logic [15:0] word;
    logic [31:0] expected_status;
    signature_t  signature;

    ant_valid = ant_tx_valid;
    ant_data  = ant_tx_data;
    fh_valid  = fh_tx_valid;
    fh_data   = fh_tx_data;
    update    = vcxo_update;
    word      = vcxo_word;

    if (trace_outputs)
      $display("out %0d %0d %08h %0d %08h %0d %04h", now, ant_valid, ant_data, fh_valid, fh_data, update, word);

    if (now >= judge_from) begin
      check_bus(ANT, ant_valid, ant_data);
      check_bus(FH, fh_valid, fh_data);

      // Status words in idle fh_tx cycles
      expected_status = 32'h0;
      if (status_expected.exists(now)) begin
        expected_status = status_expected[now];
        status_lines_seen++;
        if (fh_valid) fail($sformatf("status %08h expected in a valid fh_tx cycle", expected_status));
      end
      if (!fh_valid) begin
        if (fh_data != expected_status)
          fail($sformatf("fh_tx idle word %08h, expected %08h", fh_data, expected_status));
        check_answer_word(fh_data);
      end

      // Steering word
      if (vcxo_expected.exists(now)) begin
        vcxo_lines_seen++;
        if (update !== 1'b1 || word != vcxo_expected[now])
          fail($sformatf("vcxo_update %0d word %0d, expected an update to %0d", update, word, vcxo_expected[now]));
      end else if (update !== 1'b0) begin
        fail($sformatf("unexpected vcxo_update with word %0d", word));
      end
      // Reset returns the word to 32768 without a strobe
      if (previous_word_known && word != previous_word && !update && !(now >= reset_from && now < reset_until))
        fail($sformatf("vcxo_word changes from %0d to %0d without vcxo_update", previous_word, word));
      if (now >= reset_quiet_from && now < reset_quiet_until && (word != 16'd32768 || update))
        fail($sformatf("vcxo_word %0d update %0d in reset, expected 32768 and 0", word, update));
      previous_word = word;
      previous_word_known = 1'b1;
    end else begin
      if (status_expected.exists(now) || vcxo_expected.exists(now))
        fail("expected file judges a cycle before the first reset has ended");
    end

    // Signature at the end of each window
    if (signature_index < signatures.size() && signatures[signature_index].cycle == now) begin
      signature = signatures[signature_index];
      if (bus_crc[ANT] != signature.ant_crc || bus_count[ANT] != signature.ant_count)
        fail($sformatf("window %0d..%0d ant_tx: expected %0d samples crc %08h, seen %0d crc %08h",
                       window_start, now, signature.ant_count, signature.ant_crc, bus_count[ANT], bus_crc[ANT]));
      if (bus_crc[FH] != signature.fh_crc || bus_count[FH] != signature.fh_count)
        fail($sformatf("window %0d..%0d fh_tx: expected %0d samples crc %08h, seen %0d crc %08h",
                       window_start, now, signature.fh_count, signature.fh_crc, bus_count[FH], bus_crc[FH]));
      signature_index++;
      window_start = now + 1;
      for (int bus = 0; bus < 2; bus++) begin
        bus_crc[bus] = 32'hFFFF_FFFF;
        bus_count[bus] = 0;
      end
    end
  endtask

  // One cycle: inputs for edge now, then the outputs of cycle now
  task automatic step();
    if (now > cycle_limit) begin
      $display("ERROR watchdog: cycle %0d is past the expected end %0d", now, expected_end);
      errors = max_errors;
      finish_run();
    end
    drive_inputs();
    @(posedge clk);
    @(negedge clk);
    check_outputs();
    now++;
  endtask

  task automatic advance(input int cycles);
    repeat (cycles) step();
  endtask

  // Scenario commands

  // Chip numbers after flip=, separated by commas
  task automatic parse_flips(input string text, input int line);
    int start;
    longint chip;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i == start || !parse_number(text.substr(start, i - 1), chip) || chip < 0 || chip > 63)
          scenario_error(line, "flip=K,... needs chip numbers 0 to 63");
        pilot_flips[chip] = 1'b1;
        start = i + 1;
      end
    end
  endtask

  task automatic start_noise(input int stream, input int offset, input logic [31:0] seed, input int shift,
                             input int line);
    if (seed == 0) scenario_error(line, "a stream seed must be nonzero");
    if (shift < 0 || shift > 15) scenario_error(line, "stream shift out of range");
    stream_square[stream] = 1'b0;
    stream_state[stream]  = seed;
    stream_shift[stream]  = shift;
    start_stream(stream, offset);
  endtask

  task automatic start_square(input int stream, input int offset, input longint period, input longint amplitude,
                              input int line);
    if (period < 1 || period > 32'h7FFF_FFFF) scenario_error(line, "square wave period out of range");
    if (amplitude < 0 || amplitude > 32767) scenario_error(line, "square wave amplitude out of range");
    stream_square[stream]    = 1'b1;
    stream_period[stream]    = int'(period);
    stream_amplitude[stream] = 16'(amplitude);
    stream_count[stream]     = 0;
    start_stream(stream, offset);
  endtask

  task automatic start_stream(input int stream, input int offset);
    int bus;
    stream_on[stream]    = 1'b1;
    stream_next[stream]  = now + offset;

    // The chains realign their phase once to the first sample
    bus = (stream == 0) ? ANT : FH;
    if (grace_until[bus] < now) grace_from[bus] = now + offset;
    grace_until[bus] = now + offset + 40;
  endtask

  task automatic do_reset(input int cycles, input int line);
    if (cycles < 16) scenario_error(line, "reset shorter than the specification's 16 cycles");
    if (answer_queue.size() > 0 || answer_word != 0)
      scenario_error(line, "reset while a status answer is outstanding");
    reset_count++;
    reset_until = now + cycles;
    accept_from = reset_until + 3;
    if (reset_count == 1) judge_from = reset_until;
    reset_from        = now;
    reset_quiet_from  = now + 8;
    reset_quiet_until = reset_until;
    for (int bus = 0; bus < 2; bus++) begin
      grace_from[bus]  = now;
      grace_until[bus] = reset_until + 30;
      last_valid[bus]  = NO_CYCLE;
    end
    silent_buses = (strap_carrier_en == 2'b00);
    previous_s2_cycle = NO_CYCLE;
    advance(cycles);
  endtask

  task automatic run_directive(input string tokens[$], input int line);
    int cycles;
    if (tokens.size() == 3 && tokens[0] == "zero") begin
      cycles = int'(number(tokens[2], line));
      if (tokens[1] == "ant" || tokens[1] == "both") zero_until[ANT] = now + cycles;
      if (tokens[1] == "fh" || tokens[1] == "both") zero_until[FH] = now + cycles;
    end else begin
      scenario_error(line, "unknown bench directive");
    end
  endtask

  task automatic end_run();
    real spacing [2];
    real figure;
    if (now - 1 < expected_end) advance(expected_end - now + 1);
    if (now - 1 != expected_end)
      fail($sformatf("scenario ends after cycle %0d, expected file after cycle %0d", now - 1, expected_end));
    if (signature_index != signatures.size())
      fail($sformatf("%0d signature windows never reached", signatures.size() - signature_index));
    if (status_lines_seen != status_expected.size())
      fail($sformatf("%0d of %0d status lines fall outside the judged cycles",
                     status_expected.size() - status_lines_seen, status_expected.size()));
    if (vcxo_lines_seen != vcxo_expected.size())
      fail($sformatf("%0d of %0d vcxo lines fall outside the judged cycles",
                     vcxo_expected.size() - vcxo_lines_seen, vcxo_expected.size()));
    foreach (answer_queue[i])
      if (answer_queue[i].w3_edge + 100 < now)
        fail($sformatf("no status answer for the packet to address %03h sent in cycle %0d",
                       answer_queue[i].address, answer_queue[i].w3_edge));
    if (measured) begin
      for (int bus = 0; bus < 2; bus++) begin
        if (measure_count[bus] < 2) begin
          fail("fewer than two samples in the measured window");
          spacing[bus] = 0.0;
        end else begin
          spacing[bus] = real'(measure_last[bus] - measure_first[bus]) / real'(measure_count[bus] - 1);
        end
      end
      figure = (spacing[ANT] > spacing[FH]) ? spacing[ANT] : spacing[FH];
      $display("FIGURE cycles_per_sample %0.3f", figure);
    end
    $display("FIGURE cycles %0d", now);
    finish_run();
  endtask

  task automatic run_scenario(input string path);
    int     file;
    string  line;
    string  tokens[$];
    int     line_number;
    int     flags_bad_crc;
    int     word_limit;
    longint value;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors = max_errors;
      finish_run();
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() >= 2 && line.substr(0, 1) == "#!") begin
        split(line.substr(2, line.len() - 1), tokens);
        run_directive(tokens, line_number);
        continue;
      end
      split(line, tokens);
      if (tokens.size() == 0) continue;
      case (tokens[0])
        "straps": begin
          if (tokens.size() != 3) scenario_error(line_number, "straps UNIT EN");
          strap_unit_id    = 4'(number(tokens[1], line_number));
          strap_carrier_en = 2'(number(tokens[2], line_number));
        end
        "reset": begin
          if (tokens.size() != 2) scenario_error(line_number, "reset N");
          do_reset(int'(number(tokens[1], line_number)), line_number);
        end
        "fh_stream", "ant_stream": begin
          if (tokens.size() != 4) scenario_error(line_number, "STREAM OFFSET SEED SHIFT");
          start_noise((tokens[0] == "fh_stream") ? 0 : 1, int'(number(tokens[1], line_number)),
                      32'(number(tokens[2], line_number)), int'(number(tokens[3], line_number)), line_number);
        end
        "fh_square", "ant_square": begin
          if (tokens.size() != 4) scenario_error(line_number, "SQUARE OFFSET PERIOD AMPLITUDE");
          start_square((tokens[0] == "fh_square") ? 0 : 1, int'(number(tokens[1], line_number)),
                       number(tokens[2], line_number), number(tokens[3], line_number), line_number);
        end
        "fh_stop":  stream_on[0] = 1'b0;
        "ant_stop": stream_on[1] = 1'b0;
        "pilot": begin
          if (tokens.size() < 3 || tokens.size() > 4) scenario_error(line_number, "pilot FIRST PERIOD [flip=K,...]");
          pilot_on     = 1'b1;
          pilot_first  = int'(number(tokens[1], line_number));
          pilot_period = int'(number(tokens[2], line_number));
          pilot_flips  = 64'h0;
          if (pilot_period != 0 && pilot_period < 320)
            scenario_error(line_number, "pilots may not overlap");
          if (tokens.size() == 4) begin
            if (tokens[3].len() < 6 || tokens[3].substr(0, 4) != "flip=")
              scenario_error(line_number, "unknown pilot flag");
            parse_flips(tokens[3].substr(5, tokens[3].len() - 1), line_number);
          end
        end
        "pilot_off": pilot_on = 1'b0;
        "packet": begin
          if (tokens.size() < 6 || tokens.size() > 7)
            scenario_error(line_number, "packet UNIT OP SEQ ADDR DATA [FLAGS]");
          flags_bad_crc = 0;
          word_limit = 4;
          if (tokens.size() == 7) begin
            if (tokens[6] == "badcrc") flags_bad_crc = 1;
            else if (tokens[6].len() > 9 && tokens[6].substr(0, 8) == "truncate=")
              word_limit = int'(number(tokens[6].substr(9, tokens[6].len() - 1), line_number));
            else scenario_error(line_number, "unknown packet flag");
            if (word_limit < 0 || word_limit > 4) scenario_error(line_number, "truncate=K needs K of 0 to 4");
          end
          queue_packet(int'(number(tokens[1], line_number)), int'(number(tokens[2], line_number)),
                       int'(number(tokens[3], line_number)), int'(number(tokens[4], line_number)),
                       32'(number(tokens[5], line_number)), flags_bad_crc[0], word_limit);
        end
        "wait": begin
          if (tokens.size() != 2) scenario_error(line_number, "wait N");
          advance(int'(number(tokens[1], line_number)));
        end
        "until": begin
          if (tokens.size() != 2) scenario_error(line_number, "until CYCLE");
          value = number(tokens[1], line_number);
          if (value < now) scenario_error(line_number, $sformatf("until %0d is in the past (now %0d)", value, now));
          advance(int'(value) - now);
        end
        "mark": begin
          if (tokens.size() != 2) scenario_error(line_number, "mark NAME");
          $display("FIGURE %s %0.3f", tokens[1], $realtime);
        end
        "measure_start": begin
          measuring = 1'b1;
          measured  = 1'b1;
        end
        "measure_end": measuring = 1'b0;
        "end": begin
          $fclose(file);
          end_run();
        end
        default: scenario_error(line_number, $sformatf("unknown command '%s'", tokens[0]));
      endcase
      if (parse_failed) scenario_error(line_number, "bad number");
    end
    $fclose(file);
    scenario_error(line_number, "no end command");
  endtask

  // Main

  initial begin
    // Every variable is set here, since gate runs start them at random
    clk              = 1'b0;
    rst_n            = 1'b0;
    fh_rx_data       = 32'h0;
    fh_rx_valid      = 1'b0;
    ant_rx_data      = 32'h0;
    ant_rx_valid     = 1'b0;
    strap_unit_id    = 4'h0;
    strap_carrier_en = 2'b11;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = 8'h0;
    errors           = 0;
    max_errors       = 8;
    parse_failed     = 1'b0;
    now              = 0;
    pilot_on         = 1'b0;
    pilot_first      = 0;
    pilot_period     = 0;
    pilot_flips      = 64'h0;
    reset_until      = 0;
    reset_count      = 0;
    accept_from      = 0;
    judge_from       = 32'h7FFF_FFFF;
    packet_count     = 0;
    expected_end     = NO_CYCLE;
    signature_index  = 0;
    status_lines_seen = 0;
    vcxo_lines_seen  = 0;
    window_start     = 0;
    silent_buses     = 1'b0;
    previous_word    = 16'd32768;
    previous_word_known = 1'b0;
    reset_from        = 0;
    reset_quiet_from  = 0;
    reset_quiet_until = 0;
    answer_word      = 0;
    previous_s2_cycle = NO_CYCLE;
    measuring        = 1'b0;
    measured         = 1'b0;
    for (int i = 0; i < 2; i++) begin
      stream_on[i]     = 1'b0;
      stream_next[i]   = 0;
      stream_state[i]  = 32'h1;
      stream_shift[i]  = 0;
      stream_square[i] = 1'b0;
      stream_period[i] = 1;
      stream_amplitude[i] = 16'h0;
      stream_count[i]  = 0;
      bus_crc[i]       = 32'hFFFF_FFFF;
      bus_count[i]     = 0;
      last_valid[i]    = NO_CYCLE;
      grace_from[i]    = 0;
      grace_until[i]   = 0;
      zero_until[i]    = 0;
      measure_count[i] = 0;
      measure_first[i] = 0;
      measure_last[i]  = 0;
    end
    for (int i = 0; i < 3; i++) answer_words[i] = 32'h0;
    word_queue.delete();
    answer_queue.delete();
    packet_answer.delete();
    signatures.delete();
    status_expected.delete();
    vcxo_expected.delete();

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case=NAME given");
      errors = max_errors;
      finish_run();
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 8;
    trace_inputs  = $test$plusargs("trace_inputs");
    trace_outputs = $test$plusargs("trace_outputs");

    // The packet CRC must give the specification's check value
    begin
      logic [31:0] check;
      string digits;
      digits = "123456789";
      check = 32'hFFFF_FFFF;
      for (int i = 0; i < digits.len(); i++) check = crc_byte(check, digits.getc(i));
      if (check != 32'h0376_E6E7) begin
        $display("ERROR CRC-32 check value %08h, expected 0376E6E7", check);
        errors = max_errors;
        finish_run();
      end
    end

    read_expected({"tests/cases/", case_name, ".exp"});
    cycle_limit = expected_end + 10;

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(period_ns * (real'(expected_end) + 1000.0));
        $display("ERROR watchdog: simulation time ran past the expected end");
        errors = max_errors;
        finish_run();
      end
    join_none

    run_scenario({"tests/cases/", case_name, ".scn"});
  end

endmodule
