// Frame counter and frame number. The counter runs 0 to FRAME_LENGTH and
// wraps, and each wrap by counting is a frame boundary. The acquisition can
// load it once with the corrected value, which never counts as a boundary.
// frame_end flags the boundary at the next edge, and prefetch the one three
// edges ahead, from the count, the correction under way and the live
// FRAME_LENGTH, so that the sequencer can read the next frame's first entries
// in time before every boundary.
module frame_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [20:0] frame_last,
  input  logic [20:0] pilot_cycle,
  input  logic        settings_written,
  input  logic        correct,
  input  logic [1:0]  correct_ahead,
  input  logic        correction_on_last,
  output logic [20:0] count,
  output logic [20:0] count_next,
  output logic [20:0] corrected,
  output logic [15:0] frame_number,
  output logic        frame_end,
  output logic        prefetch
);

  localparam logic [20:0] RESET_LAST_MINUS_ONE = 21'd1151998;
  localparam logic [20:0] RESET_CORRECTED = 21'd408;

  logic [20:0] last_minus_one;
  logic        at_last;
  logic        at_last_next;
  logic [21:0] count_ahead;
  logic        prefetch_count;
  logic        prefetch_corrected;
  logic        prefetch_acquired;
  logic [21:0] pilot_ahead;
  logic [21:0] pilot_wrapped;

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
        corrected <= RESET_CORRECTED;
      end else begin
        last_minus_one <= frame_last - 21'd1;
        corrected <= (pilot_ahead > {1'b0, frame_last}) ? pilot_wrapped[20:0] : pilot_ahead[20:0];
      end
    end
  end

  // at_last: the counter holds FRAME_LENGTH, or all ones after a length
  // write below the count. Being registered, a length write can be missed
  // when the counter is one below the new length, and the counter then runs
  // on to all ones as for any length below the count.
  assign at_last_next = (count == last_minus_one) | (&count[20:1] & ~count[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_last <= 1'b0;
    end else if (correct) begin
      at_last <= (corrected == frame_last) | (&corrected);
    end else if (at_last) begin
      at_last <= 1'b0;
    end else begin
      at_last <= at_last_next;
    end
  end

  assign frame_end = at_last & ~correct;

  // prefetch: a boundary three edges ahead
  // Counting, the counter holds FRAME_LENGTH - 2 or all ones less 2, with no boundary or
  // correction before. A correction in this cycle lands one below FRAME_LENGTH, or all ones
  // less 1. One in the next cycle lands on FRAME_LENGTH, which the register bank flags with
  // PILOT_CYCLE and FRAME_LENGTH as held in this cycle. FRAME_LENGTH can't change in between,
  // because edge s+5 carries a sample and so no W3.
  assign prefetch_count = ~correct & ~|correct_ahead & ~at_last & ~at_last_next &
    ((count_ahead == {1'b0, frame_last}) | (count == 21'h1FFFFD));
  assign prefetch_corrected = correct & (corrected != frame_last) &
    (({1'b0, corrected} + 22'd1 == {1'b0, frame_last}) | (corrected == 21'h1FFFFE));
  assign prefetch_acquired = correct_ahead[1] & correction_on_last;
  assign prefetch = prefetch_count | prefetch_corrected | prefetch_acquired;

  assign count_next = correct ? corrected : at_last ? '0 : count + 21'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      count_ahead <= 22'd2;
    end else if (correct) begin
      count <= corrected;
      count_ahead <= {1'b0, corrected} + 22'd2;
    end else if (at_last) begin
      count <= '0;
      count_ahead <= 22'd2;
    end else begin
      count <= count + 21'd1;
      count_ahead <= count_ahead + 22'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      frame_number <= !rst_n ? '0 : frame_number + 16'd1;
    end
  end

endmodule
