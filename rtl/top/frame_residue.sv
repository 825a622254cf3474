// Residues of the frame counter and of PILOT_CYCLE modulo FRAME_LENGTH + 1,
// for the timing error's wrap. Both run three cycles behind the counter, so
// that a FRAME_LENGTH or PILOT_CYCLE write can be divided before its new
// value is needed: the divisor loads from the packet's W2 and its odd
// multiples from the register a cycle later, and the division starts at its
// W3 (edge t) with four radix-8 digits, one a cycle, whose last one lands at
// edge t+4 with the write's value held from t+2. Between writes the
// counter's residue steps as the counter does.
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

  // One radix-8 digit of a restoring division. The partial value is below
  // 8 times the divisor, so the largest multiple at or below it leaves a
  // remainder below the divisor. The compares are a thermometer code, so
  // each candidate is picked by its own compare and the next one's, and the
  // result is an AND-OR of the candidates rather than a chain of selects.
  function automatic logic [20:0] digit(
    input logic [23:0] partial,
    input logic [21:0] times_1,
    input logic [23:0] times_3,
    input logic [23:0] times_5,
    input logic [23:0] times_7
  );
    logic [24:0] less_1;
    logic [24:0] less_2;
    logic [24:0] less_3;
    logic [24:0] less_4;
    logic [24:0] less_5;
    logic [24:0] less_6;
    logic [24:0] less_7;
    logic [7:1]  at_least;
    logic [20:0] result;
    less_1 = {1'b0, partial} - {3'b0, times_1};
    less_2 = {1'b0, partial} - {2'b0, times_1, 1'b0};
    less_3 = {1'b0, partial} - {1'b0, times_3};
    less_4 = {1'b0, partial} - {1'b0, times_1, 2'b0};
    less_5 = {1'b0, partial} - {1'b0, times_5};
    less_6 = {1'b0, partial} - {times_3, 1'b0};
    less_7 = {1'b0, partial} - {1'b0, times_7};
    at_least = {~less_7[24], ~less_6[24], ~less_5[24], ~less_4[24], ~less_3[24], ~less_2[24], ~less_1[24]};
    result = ({21{~at_least[1]}} & partial[20:0]) |
      ({21{at_least[1] & ~at_least[2]}} & less_1[20:0]) |
      ({21{at_least[2] & ~at_least[3]}} & less_2[20:0]) |
      ({21{at_least[3] & ~at_least[4]}} & less_3[20:0]) |
      ({21{at_least[4] & ~at_least[5]}} & less_4[20:0]) |
      ({21{at_least[5] & ~at_least[6]}} & less_5[20:0]) |
      ({21{at_least[6] & ~at_least[7]}} & less_6[20:0]) |
      ({21{at_least[7]}} & less_7[20:0]);
    return result;
  endfunction

  // divisor multiples
  logic [20:0] source_last;
  logic [21:0] times_1;
  logic [23:0] times_3;
  logic [23:0] times_5;
  logic [23:0] times_7;

  // A length packet divides PILOT_CYCLE by its own value, a PILOT_CYCLE packet its value by the
  // current length
  logic [20:0] setting_pilot;
  assign setting_pilot = setting_length ? pilot_cycle : setting_value;

  assign source_last = !setting_length ? frame_last :
    (setting_value < FRAME_LAST_MIN) ? FRAME_LAST_MIN : setting_value;

  // The first digit takes bits 20:9, below 4,096, and so at most four times any divisor: W2
  // loads the divisor alone, and the odd multiples follow a cycle later from its register, so
  // that the packet's value meets no adder on its way in. Until then the two larger ones read all
  // ones, which no partial value reaches, and the digit takes the triple from first_triple.
  logic taken;
  logic [23:0] first_triple;
  logic [23:0] triple;

  always_ff @(posedge clk) begin
    if (!rst_n || setting_take) begin
      times_1 <= !rst_n ? 22'(RESET_LAST) + 22'd1 : 22'(source_last) + 22'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || taken) begin
      times_3 <= !rst_n ? 24'(RESET_LAST) * 24'd3 + 24'd3 : {1'b0, times_1, 1'b0} + 24'(times_1);
    end
  end

  // The triple in the cycle after W2, while times_3 loads: exact for a divisor below 4,096, and
  // 4,096 above, where the triple is out of the partial value's reach either way (and its double
  // still below 2^24, as the digit's sixfold compare needs). Only a first digit, whose partial
  // value is below 4,096, can fall in that cycle: W3 may come right after W2.
  assign first_triple = (|times_1[21:12]) ? 24'd4096 : {11'd0, times_1[11:0], 1'b0} + 24'(times_1[11:0]);
  assign triple = taken ? first_triple : times_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= setting_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || setting_take || taken) begin
      times_5 <= (!rst_n || setting_take) ? '1 : {times_1, 2'b00} + 24'(times_1);
      times_7 <= (!rst_n || setting_take) ? '1 : 24'({times_1, 3'b000} - 25'(times_1));
    end
  end

  // division
  // Each dividend waits in its remainder and low bits in the form of a division's start, so that
  // the first digit at W3 needs no load of their own. Bits 20:12 are below 512, so below any
  // divisor, and four digits take bits 11:0.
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
      pilot_remainder <= digit({pilot_remainder, pilot_low[11:9]}, times_1, triple, times_5, times_7);
      pilot_low <= {pilot_low[8:0], 3'd0};
    end else if (setting_take) begin
      pilot_remainder <= {12'd0, setting_pilot[20:12]};
      pilot_low <= setting_pilot[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (setting_start | (|dividing)) begin
      count_remainder <= digit({count_remainder, count_low[11:9]}, times_1, triple, times_5, times_7);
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

  // fourth digit, in cycle t+3
  assign pilot_end = digit({pilot_remainder, pilot_low[11:9]}, times_1, triple, times_5, times_7);
  assign count_end = digit({count_remainder, count_low[11:9]}, times_1, triple, times_5, times_7);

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

`ifndef SYNTHESIS
  // The odd multiples a cycle after W2 change nothing: times_3 is the triple of the divisor but
  // in that cycle, where no digit after the first and no fourth digit that lands is taken, and a
  // first digit's partial value is below 4,096, where first_triple is exact.
  // Checked only once a reset has acted, since a simulation may start from any state.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (taken || times_3 == {1'b0, times_1, 1'b0} + 24'(times_1)) else $error("times_3 is not three times the divisor");
      assert (!(taken && ((|dividing) || written_pipe[0] || length_landed))) else $error("a digit reads times_3 before it loads");
      assert (!(setting_start && ({pilot_remainder, pilot_low[11:9]} >= 24'd4096 || {count_remainder, count_low[11:9]} >= 24'd4096)))
        else $error("first digit above 4,095");
    end
  end
`endif

endmodule
