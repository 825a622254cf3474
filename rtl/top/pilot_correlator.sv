// Sign correlator for the 64-chip frame pilot. The sign bits of the last 64
// valid fronthaul samples are compared with the chips, the matches are
// counted in two pipelined stages, and a detection is flagged when the count
// reaches PILOT_THRESHOLD. The frame counter value of the sample's cycle is
// turned into the timing error, wrapped into half a frame either side, in
// parallel: where the counter or PILOT_CYCLE is above FRAME_LENGTH, its
// residue modulo FRAME_LENGTH + 1 stands in for it, so that the difference
// lies within one frame and one add or subtract wraps it. detect and
// timing_error appear 4 cycles after the cycle in which the port register
// holds the sample.
module pilot_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_sign,
  input  logic [20:0]        frame_count,
  input  logic [20:0]        count_residue,
  input  logic [20:0]        pilot_cycle,
  input  logic [20:0]        pilot_residue,
  input  logic [20:0]        frame_last,
  input  logic [6:0]         threshold,
  output logic               detect,
  output logic signed [21:0] timing_error
);

  // chip k is bit 63-k, sent first; sign bit j of the window is chip 63-j
  localparam logic [63:0] PILOT_CHIPS = 64'hA6E3_5C1B_9F04_72D8;

  logic [63:0]        signs;
  logic [20:0]        sample_count;
  logic [20:0]        sample_residue;
  logic [20:0]        count_in_frame;
  logic [20:0]        pilot_in_frame;
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic [63:0]        chip_matches;
  logic [7:0][3:0]    byte_matches;
  logic [7:0][3:0]    partial;
  logic [6:0]         total;
  logic [6:0]         match_count;
  logic signed [21:0] difference;
  logic signed [22:0] frame_size;
  logic signed [22:0] twice_difference;
  logic signed [21:0] wrapped;
  logic signed [21:0] error_3;

  // sign window
  // Each stage loads only behind a valid, so that its enable becomes a clock gate. Reset acts
  // through the enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || sample_valid) begin
      signs <= !rst_n ? '0 : {signs[62:0], sample_sign};
      sample_count <= !rst_n ? '0 : frame_count;
      sample_residue <= !rst_n ? '0 : count_residue;
    end
  end

  // A one chip matches sign 0
  assign chip_matches = signs ^ PILOT_CHIPS;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_matches[b] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        byte_matches[b] = byte_matches[b] + {3'd0, chip_matches[8 * b + i]};
      end
    end
  end

  always_comb begin
    total = 7'd0;
    for (int b = 0; b < 8; b++) begin
      total = total + {3'd0, partial[b]};
    end
  end

  // Both terms of the difference within 0 to FRAME_LENGTH, as held in the stage's cycle
  assign count_in_frame = (sample_count > frame_last) ? sample_residue : sample_count;
  assign pilot_in_frame = (pilot_cycle > frame_last) ? pilot_residue : pilot_cycle;

  // timing error wrap into [-(L+1)/2, (L+1)/2)
  assign frame_size = $signed({2'b00, frame_last}) + 23'sd1;
  assign twice_difference = {difference, 1'b0};

  always_comb begin
    if (twice_difference >= frame_size) begin
      wrapped = difference - frame_size[21:0];
    end else if (twice_difference < -frame_size) begin
      wrapped = difference + frame_size[21:0];
    end else begin
      wrapped = difference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      detect <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      detect <= valid_3 & (match_count >= threshold);
    end
  end

  // count and error stages
  // The match count and timing error are read only with detect, so a stage may hold its value
  // between valids. A reset still loads them, so that none is unknown after it.
  always_ff @(posedge clk) begin
    if (!rst_n || valid_1) begin
      partial <= byte_matches;
      difference <= $signed({1'b0, count_in_frame}) - $signed({1'b0, pilot_in_frame});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || valid_2) begin
      match_count <= total;
      error_3 <= wrapped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || valid_3) begin
      timing_error <= error_3;
    end
  end

endmodule
