// Residues of the frame counter and of PILOT_CYCLE modulo FRAME_LENGTH + 1,
// for the timing error's wrap. The correlator takes them in place of the
// counter or PILOT_CYCLE where either is above FRAME_LENGTH, so that its
// difference stays within one frame and one add or subtract wraps it.
//
// The counter's residue steps with the counter: it wraps where the counter
// does and after FRAME_LENGTH + 1 counts, and a correction loads PILOT_CYCLE's
// residue plus 8. A FRAME_LENGTH or PILOT_CYCLE write, and a correction,
// start a radix-2 division of the counter and of PILOT_CYCLE, 12 steps, since
// FRAME_LENGTH is at least 999 and the values are below 2^21. It divides the
// counter's value 14 cycles ahead and loads both results 14 cycles after the
// start (the cycle in which the written register first holds its value, or
// that of the correction), unless the counter wrapped meanwhile, when the
// stepped residue stands. Until then the residues are those of the old
// values.
module frame_residue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] count,
  input  logic [20:0] frame_last,
  input  logic [20:0] pilot_cycle,
  input  logic        settings_written,
  input  logic        frame_end,
  input  logic        correct,
  input  logic [20:0] corrected,
  output logic [20:0] count_residue,
  output logic [20:0] pilot_residue
);

  localparam int STEPS = 12;
  // cycles from the write's first cycle to the one in which the results show
  localparam logic [20:0] AHEAD = 21'd14;
  localparam logic [20:0] AHEAD_CORRECTED = 21'd13;
  localparam logic [20:0] RESET_PILOT = 21'd400;

  logic [21:0] divisor;
  logic [21:0] count_rem;
  logic [21:0] pilot_rem;
  logic [11:0] count_bits;
  logic [11:0] pilot_bits;
  logic [3:0]  step;
  logic        busy;
  logic        disturbed;
  logic        done;
  logic        start;
  logic [20:0] count_ahead;
  logic [21:0] count_shifted;
  logic [21:0] pilot_shifted;
  logic [22:0] count_less;
  logic [22:0] pilot_less;
  logic [21:0] pilot_plus;
  logic [21:0] pilot_plus_less;
  logic [20:0] corrected_residue;
  logic [20:0] stepped_residue;

  // A correction loads the counter at the next edge, one cycle nearer the results.
  assign start = settings_written | correct;
  assign count_ahead = correct ? corrected + AHEAD_CORRECTED : count + AHEAD;

  // one restoring step of each division
  assign count_shifted = {count_rem[20:0], count_bits[11]};
  assign pilot_shifted = {pilot_rem[20:0], pilot_bits[11]};
  assign count_less = {1'b0, count_shifted} - {1'b0, divisor};
  assign pilot_less = {1'b0, pilot_shifted} - {1'b0, divisor};

  assign done = busy & (step == 4'(STEPS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      disturbed <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      disturbed <= frame_end;
    end else if (done) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 4'd1;
      disturbed <= disturbed | frame_end;
    end
  end

  // The first 9 bits are below 512, so below any divisor, and load as the start remainder.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= {1'b0, frame_last} + 22'd1;
      count_rem <= {13'd0, count_ahead[20:12]};
      pilot_rem <= {13'd0, pilot_cycle[20:12]};
      count_bits <= count_ahead[11:0];
      pilot_bits <= pilot_cycle[11:0];
    end else if (busy & ~done) begin
      count_rem <= count_less[22] ? count_shifted : count_less[21:0];
      pilot_rem <= pilot_less[22] ? pilot_shifted : pilot_less[21:0];
      count_bits <= {count_bits[10:0], 1'b0};
      pilot_bits <= {pilot_bits[10:0], 1'b0};
    end
  end

  // PILOT_CYCLE + 8 modulo FRAME_LENGTH + 1, the residue of a corrected counter
  assign pilot_plus = {1'b0, pilot_residue} + 22'd8;
  assign pilot_plus_less = pilot_plus - {1'b0, frame_last} - 22'd1;
  assign corrected_residue = (pilot_plus > {1'b0, frame_last}) ? pilot_plus_less[20:0] : pilot_plus[20:0];
  assign stepped_residue = (count_residue == frame_last) ? '0 : count_residue + 21'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_residue <= '0;
    end else if (correct) begin
      count_residue <= corrected_residue;
    end else if (frame_end) begin
      count_residue <= '0;
    end else if (done & ~disturbed) begin
      count_residue <= count_rem[20:0];
    end else begin
      count_residue <= stepped_residue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || done) begin
      pilot_residue <= !rst_n ? RESET_PILOT : pilot_rem[20:0];
    end
  end

endmodule
