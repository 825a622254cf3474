// Lock state of the frame timer. While UNLOCKED the first detection starts
// an acquisition, and 3 cycles later the frame counter loads the corrected
// value and the state becomes LOCKED, in a frame that makes no loop update;
// detections judged in the 7 cycles after the acquiring one are ignored.
// While LOCKED the first detection of a frame within +-64 cycles counts, also
// in the frame's last cycle, a boundary after a counted frame starts a loop
// update, and 4 frames in a row without one unlock.
module frame_acquisition (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               detect,
  input  logic signed [21:0] timing_error,
  input  logic               frame_end,
  input  logic               drop_lock,
  input  logic               loop_enable,
  output logic               locked,
  output logic               locked_next,
  output logic               correct,
  output logic [1:0]         correct_ahead,
  output logic               correction_soon,
  output logic               loop_start,
  output logic signed [11:0] loop_error,
  output logic signed [11:0] last_error
);

  logic               frame_hit;
  logic               acquired_frame;
  logic [1:0]         misses;
  logic [1:0]         correct_pipe;
  logic [2:0]         settle;
  logic [2:0]         error_pipe;
  logic signed [11:0] frame_error;
  logic signed [11:0] clamped;
  logic               in_window;
  logic               acquiring;
  logic               acquire;
  logic               first_in_frame;
  logic               count_hit;
  logic               frame_counted;
  logic               lose_lock;

  assign correct_ahead = correct_pipe;
  assign correction_soon = acquire | (|correct_pipe);

  assign clamped = (timing_error > 22'sd2047) ? 12'sd2047 : (timing_error < -22'sd2048) ? -12'sd2048 : timing_error[11:0];
  assign in_window = (timing_error <= 22'sd64) & (timing_error >= -22'sd64);
  assign acquiring = |settle;
  assign first_in_frame = ~frame_hit;
  assign acquire = detect & ~locked & ~acquiring;
  assign count_hit = detect & locked & ~acquiring & in_window & first_in_frame;

  // A detection counted in the frame's last cycle belongs to that frame.
  assign frame_counted = frame_hit | count_hit;
  assign lose_lock = frame_end & locked & ~frame_counted & ~acquired_frame & (misses == 2'd3);

  always_comb begin
    if (drop_lock) begin
      locked_next = 1'b0;
    end else if (correct) begin
      locked_next = 1'b1;
    end else if (lose_lock) begin
      locked_next = 1'b0;
    end else begin
      locked_next = locked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      frame_hit <= 1'b0;
      acquired_frame <= 1'b0;
      misses <= '0;
      correct_pipe <= '0;
      settle <= '0;
      correct <= 1'b0;
      error_pipe <= '0;
      loop_start <= 1'b0;
    end else begin
      locked <= locked_next;
      correct_pipe <= {correct_pipe[0], acquire};
      correct <= correct_pipe[1];
      error_pipe <= {error_pipe[1:0], acquire | count_hit};
      loop_start <= frame_end & locked & frame_counted & ~acquired_frame & loop_enable;

      // ignore window after an acquiring detection
      if (acquire) begin
        settle <= 3'd7;
      end else if (acquiring) begin
        settle <= settle - 3'd1;
      end

      // frame bookkeeping
      if (drop_lock | correct) begin
        frame_hit <= 1'b0;
        misses <= '0;
      end else begin
        if (frame_end) begin
          frame_hit <= 1'b0;
        end else if (count_hit) begin
          frame_hit <= 1'b1;
        end
        if (frame_end & locked & (frame_counted | acquired_frame | lose_lock)) begin
          misses <= '0;
        end else if (frame_end & locked) begin
          misses <= misses + 2'd1;
        end
      end
      if (drop_lock) begin
        acquired_frame <= 1'b0;
      end else if (correct) begin
        acquired_frame <= 1'b1;
      end else if (frame_end) begin
        acquired_frame <= 1'b0;
      end
    end
  end

  // errors
  // Reset acts through the enables, so that each enable becomes a clock gate
  always_ff @(posedge clk) begin
    if (!rst_n || acquire || count_hit) begin
      frame_error <= !rst_n ? '0 : clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_end) begin
      loop_error <= !rst_n ? '0 : count_hit ? clamped : frame_error;
    end
  end

  // the status field shows the error from the correction's cycle on
  always_ff @(posedge clk) begin
    if (!rst_n || error_pipe[2]) begin
      last_error <= !rst_n ? '0 : frame_error;
    end
  end

endmodule
