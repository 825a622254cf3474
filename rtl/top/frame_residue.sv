// Residues of the frame counter and of PILOT_CYCLE modulo FRAME_LENGTH + 1,
// for the timing error's wrap. Both run three cycles behind the counter, so
// that a FRAME_LENGTH or PILOT_CYCLE write can be divided before its new
// value is needed: the divisor loads from the packet's W2, and the division
// starts at its W3 (edge t) with three restoring steps a cycle, whose last
// ones land at edge t+4 with the write's value held from t+2. Between writes
// the counter's residue steps as the counter does.
module frame_residue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] count_next,
  input  logic [20:0] corrected,
  input  logic        correct,
  input  logic        correction_soon,
  input  logic        frame_end,
  input  logic [20:0] frame_last,
  input  logic [20:0] pilot_cycle,
  input  logic        settings_written,
  input  logic        setting_take,
  input  logic        setting_wait,
  input  logic        setting_length,
  input  logic [20:0] setting_value,
  input  logic        setting_start,
  output logic [20:0] count_residue,
  output logic [20:0] pilot_residue,
  output logic [20:0] residue_last
);

  localparam logic [20:0] FRAME_LAST_MIN = 21'd999;
  localparam logic [20:0] RESET_LAST = 21'd1151999;
  localparam logic [20:0] RESET_PILOT = 21'd400;

  // Three steps of a restoring division, taking the next three dividend bits. The remainder
  // stays below the divisor, so each shifted value is below twice it.
  function automatic logic [20:0] three_steps(
    input logic [20:0] remainder,
    input logic [2:0]  bits,
    input logic [21:0] divisor
  );
    logic [21:0] shifted;
    logic [22:0] less;
    logic [20:0] result;
    result = remainder;
    for (int i = 2; i >= 0; i--) begin
      shifted = {result, bits[i]};
      less = {1'b0, shifted} - {1'b0, divisor};
      result = less[22] ? shifted[20:0] : less[20:0];
    end
    return result;
  endfunction

  // divisor
  // A length packet divides by its own value, any other by the current length.
  logic [20:0] setting_pilot;
  logic [21:0] divisor;

  assign setting_pilot = setting_length ? pilot_cycle : setting_value;

  always_ff @(posedge clk) begin
    if (!rst_n || setting_take) begin
      divisor <= !rst_n ? 22'(RESET_LAST) + 22'd1 :
        (!setting_length ? 22'(frame_last) :
         (setting_value < FRAME_LAST_MIN) ? 22'(FRAME_LAST_MIN) : 22'(setting_value)) + 22'd1;
    end
  end

  // division
  // Each dividend waits in its remainder and low bits in the form of a division's start, so that
  // the first steps at W3 need no load of their own. Bits 20:12 are below 512, so below any
  // divisor, and four cycles of three steps take bits 11:0.
  logic [20:0] pilot_remainder;
  logic [20:0] count_remainder;
  logic [11:0] pilot_low;
  logic [11:0] count_low;
  logic [20:0] count_dividend;
  logic [1:0]  dividing;
  logic        length_division;
  logic [20:0] pilot_end;
  logic [20:0] count_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing <= '0;
    end else begin
      dividing <= {dividing[0], setting_start};
    end
  end

  // A correction in cycle t+1 or t+2 makes the counter's value of cycle t+1 useless, since
  // the acquisition ignores every detection up to the correction's cycle, so the corrected value
  // is divided in its place.
  assign count_dividend = correction_soon ? corrected : count_next + 21'd1;

  always_ff @(posedge clk) begin
    if (setting_start | (|dividing)) begin
      pilot_remainder <= three_steps(pilot_remainder, pilot_low[11:9], divisor);
      pilot_low <= {pilot_low[8:0], 3'd0};
    end else if (setting_take) begin
      pilot_remainder <= {12'd0, setting_pilot[20:12]};
      pilot_low <= setting_pilot[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (setting_start | (|dividing)) begin
      count_remainder <= three_steps(count_remainder, count_low[11:9], divisor);
      count_low <= {count_low[8:0], 3'd0};
    end else if (setting_wait) begin
      count_remainder <= {12'd0, count_dividend[20:12]};
      count_low <= count_dividend[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (setting_start) begin
      length_division <= setting_length;
    end
  end

  // last three steps, in cycle t+3
  assign pilot_end = three_steps(pilot_remainder, pilot_low[11:9], divisor);
  assign count_end = three_steps(count_remainder, count_low[11:9], divisor);

  // delayed events
  // The residues of cycle c describe the counter of cycle c-3 and PILOT_CYCLE and FRAME_LENGTH of
  // cycle c-2. A reset clears the counter as a boundary does, so it runs through the same pipe
  // and these flops need no reset of their own.
  logic [2:0]  correct_pipe;
  logic [2:0]  clear_pipe;
  logic [2:0]  written_pipe;
  logic        length_landed;
  logic [20:0] corrected_written;
  logic [21:0] corrected_plus;
  logic [21:0] corrected_wrapped;
  logic [20:0] corrected_residue;
  logic [20:0] stepped_residue;

  always_ff @(posedge clk) begin
    correct_pipe <= {correct_pipe[1:0], correct};
    clear_pipe <= {clear_pipe[1:0], frame_end | ~rst_n};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_pipe <= '0;
      length_landed <= 1'b0;
      residue_last <= RESET_LAST;
    end else begin
      written_pipe <= {written_pipe[1:0], settings_written};
      length_landed <= settings_written & length_division;
      residue_last <= frame_last;
    end
  end

  // A write landing at t+2 divides the counter's value of cycle t+1, or the corrected value if a
  // correction is due by t+2. A correction in cycle t+1 or t+2 loads the counter with a value
  // derived from the registers before the write, whose residue is then that result.
  always_ff @(posedge clk) begin
    if (written_pipe[0]) begin
      corrected_written <= count_end;
    end
  end

  // PILOT_CYCLE + 8 modulo FRAME_LENGTH + 1, the residue of a corrected counter
  assign corrected_plus = {1'b0, pilot_residue} + 22'd8;
  assign corrected_wrapped = corrected_plus - {1'b0, residue_last} - 22'd1;
  assign corrected_residue = (corrected_plus > {1'b0, residue_last}) ? corrected_wrapped[20:0] : corrected_plus[20:0];
  assign stepped_residue = (count_residue == residue_last) ? '0 : count_residue + 21'd1;

  always_ff @(posedge clk) begin
    if (length_landed) begin
      count_residue <= (clear_pipe[2] & ~correct_pipe[2]) ? '0 : count_end;
    end else if (correct_pipe[2]) begin
      count_residue <= (written_pipe[1] | written_pipe[2]) ? corrected_written : corrected_residue;
    end else if (clear_pipe[2]) begin
      count_residue <= '0;
    end else begin
      count_residue <= stepped_residue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || written_pipe[0]) begin
      pilot_residue <= !rst_n ? RESET_PILOT : pilot_end;
    end
  end

endmodule
