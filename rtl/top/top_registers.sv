// Top configuration and status registers, addresses 000 to 009
module top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        crc_error,
  input  logic [3:0]  read_index,
  input  logic        read_taken,
  output logic [31:0] read_data,
  input  logic        locked,
  input  logic        active_valid,
  input  logic        commit_pending,
  input  logic        active_table,
  input  logic [11:0] last_error,
  input  logic [15:0] frame_number,
  input  logic [15:0] vcxo_word,
  output logic        loop_enable,
  output logic        drop_lock,
  output logic        vcxo_write,
  output logic [20:0] frame_last,
  output logic [20:0] pilot_cycle,
  output logic [6:0]  pilot_threshold,
  output logic [7:0]  gain_kp,
  output logic [7:0]  gain_ki,
  output logic        settings_written,
  output logic        correction_on_last
);

  localparam logic [3:0]  INDEX_ID = 4'd0;
  localparam logic [3:0]  INDEX_CONTROL = 4'd1;
  localparam logic [3:0]  INDEX_FRAME_LENGTH = 4'd2;
  localparam logic [3:0]  INDEX_PILOT_CYCLE = 4'd3;
  localparam logic [3:0]  INDEX_PILOT_THRESHOLD = 4'd4;
  localparam logic [3:0]  INDEX_LOOP_GAINS = 4'd5;
  localparam logic [3:0]  INDEX_VCXO_WORD = 4'd6;
  localparam logic [3:0]  INDEX_SYNC_STATUS = 4'd7;
  localparam logic [3:0]  INDEX_FRAME_NUMBER = 4'd8;
  localparam logic [3:0]  INDEX_CRC_ERRORS = 4'd9;
  localparam logic [31:0] BLOCK_ID = 32'h7DA0_0002;
  localparam logic [20:0] FRAME_LAST_MIN = 21'd999;

  logic [15:0] crc_errors;
  logic [20:0] frame_length;
  logic        frame_short;
  logic        write_control;
  logic        write_frame_length;
  logic        write_pilot_cycle;
  logic        write_pilot_threshold;
  logic        write_loop_gains;
  logic        write_crc_errors;
  logic        count_crc_error;
  logic        locked_last;
  logic        lock_fell;
  logic        read_sync_status;
  logic        lock_lost;

  assign write_control = write & (write_index == INDEX_CONTROL);
  assign write_frame_length = write & (write_index == INDEX_FRAME_LENGTH);
  assign write_pilot_cycle = write & (write_index == INDEX_PILOT_CYCLE);
  assign write_pilot_threshold = write & (write_index == INDEX_PILOT_THRESHOLD);
  assign write_loop_gains = write & (write_index == INDEX_LOOP_GAINS);
  assign write_crc_errors = write & (write_index == INDEX_CRC_ERRORS);
  assign count_crc_error = crc_error & ~(&crc_errors);

  assign drop_lock = write_control & write_data[1];
  assign vcxo_write = write & (write_index == INDEX_VCXO_WORD);

  // Fields
  // Reset acts through each field's write enable, so that the enable can become a clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n || write_control) begin
      loop_enable <= !rst_n ? 1'b1 : write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_frame_length) begin
      frame_length <= !rst_n ? 21'd1151999 : write_data[20:0];
      frame_short <= !rst_n ? 1'b0 : (write_data[20:0] < FRAME_LAST_MIN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_pilot_cycle) begin
      pilot_cycle <= !rst_n ? 21'd400 : write_data[20:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_pilot_threshold) begin
      pilot_threshold <= !rst_n ? 7'd60 : write_data[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_loop_gains) begin
      gain_kp <= !rst_n ? 8'd64 : write_data[7:0];
      gain_ki <= !rst_n ? 8'd4 : write_data[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_crc_errors || count_crc_error) begin
      crc_errors <= (!rst_n || write_crc_errors) ? '0 : crc_errors + 16'd1;
    end
  end

  // Lock lost
  // The flag sets from a registered copy of locked, one edge after the fall, because the path into
  // locked's own next state starts at the parser's decode and has the least slack in the block.
  // The copy needs no reset, since locked is 0 for all of the 16 or more reset cycles.
  always_ff @(posedge clk) begin
    locked_last <= locked;
  end

  assign lock_fell = locked_last & ~locked;
  assign read_sync_status = read_taken & (read_index == INDEX_SYNC_STATUS);

  // A fall at the clearing read's edge wins, so that no loss goes unreported.
  always_ff @(posedge clk) begin
    lock_lost <= rst_n & (lock_fell | (lock_lost & ~read_sync_status));
  end

  // Frame length or pilot cycle written, held in the first cycle with the new value
  always_ff @(posedge clk) begin
    settings_written <= rst_n & (write_frame_length | write_pilot_cycle);
  end

  // A correction from PILOT_CYCLE lands on FRAME_LENGTH
  // The frame timer's prefetch for it must see the registers' own cycle, so the flag loads with
  // them. Each case reads only the register that the write leaves alone, to keep the write decode
  // out of the compares.
  logic [20:0] written_last;
  logic        lands_if_length;
  logic        lands_if_pilot;

  function automatic logic lands_on_last(input logic [20:0] last, input logic [20:0] pilot);
    return ({1'b0, pilot} + 22'd8 == {1'b0, last}) | ({1'b0, pilot} + 22'd7 == {last, 1'b0});
  endfunction

  assign written_last = (write_data[20:0] < FRAME_LAST_MIN) ? FRAME_LAST_MIN : write_data[20:0];
  assign lands_if_length = lands_on_last(written_last, pilot_cycle);
  assign lands_if_pilot = lands_on_last(frame_last, write_data[20:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || write_frame_length || write_pilot_cycle) begin
      correction_on_last <= rst_n & (write_frame_length ? lands_if_length : lands_if_pilot);
    end
  end

  // The register reads back as written; a length below the minimum is
  // flagged at the write so that no compare sits in front of the frame timer
  assign frame_last = frame_short ? FRAME_LAST_MIN : frame_length;

  always_comb begin
    case (read_index)
      INDEX_ID: read_data = BLOCK_ID;
      INDEX_CONTROL: read_data = {31'd0, loop_enable};
      INDEX_FRAME_LENGTH: read_data = {11'd0, frame_length};
      INDEX_PILOT_CYCLE: read_data = {11'd0, pilot_cycle};
      INDEX_PILOT_THRESHOLD: read_data = {25'd0, pilot_threshold};
      INDEX_LOOP_GAINS: read_data = {16'd0, gain_ki, gain_kp};
      INDEX_VCXO_WORD: read_data = {16'd0, vcxo_word};
      INDEX_SYNC_STATUS: read_data = {4'd0, last_error, 11'd0, lock_lost, active_table, commit_pending, active_valid, locked};
      INDEX_FRAME_NUMBER: read_data = {16'd0, frame_number};
      INDEX_CRC_ERRORS: read_data = {16'd0, crc_errors};
      default: read_data = '0;
    endcase
  end

endmodule
