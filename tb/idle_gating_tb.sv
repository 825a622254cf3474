// Idle clock gating of tarn_tda on the RTL: the scenario testbench, with checks on the gated clocks inside it
`timescale 1ns/1ps

module idle_gating_tb;

  tarn_tda_tb bench ();

  // A gate may stay open this many cycles after its last cause (design plan, Clocking and power)
  localparam int MARGIN = 8;
  localparam int HISTORY = 64;
  localparam int JUDGE_LAG = MARGIN + 1;

  localparam int DL0 = 0;
  localparam int DL1 = 1;
  localparam int UL0 = 2;
  localparam int UL1 = 3;

  // gate numbers
  localparam int ROOT = 0;        // 0 to 3, one per chain
  localparam int DISTRIBUTION = 4; // 4 to 7, one per chain
  localparam int ANTENNA = 8;
  localparam int DOWN_PIPE = 9;
  localparam int DOWN_PORT = 10;
  localparam int UP_PIPE = 11;
  localparam int UP_PORT = 12;
  localparam int GATES = 13;

  string gate_name [GATES] = '{"u_chain_dl0 datapath", "u_chain_dl1 datapath", "u_chain_ul0 datapath",
                               "u_chain_ul1 datapath", "dl0 distribution", "dl1 distribution",
                               "ul0 distribution", "ul1 distribution", "antenna data register",
                               "downlink sum", "ant_tx port data", "uplink sum", "fh_tx port data"};

  // Edges of each gated clock since the last look
  int edges [GATES];

  always @(posedge bench.dut.u_chain_dl0.gclk) edges[ROOT + DL0]++;
  always @(posedge bench.dut.u_chain_dl1.gclk) edges[ROOT + DL1]++;
  always @(posedge bench.dut.u_chain_ul0.gclk) edges[ROOT + UL0]++;
  always @(posedge bench.dut.u_chain_ul1.gclk) edges[ROOT + UL1]++;
  always @(posedge bench.dut.g_distribution[0].u_distribution.stage_clk) edges[DISTRIBUTION + DL0]++;
  always @(posedge bench.dut.g_distribution[1].u_distribution.stage_clk) edges[DISTRIBUTION + DL1]++;
  always @(posedge bench.dut.g_distribution[2].u_distribution.stage_clk) edges[DISTRIBUTION + UL0]++;
  always @(posedge bench.dut.g_distribution[3].u_distribution.stage_clk) edges[DISTRIBUTION + UL1]++;
  always @(posedge bench.dut.u_port_stage.ant_clk) edges[ANTENNA]++;
  always @(posedge bench.dut.u_downlink_sum.pipe_clk) edges[DOWN_PIPE]++;
  always @(posedge bench.dut.u_downlink_sum.port_clk) edges[DOWN_PORT]++;
  always @(posedge bench.dut.u_uplink_sum.pipe_clk) edges[UP_PIPE]++;
  always @(posedge bench.dut.u_uplink_sum.port_clk) edges[UP_PORT]++;

  // What each cycle held, kept for a window either side of the judged cycle
  bit pulse [HISTORY][GATES];
  bit in_reset [HISTORY];
  bit active [HISTORY][4];
  bit strobe [HISTORY][4];
  bit access [HISTORY][4];
  bit answering [HISTORY];

  int cycle;
  int failures;
  int judged_closed [GATES];
  int pulses_seen [GATES];

  initial begin
    cycle = -1;
    failures = 0;
    for (int g = 0; g < GATES; g++) begin
      edges[g] = 0;
      judged_closed[g] = 0;
      pulses_seen[g] = 0;
    end
  end

  always @(posedge bench.clk) cycle++;

  function automatic int slot(input int number);
    return ((number % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic bit any_reset(input int first, input int last);
    for (int k = first; k <= last; k++)
      if (in_reset[slot(k)]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit any_active(input int chain, input int first, input int last);
    for (int k = first; k <= last; k++)
      if (active[slot(k)][chain]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit any_strobe(input int chain, input int first, input int last);
    for (int k = first; k <= last; k++)
      if (strobe[slot(k)][chain]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit any_access(input int chain, input int first, input int last);
    for (int k = first; k <= last; k++)
      if (access[slot(k)][chain]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit any_answer(input int first, input int last);
    for (int k = first; k <= last; k++)
      if (answering[slot(k)]) return 1'b1;
    return 1'b0;
  endfunction

  // Whether the specification lets gate g run at the edge that ends cycle j
  function automatic bit allowed(input int g, input int j);
    bit reset_near;
    reset_near = any_reset(j - MARGIN, j);
    if (g < DISTRIBUTION)
      return reset_near || active[slot(j)][g - ROOT];
    if (g < ANTENNA)
      return reset_near || any_access(g - DISTRIBUTION, j - MARGIN, j + MARGIN);
    case (g)
      ANTENNA:
        return reset_near || active[slot(j)][UL0] || active[slot(j)][UL1]
               || any_strobe(UL0, j - MARGIN, j + MARGIN) || any_strobe(UL1, j - MARGIN, j + MARGIN);
      DOWN_PIPE, DOWN_PORT:
        return reset_near || any_active(DL0, j - MARGIN, j) || any_active(DL1, j - MARGIN, j);
      UP_PIPE:
        return reset_near || any_active(UL0, j - MARGIN, j) || any_active(UL1, j - MARGIN, j);
      UP_PORT:
        return reset_near || any_active(UL0, j - MARGIN, j) || any_active(UL1, j - MARGIN, j)
               || any_answer(j - MARGIN, j);
      default:
        return 1'b1;
    endcase
  endfunction

  // Each cycle: record it, then judge the cycle JUDGE_LAG back, whose window has passed
  always @(negedge bench.clk) begin
    int here;
    int judged;
    if (cycle >= 0) begin
      here = slot(cycle);

      // edges seen since the last look ended the previous cycle
      for (int g = 0; g < GATES; g++) begin
        pulse[slot(cycle - 1)][g] = (edges[g] != 0);
        edges[g] = 0;
      end

      in_reset[here] = (bench.rst_n == 1'b0);
      answering[here] = (bench.answer_queue.size() > 0) || (bench.answer_word != 0);
      for (int c = 0; c < 4; c++) begin
        active[here][c] = (bench.dut.chain_active[c] == 1'b1);
        strobe[here][c] = (bench.dut.sw_strobe[c] == 1'b1);
        access[here][c] = strobe[here][c] || (bench.dut.cfg_wr[c] == 1'b1) || (bench.dut.cfg_rd[c] == 1'b1);
      end

      judged = cycle - JUDGE_LAG;
      if (judged >= MARGIN && judged >= bench.judge_from) begin
        for (int g = 0; g < GATES; g++) begin
          if (pulse[slot(judged)][g]) pulses_seen[g]++;
          if (!allowed(g, judged)) begin
            judged_closed[g]++;
            if (pulse[slot(judged)][g]) begin
              failures++;
              if (failures <= 10)
                $display("ERROR cycle %0d: %s clock runs where the specification has it stopped",
                         judged, gate_name[g]);
            end
          end
        end
      end
    end
  end

  final begin
    for (int g = 0; g < GATES; g++)
      $display("GATE %s: %0d edges, %0d cycles judged closed", gate_name[g], pulses_seen[g], judged_closed[g]);
    if (failures == 0) $display("GATING PASS");
    else $display("GATING FAIL (%0d edges where a gate should be closed)", failures);
  end

endmodule
