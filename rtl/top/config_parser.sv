// Configuration packet parser. Tagged words in idle fronthaul cycles form a
// packet of four consecutive idle words, whose CRC-32 is updated one word per
// cycle. In the cycle after W3 (t+1) the command is decoded and its effect
// is requested for edge t+2; the answer is staged at t+2, collects its read
// data and frame number, and is pushed into the status queue at edge t+6.
module config_parser (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rx_valid,
  input  logic [31:0]      rx_data,
  input  logic [3:0]       unit_id,
  input  logic             loop_enable,
  input  logic             commit_pending,
  output logic             reg_write,
  output logic [3:0]       reg_index,
  output logic             crc_error,
  output logic             table_write,
  output logic             table_fetch,
  output logic [7:0]       table_index,
  output logic             commit,
  output logic [3:0]       chain_write,
  output logic [3:0]       chain_read,
  output logic [5:0]       chain_offset,
  output logic [31:0]      command_data,
  output logic             setting_take,
  output logic             setting_wait,
  output logic             setting_length,
  output logic [20:0]      setting_value,
  output logic             setting_start,
  output logic [3:0]       read_index,
  output logic             read_taken,
  input  logic [31:0]      reg_read_data,
  input  logic [31:0]      table_read_data,
  input  logic [3:0][31:0] chain_read_data,
  input  logic [15:0]      frame_number,
  output logic             answer_push,
  output logic [2:0]       answer_code,
  output logic [3:0]       answer_sequence,
  output logic [11:0]      answer_address,
  output logic [31:0]      answer_data,
  output logic [15:0]      answer_frame,
  output logic             answer_patch,
  output logic [31:0]      answer_patch_data
);

  localparam logic [7:0] TAG_W0 = 8'hC5;
  localparam logic [7:0] TAG_W1 = 8'hC6;
  localparam logic [7:0] TAG_W2 = 8'hC7;
  localparam logic [7:0] TAG_W3 = 8'hC8;
  localparam logic [3:0] UNIT_BROADCAST = 4'hF;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_COMMIT = 4'd3;
  localparam logic [2:0] CODE_WRITE_DONE = 3'd0;
  localparam logic [2:0] CODE_READ_DONE = 3'd1;
  localparam logic [2:0] CODE_COMMIT = 3'd2;
  localparam logic [2:0] CODE_CRC_ERROR = 3'd3;
  localparam logic [2:0] CODE_REFUSED = 3'd4;
  localparam logic [2:0] CODE_BAD = 3'd5;

  // framing
  logic        idle;
  logic [7:0]  tag;
  logic [1:0]  word_count;
  logic        take_w0;
  logic        take_w1;
  logic        take_w2;
  logic        take_w3;
  logic [23:0] header;
  logic [23:0] data_high;
  logic [7:0]  data_low;
  logic [15:0] crc_high;
  logic [31:0] crc;
  logic [31:0] crc_24;
  logic [31:0] crc_8;
  logic [3:0]  packet_unit;

  // command stage, cycle t+1
  logic        command_valid;
  logic        answered;
  logic        crc_ok;
  logic [3:0]  op;
  logic [11:0] address;
  logic        is_top;
  logic        is_table;
  logic        is_chain;
  logic [5:0]  top_index;
  logic [5:0]  offset;
  logic        top_readable;
  logic        top_writable;
  logic        chain_readable;
  logic        chain_writable;
  logic [2:0]  code;
  logic        good;

  // answer staging, cycles t+2 to t+5
  logic [3:0]  stage_pipe;
  logic [2:0]  stage_code;
  logic [3:0]  stage_sequence;
  logic [11:0] stage_address;
  logic [31:0] stage_data;
  logic [15:0] stage_frame;
  logic        stage_top_read;
  logic        stage_chain_read;
  logic        stage_chain_write;
  logic        stage_commit;
  logic [1:0]  stage_chain;
  logic        patch_pending;
  logic [1:0]  patch_chain;

  assign idle = ~rx_valid;
  assign tag = rx_data[31:24];
  assign take_w0 = idle & (tag == TAG_W0);
  assign take_w1 = idle & (tag == TAG_W1) & (word_count == 2'd1);
  assign take_w2 = idle & (tag == TAG_W2) & (word_count == 2'd2);
  assign take_w3 = idle & (tag == TAG_W3) & (word_count == 2'd3);

  // Any idle cycle that does not carry the next word ends the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (idle) begin
      if (take_w0) begin
        word_count <= 2'd1;
      end else if (take_w1) begin
        word_count <= 2'd2;
      end else if (take_w2) begin
        word_count <= 2'd3;
      end else begin
        word_count <= 2'd0;
      end
    end
  end

  // CRC over W0, W1 and the data byte of W2
  crc32_update #(.WIDTH(24)) u_crc_word (
    .crc_in  (take_w0 ? 32'hFFFF_FFFF : crc),
    .data    (rx_data[23:0]),
    .crc_out (crc_24)
  );

  crc32_update #(.WIDTH(8)) u_crc_byte (
    .crc_in  (crc),
    .data    (rx_data[23:16]),
    .crc_out (crc_8)
  );

  always_ff @(posedge clk) begin
    if (take_w0) begin
      header <= rx_data[23:0];
    end
    if (take_w1) begin
      data_high <= rx_data[23:0];
    end
    if (take_w2) begin
      data_low <= rx_data[23:16];
      crc_high <= rx_data[15:0];
    end
    if (take_w0 | take_w1) begin
      crc <= crc_24;
    end else if (take_w2) begin
      crc <= crc_8;
    end
  end

  // command stage
  assign packet_unit = header[23:20];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      answered <= 1'b0;
      crc_ok <= 1'b0;
    end else begin
      command_valid <= take_w3 & ((packet_unit == unit_id) | (packet_unit == UNIT_BROADCAST));
      answered <= (packet_unit == unit_id) & (packet_unit != UNIT_BROADCAST);
      crc_ok <= (crc == {crc_high, rx_data[15:0]});
    end
  end

  // The W0 to W2 registers hold until edge t+2 at the earliest, so the
  // decode reads them directly
  assign op = header[19:16];
  assign address = header[11:0];
  assign command_data = {data_high, data_low};
  assign is_top = (address[11:6] == 6'd0);
  assign is_table = (address[11:8] == 4'h1);
  assign is_chain = (address[11:8] == 4'h2);
  assign top_index = address[5:0];
  assign offset = address[5:0];
  assign top_readable = (top_index <= 6'd9);
  assign top_writable = ((top_index >= 6'd1) & (top_index <= 6'd5)) | (top_index == 6'd9) | ((top_index == 6'd6) & ~loop_enable);
  assign chain_readable = (offset <= 6'd4);
  assign chain_writable = (offset >= 6'd1) & (offset <= 6'd3);

  always_comb begin
    code = CODE_BAD;
    if (!crc_ok) begin
      code = CODE_CRC_ERROR;
    end else if (op == OP_WRITE) begin
      if (is_table) begin
        code = commit_pending ? CODE_REFUSED : CODE_WRITE_DONE;
      end else if ((is_top & top_writable) | (is_chain & chain_writable)) begin
        code = CODE_WRITE_DONE;
      end
    end else if (op == OP_READ) begin
      if (is_table | (is_top & top_readable) | (is_chain & chain_readable)) begin
        code = CODE_READ_DONE;
      end
    end else if (op == OP_COMMIT) begin
      code = commit_pending ? CODE_REFUSED : CODE_COMMIT;
    end
  end

  // FRAME_LENGTH and PILOT_CYCLE packets for the residue unit
  // Their value shows at W2, the unit follows the counter until W3, and W3 starts the division
  // whether or not the write will go ahead.
  localparam logic [11:0] ADDRESS_FRAME_LENGTH = 12'h002;
  localparam logic [11:0] ADDRESS_PILOT_CYCLE = 12'h003;

  // The packet's kind is decoded from W0 as it arrives, so that the residue unit's selects
  // come straight from registers.
  logic setting_packet;

  always_ff @(posedge clk) begin
    if (take_w0) begin
      setting_packet <= (rx_data[19:16] == OP_WRITE) &
        ((rx_data[11:0] == ADDRESS_FRAME_LENGTH) | (rx_data[11:0] == ADDRESS_PILOT_CYCLE));
      setting_length <= (rx_data[19:16] == OP_WRITE) & (rx_data[11:0] == ADDRESS_FRAME_LENGTH);
    end
  end

  assign setting_take = take_w2;
  assign setting_wait = setting_packet & (take_w2 | (word_count == 2'd3));
  assign setting_value = {data_high[12:0], rx_data[23:16]};
  assign setting_start = setting_packet & take_w3;

  // requests for edge t+2
  assign good = command_valid & crc_ok;
  assign crc_error = command_valid & ~crc_ok;
  assign reg_write = good & (code == CODE_WRITE_DONE) & is_top;
  assign reg_index = top_index[3:0];
  assign table_write = good & (code == CODE_WRITE_DONE) & is_table;
  assign table_index = address[7:0];

  // A table read fetches the entry at the W3 edge t, before the CRC is
  // known, so that it never meets a sequencer read; a sample between W2 and
  // W3 repeats the fetch at the next edge
  assign table_fetch = (op == OP_READ) & is_table & (take_w2 | ((word_count == 2'd3) & ~take_w3));
  assign commit = good & (code == CODE_COMMIT);

  // A chain read goes out a cycle later than a write, in cycle t+2, so the
  // chain returns the value its register holds in cycle t+5
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chain_write[c] = good & (code == CODE_WRITE_DONE) & is_chain & (address[7:6] == 2'(c));
      chain_read[c] = stage_pipe[0] & stage_chain_read & (stage_chain == 2'(c));
    end
  end

  // By t+2 the header may already hold the next packet's W0
  assign chain_offset = (stage_pipe[0] & stage_chain_read) ? stage_address[5:0] : offset;

  // answer staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_pipe <= '0;
    end else begin
      stage_pipe <= {stage_pipe[2:0], command_valid & answered};
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      stage_code <= code;
      stage_sequence <= header[15:12];
      stage_address <= address;
      if (code == CODE_COMMIT) begin
        stage_data <= 32'd0;
      end else if ((code == CODE_READ_DONE) & is_table) begin
        stage_data <= table_read_data;
      end else begin
        stage_data <= command_data;
      end
      stage_top_read <= (code == CODE_READ_DONE) & is_top;
      stage_chain_read <= (code == CODE_READ_DONE) & is_chain;
      stage_chain_write <= (code == CODE_WRITE_DONE) & is_chain;
      stage_commit <= (code == CODE_COMMIT);
      stage_chain <= address[7:6];
    end else if (stage_pipe[0] & stage_top_read) begin
      stage_data <= reg_read_data;
    end
    // frame number of the cycle in which the command takes effect
    if (stage_pipe[0] | (stage_pipe[2] & stage_chain_write)) begin
      stage_frame <= frame_number;
    end
  end

  assign read_index = stage_address[3:0];
  assign read_taken = stage_pipe[0] & stage_top_read;

  // An accepted commit reports the first frame on the new table; no
  // boundary can fall between t+5 and the swap
  assign answer_push = stage_pipe[3];
  assign answer_code = stage_code;
  assign answer_sequence = stage_sequence;
  assign answer_address = stage_address;
  assign answer_data = stage_data;
  assign answer_frame = stage_commit ? (frame_number + 16'd1) : stage_chain_read ? frame_number : stage_frame;

  // Chain read data is captured at t+6 and written into the queued answer
  // at t+7, before its S1 can leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_pending <= 1'b0;
    end else begin
      patch_pending <= stage_pipe[3] & stage_chain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_pipe[3]) begin
      patch_chain <= stage_chain;
    end
  end

  assign answer_patch = patch_pending;
  assign answer_patch_data = chain_read_data[patch_chain];

endmodule
