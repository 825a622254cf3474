// Sign correlator for the 64-chip frame pilot. The sign bits of the last 64
// valid fronthaul samples are compared with the chips, the matches are
// counted in two pipelined stages, and a detection is flagged when the count
// reaches PILOT_THRESHOLD. In parallel, the frame counter value of the
// sample's cycle minus PILOT_CYCLE is reduced modulo FRAME_LENGTH + 1 by
// restoring division over the same three stages, and the remainder is then
// wrapped into half a frame either side. detect and timing_error appear 4
// cycles after the cycle in which the port register holds the sample.
module pilot_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_sign,
  input  logic [20:0]        frame_count,
  input  logic [20:0]        pilot_cycle,
  input  logic [20:0]        frame_last,
  input  logic [6:0]         threshold,
  input  logic               settings_written,
  output logic               detect,
  output logic signed [21:0] timing_error
);

  // chip k is bit 63-k, sent first; sign bit j of the window is chip 63-j
  localparam logic [63:0] PILOT_CHIPS = 64'hA6E3_5C1B_9F04_72D8;

  logic [63:0]        signs;
  logic [20:0]        sample_count;
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic [63:0]        chip_matches;
  logic [7:0][3:0]    byte_matches;
  logic [7:0][3:0]    partial;
  logic [6:0]         total;
  logic [6:0]         match_count;
  logic               behind;
  logic [20:0]        distance;
  logic [21:0]        frame_size;
  logic [20:0]        remainder_1;
  logic [20:0]        remainder_2;
  logic [20:0]        remainder_3;
  logic [20:0]        remainder_2_reduced;
  logic [20:0]        remainder_3_reduced;
  logic               behind_2;
  logic               behind_3;
  logic [21:0]        frame_size_held;
  logic [6:0][23:0]   multiples;
  logic [6:0][23:0]   multiples_held;
  logic               upper_half;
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
      sample_count <= !rst_n ? '0 : frame_count;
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

  // timing error
  // Every counter value and PILOT_CYCLE must wrap, so the distance can be up to 2,097,151 and the
  // quotient up to 2,097 (FRAME_LENGTH is at least 999). Four radix-8 restoring steps take its
  // twelve bits, one per stage and two in the second.
  function automatic logic [20:0] reduce(input logic [20:0] value, input logic [6:0][23:0] multiples, input int shift);
    logic [23:0] upper;
    logic [24:0] trial;
    logic [20:0] result;
    upper = 24'(value >> shift);
    result = value;
    for (int j = 0; j < 7; j++) begin
      trial = {1'b0, upper} - {1'b0, multiples[j]};
      if (!trial[24]) begin
        result = 21'(trial[23:0] << shift) | (value & 21'((24'd1 << shift) - 24'd1));
      end
    end
    return result;
  endfunction

  assign behind = sample_count < pilot_cycle;
  assign distance = behind ? pilot_cycle - sample_count : sample_count - pilot_cycle;
  assign frame_size = {1'b0, frame_last} + 22'd1;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      multiples[j] = 24'(frame_size) * 24'(j + 1);
    end
  end

  // The first stage divides by the live FRAME_LENGTH. The later stages take the multiples held
  // since the cycle after its last write, which are those of cycle s+1: no write can take effect
  // in cycle s+2, because edge s carries the sample and so no W3.
  always_ff @(posedge clk) begin
    if (!rst_n || settings_written) begin
      multiples_held <= multiples;
    end
  end

  assign frame_size_held = 22'(multiples_held[0]);
  assign remainder_1 = reduce(distance, multiples, 9);
  assign remainder_2_reduced = reduce(reduce(remainder_2, multiples_held, 6), multiples_held, 3);
  assign remainder_3_reduced = reduce(remainder_3, multiples_held, 0);

  // wrap into [-(L+1)/2, (L+1)/2)
  assign upper_half = behind_3 ? ({remainder_3_reduced, 1'b0} > frame_size_held) : ({remainder_3_reduced, 1'b0} >= frame_size_held);

  always_comb begin
    case ({behind_3, upper_half})
      2'b00: wrapped = $signed({1'b0, remainder_3_reduced});
      2'b01: wrapped = $signed({1'b0, remainder_3_reduced}) - $signed(frame_size_held);
      2'b10: wrapped = -$signed({1'b0, remainder_3_reduced});
      default: wrapped = $signed(frame_size_held) - $signed({1'b0, remainder_3_reduced});
    endcase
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
      remainder_2 <= remainder_1;
      behind_2 <= behind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || valid_2) begin
      match_count <= total;
      remainder_3 <= remainder_2_reduced;
      behind_3 <= behind_2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || valid_3) begin
      timing_error <= wrapped;
    end
  end

endmodule
