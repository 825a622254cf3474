// Sign correlator for the 64-chip frame pilot. The sign bits of the last 64
// valid fronthaul samples are compared with the chips, the matches are
// counted in two pipelined stages, and a detection is flagged when the count
// reaches PILOT_THRESHOLD. The timing error is the difference of the
// counter's and PILOT_CYCLE's residues modulo FRAME_LENGTH + 1, which reach
// the third stage for the sample's cycle, wrapped into half a frame either
// side. detect and timing_error appear 4 cycles after the cycle in which the
// port register holds the sample.
module pilot_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_sign,
  input  logic [20:0]        count_residue,
  input  logic [20:0]        pilot_residue,
  input  logic [20:0]        residue_last,
  input  logic [6:0]         threshold,
  output logic               detect,
  output logic signed [21:0] timing_error
);

  // chip k is bit 63-k, sent first; sign bit j of the window is chip 63-j
  localparam logic [63:0] PILOT_CHIPS = 64'hA6E3_5C1B_9F04_72D8;

  logic [63:0]        signs;
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic [63:0]        chip_matches;
  logic [7:0][3:0]    byte_matches;
  logic [7:0][3:0]    partial;
  logic [6:0]         total;
  logic [6:0]         match_count;
  logic signed [22:0] frame_size;
  logic signed [22:0] difference;
  logic signed [22:0] above;
  logic signed [22:0] below;
  logic signed [23:0] twice_above;
  logic signed [23:0] twice_below;
  logic signed [21:0] wrapped;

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

  // timing error wrap into [-(L+1)/2, (L+1)/2)
  // Both residues lie in 0 to FRAME_LENGTH, so one add or subtract of FRAME_LENGTH + 1 wraps
  // their difference. The candidates and the two compares are formed side by side.
  assign frame_size = $signed({2'b00, residue_last}) + 23'sd1;
  assign difference = $signed({2'b00, count_residue}) - $signed({2'b00, pilot_residue});
  assign above = $signed({2'b00, count_residue}) - $signed({2'b00, pilot_residue}) - frame_size;
  assign below = $signed({2'b00, count_residue}) - $signed({2'b00, pilot_residue}) + frame_size;
  assign twice_above = $signed({2'b00, count_residue, 1'b0}) - $signed({2'b00, pilot_residue, 1'b0}) - frame_size;
  assign twice_below = $signed({2'b00, count_residue, 1'b0}) - $signed({2'b00, pilot_residue, 1'b0}) + frame_size;

  always_comb begin
    if (!twice_above[23]) begin
      wrapped = above[21:0];
    end else if (twice_below[23]) begin
      wrapped = below[21:0];
    end else begin
      wrapped = difference[21:0];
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
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || valid_2) begin
      match_count <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || valid_3) begin
      timing_error <= !rst_n ? '0 : wrapped;
    end
  end

endmodule
