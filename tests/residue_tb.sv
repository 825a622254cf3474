// Random check of the timing error's wrap: frame_residue and pilot_correlator
// against the design plan's formula (Pilot correlator and acquisition):
// e = f - PILOT_CYCLE wrapped into [-(FRAME_LENGTH+1)/2, (FRAME_LENGTH+1)/2),
// f the counter in cycle s, PILOT_CYCLE as held in s+1, FRAME_LENGTH in s+2.
//
// The bench drives the counter, FRAME_LENGTH, PILOT_CYCLE, corrections and
// the fronthaul samples itself. Register writes never change a value at edge
// s+2 of a sample s, as the command timing guarantees. Besides the counter's
// own steps it makes the counter jump to a random value, always together with
// a register write, so that values near 2,097,151 and far above FRAME_LENGTH
// come within reach. A sample whose residues were still being divided (the
// 14 cycles after a write, and after a correction that restarts that
// division, design plan) is counted apart.
// The run fails on any mismatch outside those cycles, and on fewer than 1,000
// checked samples with the counter above FRAME_LENGTH or PILOT_CYCLE above
// FRAME_LENGTH, so that the residues are seen in use.
//
// Usage: iverilog -g2012 -o sim tests/residue_tb.sv rtl/top/frame_residue.sv
//        rtl/top/pilot_correlator.sv && vvp sim +cycles=N +seed=S [+fault=1]
// +fault=1 checks against a wrap that adds or subtracts FRAME_LENGTH + 1 once,
// and must then fail.
`timescale 1ns / 1ps
module residue_tb;

  localparam int WINDOW = 14;

  logic        clk = 0;
  logic        rst_n = 0;
  logic [20:0] count = 0;
  logic [20:0] frame_last = 21'd1151999;
  logic [20:0] pilot_cycle = 21'd400;
  logic        settings_written = 0;
  logic        frame_end;
  logic        correct = 0;
  logic [20:0] corrected;
  logic [20:0] count_residue;
  logic [20:0] pilot_residue;
  logic        sample_valid = 0;
  logic        sample_sign = 0;
  logic        detect;
  logic signed [21:0] timing_error;

  frame_residue dut_residue (
    .clk              (clk),
    .rst_n            (rst_n),
    .count            (count),
    .frame_last       (frame_last),
    .pilot_cycle      (pilot_cycle),
    .settings_written (settings_written),
    .frame_end        (frame_end),
    .correct          (correct),
    .corrected        (corrected),
    .count_residue    (count_residue),
    .pilot_residue    (pilot_residue)
  );

  pilot_correlator dut_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_sign   (sample_sign),
    .frame_count   (count),
    .count_residue (count_residue),
    .pilot_cycle   (pilot_cycle),
    .pilot_residue (pilot_residue),
    .frame_last    (frame_last),
    .threshold     (7'd60),
    .detect        (detect),
    .timing_error  (timing_error)
  );

  // the counter: a correction loads the corrected value, a wrap at FRAME_LENGTH or all ones
  // gives 0, else it counts
  function automatic logic [20:0] correction(input logic [20:0] p, input logic [20:0] l);
    logic [21:0] ahead;
    ahead = {1'b0, p} + 22'd8;
    return (ahead > {1'b0, l}) ? 21'(ahead - {1'b0, l} - 22'd1) : ahead[20:0];
  endfunction

  assign corrected = correction(pilot_cycle, frame_last);
  assign frame_end = ((count == frame_last) | (&count)) & ~correct;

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

  always #5 clk = ~clk;

  int cycles = 2000000;
  int seed = 1;
  bit fault = 0;
  longint cycle = 0;
  longint last_start = -1000;
  longint rp_valid_from = 0;
  longint sample_at [$];
  longint f_of [$];
  longint p_of [$];
  longint l_of [$];
  longint start_of [$];
  int checked = 0;
  int checked_far = 0;
  int window = 0;
  int window_wrong = 0;
  int wrong = 0;
  int jumps = 0;
  int corrections = 0;
  int writes = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%d", fault));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1 rst_n = 1;
  end

  // pending checks: a sample in cycle s is checked in cycle s+4
  always @(negedge clk) begin
    if (rst_n && sample_at.size() > 0 && sample_at[0] + 4 == cycle) begin
      longint expected;
      bit in_window;
      expected = wrapped(f_of[0], p_of[0], l_of[0], fault);
      in_window = start_of[0] + WINDOW > sample_at[0];
      if (in_window) begin
        window++;
        if (timing_error != expected) window_wrong++;
      end else begin
        checked++;
        if (f_of[0] > l_of[0] || p_of[0] > l_of[0]) checked_far++;
        if (timing_error != expected) begin
          wrong++;
          if (wrong <= 10)
            $display("residue_tb: MISMATCH sample %0d: f %0d P %0d L %0d, error %0d, expected %0d",
                     sample_at[0], f_of[0], p_of[0], l_of[0], timing_error, expected);
        end
      end
      void'(sample_at.pop_front());
      void'(f_of.pop_front());
      void'(p_of.pop_front());
      void'(l_of.pop_front());
      void'(start_of.pop_front());
    end
  end

  // The values of cycle c are known at its start; events drive the next edge
  longint p_at [$];
  always @(posedge clk) begin
    bit write_now;
    bit sample_next;
    if (rst_n) begin
      cycle <= cycle + 1;
      // sample s: record f now, P in s+1 and L in s+2 (no change at edge s+2)
      if (sample_valid) begin
        sample_at.push_back(cycle);
        f_of.push_back(count);
        p_of.push_back(-1);
        l_of.push_back(-1);
        start_of.push_back(last_start);
      end
      foreach (sample_at[i]) begin
        if (sample_at[i] + 1 == cycle) begin
          p_of[i] = pilot_cycle;
          if (last_start > start_of[i]) start_of[i] = last_start;
        end
        if (sample_at[i] + 2 == cycle) l_of[i] = frame_last;
      end
      // next edge: counter
      count <= correct ? corrected : frame_end ? 21'd0 : count + 21'd1;
      settings_written <= 1'b0;
      correct <= 1'b0;
      sample_next = ((cycle + 1) % 5) == 0;
      sample_valid <= sample_next;
      sample_sign <= $urandom;
      // a register change at edge e = cycle+1 is barred where e = s+2 of a sample s
      write_now = ($urandom % 150 == 0) && ((cycle + 1) % 5 != 2) && !correct && cycle > 5;
      if (write_now) begin
        writes++;
        if ($urandom % 2) frame_last <= random_value(999);
        else pilot_cycle <= random_value(0);
        settings_written <= 1'b1;
        last_start <= cycle + 1;
        rp_valid_from <= cycle + 1 + WINDOW;
        if ($urandom % 8 == 0) begin
          jumps++;
          count <= ($urandom % 3 == 0) ? 21'h1FFFFF - 21'($urandom % 3000) : 21'($urandom);
        end
      end else if ($urandom % 500 == 0 && !settings_written && !correct) begin
        corrections++;
        correct <= 1'b1;
        // The corrected counter's residue comes from PILOT_CYCLE's, which is stale only while a
        // write's division runs. The correction restarts that division.
        if (rp_valid_from > cycle + 1) begin
          last_start <= cycle + 1;
          rp_valid_from <= cycle + 1 + WINDOW;
        end
      end
      if (cycle == cycles) begin
        $display("residue_tb: %0d cycles, %0d writes, %0d jumps, %0d corrections", cycles, writes, jumps, corrections);
        $display("residue_tb: %0d samples checked, %0d of them with the counter or PILOT_CYCLE above FRAME_LENGTH, %0d wrong",
                 checked, checked_far, wrong);
        $display("residue_tb: %0d samples within %0d cycles of a write or correction, %0d of them wrong (not judged)",
                 window, WINDOW, window_wrong);
        if (wrong == 0 && checked_far >= 1000) $display("residue_tb: PASS");
        else $display("residue_tb: FAIL");
        $finish;
      end
    end
  end

endmodule
