// Random check of the timing error's wrap: frame_residue and pilot_correlator
// against the design plan's formula (Pilot correlator and acquisition):
// e = f - PILOT_CYCLE wrapped into [-(FRAME_LENGTH+1)/2, (FRAME_LENGTH+1)/2),
// f the counter in cycle s, PILOT_CYCLE as held in s+1, FRAME_LENGTH in s+2.
//
// The bench plays the parser, the register bank and the frame timer. A
// FRAME_LENGTH or PILOT_CYCLE packet shows its value at W2, W3 follows one to
// four cycles later, never in a sample's cycle, and the write lands at t+2
// unless the packet fails. A length write may also make the counter jump at
// edge t to a random value, so that values near 2,097,151 and far above
// FRAME_LENGTH come within reach. A correction falls anywhere, announced three cycles ahead as the
// acquisition does. Every sample is judged, those within 15 cycles after a
// write or a correction included, except those in the 7 cycles up to a
// correction, whose detections the acquisition ignores.
// The run fails on any mismatch, and on fewer than 1,000 samples with the
// counter or PILOT_CYCLE above FRAME_LENGTH or fewer than 200 such samples
// within 15 cycles of a write, so that the residues are seen in use.
//
// Usage: iverilog -g2012 -o sim tests/residue_tb.sv rtl/top/frame_residue.sv
//        rtl/top/pilot_correlator.sv && vvp sim +cycles=N +seed=S [+fault=1]
// +fault=1 checks against a wrap that adds or subtracts FRAME_LENGTH + 1 once,
// and must then fail.
`timescale 1ns / 1ps
module residue_tb;

  localparam int NEAR = 15;
  localparam int PERIOD = 5;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [20:0] count = 0;
  logic [20:0] count_next;
  logic [20:0] frame_last = 21'd1151999;
  logic [20:0] pilot_cycle = 21'd400;
  logic [20:0] corrected = 21'd408;
  logic        settings_written = 0;
  logic        frame_end;
  logic        correct = 0;
  logic [2:0]  correction_pipe = 0;
  logic        correction_soon;
  logic        setting_take = 0;
  logic        setting_wait;
  logic        setting_length = 0;
  logic [20:0] setting_value = 0;
  logic        setting_start = 0;
  logic [20:0] count_residue;
  logic [20:0] pilot_residue;
  logic [20:0] residue_last;
  logic        sample_valid = 0;
  logic        sample_sign = 0;
  logic        detect;
  logic signed [21:0] timing_error;

  frame_residue dut_residue (
    .clk              (clk),
    .rst_n            (rst_n),
    .count_next       (count_next),
    .corrected        (corrected),
    .correct          (correct),
    .correction_soon  (correction_soon),
    .frame_end        (frame_end),
    .frame_last       (frame_last),
    .pilot_cycle      (pilot_cycle),
    .settings_written (settings_written),
    .setting_take     (setting_take),
    .setting_wait     (setting_wait),
    .setting_length   (setting_length),
    .setting_value    (setting_value),
    .setting_start    (setting_start),
    .count_residue    (count_residue),
    .pilot_residue    (pilot_residue),
    .residue_last     (residue_last)
  );

  pilot_correlator dut_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_sign   (sample_sign),
    .count_residue (count_residue),
    .pilot_residue (pilot_residue),
    .residue_last  (residue_last),
    .threshold     (7'd60),
    .detect        (detect),
    .timing_error  (timing_error)
  );

  function automatic logic [20:0] correction(input logic [20:0] p, input logic [20:0] l);
    logic [21:0] ahead;
    ahead = {1'b0, p} + 22'd8;
    return (ahead > {1'b0, l}) ? 21'(ahead - {1'b0, l} - 22'd1) : ahead[20:0];
  endfunction

  function automatic longint wrapped(input longint f, input longint p, input longint l, input bit once);
    longint m, d;
    m = l + 1;
    d = f - p;
    if (once) begin
      if (2 * d >= m) d = d - m;
      else if (2 * d < -m) d = d + m;
      return d;
    end
    d = d % m;
    if (d < 0) d = d + m;
    return (2 * d < m) ? d : d - m;
  endfunction

  function automatic logic [20:0] random_value(input int unsigned low);
    int unsigned kind;
    kind = $urandom % 10;
    if (kind < 5) return 21'(low + $urandom % 3000);
    if (kind < 8) return 21'(low + $urandom % 100000);
    return 21'(low + $urandom % ((1 << 21) - low));
  endfunction

  int          packet = 0;

  // counter
  // Some jumps land on FRAME_LENGTH or all ones, so that a boundary falls in W3's cycle
  function automatic logic [20:0] jump_target();
    int unsigned kind;
    kind = $urandom % 8;
    if (kind == 0) return frame_last;
    if (kind == 1) return 21'h1FFFFF;
    if (kind < 4) return 21'h1FFFFF - 21'($urandom % 3000);
    return 21'($urandom);
  endfunction

  logic        jump = 0;
  logic [20:0] jump_value = 0;
  assign frame_end = ((count == frame_last) | (&count)) & ~correct;
  assign correction_soon = |correction_pipe;
  assign setting_wait = setting_take | (packet != 0);
  assign count_next = jump ? jump_value : correct ? corrected : frame_end ? 21'd0 : count + 21'd1;

  always #5 clk = ~clk;

  int cycles = 2000000;
  int seed = 1;
  bit fault = 0;
  longint cycle = 0;
  longint last_event = -1000;
  longint sample_at [$];
  longint f_of [$];
  longint p_of [$];
  longint l_of [$];
  longint event_of [$];
  longint correction_at [$];
  int checked = 0;
  int ignored = 0;
  int checked_far = 0;
  int near = 0;
  int near_far = 0;
  int wrong = 0;
  int jumps = 0;
  int corrections = 0;
  int writes = 0;
  int failed_writes = 0;

  // packet state: 0 none, 1 W2 shown, 2 W3 at the next edge
  int          wait_w3 = 0;
  int          packet_wait;
  bit          packet_length;
  longint      last_w3 = -100;
  bit          packet_lands = 0;
  bit          packet_jumps = 0;
  logic [20:0] packet_value = 0;
  longint      land_at = -1;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%d", fault));
    void'($urandom(seed));
    repeat (20) @(posedge clk);
    #1 rst_n = 1;
  end

  // a sample in cycle s is judged in cycle s+4
  always @(negedge clk) begin
    if (rst_n && sample_at.size() > 0 && sample_at[0] + 4 == cycle) begin
      longint expected;
      bit far;
      bit is_near;
      expected = wrapped(f_of[0], p_of[0], l_of[0], fault);
      far = f_of[0] > l_of[0] || p_of[0] > l_of[0];
      is_near = event_of[0] + NEAR >= sample_at[0];
      while (correction_at.size() > 0 && correction_at[0] < sample_at[0]) void'(correction_at.pop_front());
      if (correction_at.size() > 0 && correction_at[0] <= sample_at[0] + 6) begin
        ignored++;
      end else begin
      checked++;
      if (far) checked_far++;
      if (is_near) near++;
      if (is_near && far) near_far++;
      if (timing_error != expected) begin
        wrong++;
        if (wrong <= 10)
          $display("residue_tb: MISMATCH sample %0d: f %0d P %0d L %0d, last write or correction %0d, error %0d, expected %0d",
                   sample_at[0], f_of[0], p_of[0], l_of[0], event_of[0], timing_error, expected);
      end
      end
      void'(sample_at.pop_front());
      void'(f_of.pop_front());
      void'(p_of.pop_front());
      void'(l_of.pop_front());
      void'(event_of.pop_front());
    end
  end

  // The values of cycle c are known at its start; the bench drives the next edge
  always @(posedge clk) begin
    bit next_sample;
    if (rst_n) begin
      cycle <= cycle + 1;
      if (sample_valid) begin
        sample_at.push_back(cycle);
        f_of.push_back(count);
        p_of.push_back(-1);
        l_of.push_back(-1);
        event_of.push_back(last_event);
      end
      foreach (sample_at[i]) begin
        if (sample_at[i] + 1 == cycle) p_of[i] = pilot_cycle;
        if (sample_at[i] + 2 == cycle) l_of[i] = frame_last;
      end

      // counter and registers
      count <= count_next;
      if (settings_written) corrected <= correction(pilot_cycle, frame_last);
      settings_written <= 1'b0;
      jump <= 1'b0;
      correct <= correction_pipe[2];
      correction_pipe <= {correction_pipe[1:0], 1'b0};
      if (correction_pipe[2]) last_event <= cycle + 1;
      setting_take <= 1'b0;
      setting_start <= 1'b0;
      if (land_at == cycle + 1) begin
        if (setting_length) frame_last <= (packet_value < 21'd999) ? 21'd999 : packet_value;
        else pilot_cycle <= packet_value;
        settings_written <= 1'b1;
        last_event <= cycle + 1;
      end

      next_sample = ((cycle + 1) % PERIOD) == 0;
      sample_valid <= next_sample;
      sample_sign <= $urandom;

      // packets: W2 shows the value, W3 comes in a later idle cycle
      // A jump sets the counter of cycle t, the edge before W3's, so that the counter's value of
      // cycle t+1 is one above it, as when the counter counts.
      if (packet == 0 && !next_sample && cycle + 1 >= last_w3 + 3 && $urandom % 120 == 0) begin
        packet_wait = $urandom % 4;
        setting_take <= 1'b1;
        packet_length = $urandom % 2;
        setting_length <= packet_length;
        packet_value = ($urandom % 16 == 0) ? 21'($urandom % 999) : random_value(($urandom % 2) ? 999 : 0);
        setting_value <= packet_value;
        packet_lands = ($urandom % 8 != 0);
        packet_jumps = ($urandom % 6 == 0);
        // W3 right after W2 when it can
        if (packet_wait == 0 && (cycle + 2) % PERIOD != 0) begin
          packet <= 2;
          if (packet_lands && packet_jumps && packet_length && correction_pipe == 0 && !correct) begin
            jumps++;
            jump <= 1'b1;
            jump_value <= jump_target();
          end
        end else begin
          packet <= 1;
          wait_w3 <= packet_wait;
        end
      end else if (packet == 1) begin
        if (wait_w3 > 0) begin
          wait_w3 <= wait_w3 - 1;
        end else if ((cycle + 2) % PERIOD != 0) begin
          packet <= 2;
          if (packet_lands && packet_jumps && setting_length && correction_pipe == 0 && !correct) begin
            jumps++;
            jump <= 1'b1;
            jump_value <= jump_target();
          end
        end
      end else if (packet == 2) begin
        packet <= 0;
        setting_start <= 1'b1;
        last_w3 <= cycle + 1;
        if (packet_lands) begin
          writes++;
          land_at <= cycle + 3;
        end else begin
          failed_writes++;
        end
      end

      // corrections, announced three edges ahead and never with a jump
      if ($urandom % 400 == 0 && !jump) begin
        corrections++;
        correction_pipe[0] <= 1'b1;
        correction_at.push_back(cycle + 4);
      end

      if (cycle == cycles) begin
        $display("residue_tb: %0d cycles, %0d writes, %0d failed packets, %0d jumps, %0d corrections",
                 cycles, writes, failed_writes, jumps, corrections);
        $display("residue_tb: %0d samples checked, %0d of them with the counter or PILOT_CYCLE above FRAME_LENGTH, %0d wrong",
                 checked, checked_far, wrong);
        $display("residue_tb: %0d samples in the 7 cycles up to a correction, ignored by the acquisition and not judged", ignored);
        $display("residue_tb: %0d samples within %0d cycles after a write or correction, %0d of them above FRAME_LENGTH",
                 near, NEAR, near_far);
        if (wrong == 0 && checked_far >= 1000 && near_far >= 200) $display("residue_tb: PASS");
        else $display("residue_tb: FAIL");
        $finish;
      end
    end
  end

endmodule
