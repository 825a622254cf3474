// Frame counter and frame number. The counter runs 0 to FRAME_LENGTH and
// wraps, and each wrap by counting is a frame boundary. The acquisition can
// load it once with the corrected value, which never counts as a boundary.
// Two compares are given for the sequencer: frame_end (the counter wraps at
// the next edge) and prefetch (the counter holds FRAME_LENGTH - 2, three
// cycles before the boundary). Both are registered, compared against the
// value the counter will take, so the sequencer's control starts at flops.
module frame_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] frame_last,
  input  logic [20:0] pilot_cycle,
  input  logic        settings_written,
  input  logic        correct,
  output logic [20:0] count,
  output logic [15:0] frame_number,
  output logic        frame_end,
  output logic        prefetch
);

  localparam logic [20:0] RESET_LAST_MINUS_ONE = 21'd1151998;
  localparam logic [20:0] RESET_LAST_MINUS_TWO = 21'd1151997;
  localparam logic [20:0] RESET_LAST_MINUS_THREE = 21'd1151996;
  localparam logic [20:0] RESET_CORRECTED = 21'd408;

  logic [20:0] last_minus_one;
  logic [20:0] last_minus_two;
  logic [20:0] last_minus_three;
  logic        at_last;
  logic        before_prefetch;
  logic [21:0] pilot_ahead;
  logic [21:0] pilot_wrapped;
  logic [20:0] corrected;

  // The counter shows PILOT_CYCLE + 8 in the 8th cycle after the pilot's cycle
  assign pilot_ahead = {1'b0, pilot_cycle} + 22'd8;
  assign pilot_wrapped = pilot_ahead - {1'b0, frame_last} - 22'd1;

  // Derived values follow FRAME_LENGTH and PILOT_CYCLE one cycle late. They load only in the
  // cycle after a write to either, the first that holds the new value, so that their enable
  // becomes a clock gate. Reset acts through the enable.
  always_ff @(posedge clk) begin
    if (!rst_n || settings_written) begin
      if (!rst_n) begin
        last_minus_one <= RESET_LAST_MINUS_ONE;
        last_minus_two <= RESET_LAST_MINUS_TWO;
        last_minus_three <= RESET_LAST_MINUS_THREE;
        corrected <= RESET_CORRECTED;
      end else begin
        last_minus_one <= frame_last - 21'd1;
        last_minus_two <= frame_last - 21'd2;
        last_minus_three <= frame_last - 21'd3;
        corrected <= (pilot_ahead > {1'b0, frame_last}) ? pilot_wrapped[20:0] : pilot_ahead[20:0];
      end
    end
  end

  // at_last: the counter holds FRAME_LENGTH, or all ones after a length
  // write below the count. Being registered, a length write can be missed
  // when the counter is one below the new length, and the counter then runs
  // on to all ones as for any length below the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_last <= 1'b0;
      before_prefetch <= 1'b0;
    end else if (correct) begin
      at_last <= (corrected == frame_last) | (&corrected);
      before_prefetch <= (corrected == last_minus_two);
    end else if (at_last) begin
      at_last <= 1'b0;
      before_prefetch <= 1'b0;
    end else begin
      at_last <= (count == last_minus_one) | (&count[20:1] & ~count[0]);
      before_prefetch <= (count == last_minus_three);
    end
  end

  assign frame_end = at_last & ~correct;
  assign prefetch = before_prefetch & ~correct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (correct) begin
      count <= corrected;
    end else if (at_last) begin
      count <= '0;
    end else begin
      count <= count + 21'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      frame_number <= !rst_n ? '0 : frame_number + 16'd1;
    end
  end

endmodule
