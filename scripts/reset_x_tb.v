// Four-state reset check of the synthesized block
`timescale 1ns/10ps
module reset_x_tb;
  localparam integer RESET_CYCLES = 16;
  localparam integer RUN_CYCLES = 600;
  localparam integer FIRST_CHECKED = RESET_CYCLES + 4;
  localparam integer OUTPUTS = 7;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [31:0] fh_rx_data = 32'd0;
  reg fh_rx_valid = 1'b0;
  reg [31:0] ant_rx_data = 32'd0;
  reg ant_rx_valid = 1'b0;
  wire [31:0] fh_tx_data;
  wire fh_tx_valid;
  wire [31:0] ant_tx_data;
  wire ant_tx_valid;
  wire [15:0] vcxo_word;
  wire vcxo_update;
  wire [7:0] scan_out;

  always #4.34 clk = ~clk;

  tarn_tda dut (
    .clk(clk),
    .rst_n(rst_n),
    .fh_rx_data(fh_rx_data),
    .fh_rx_valid(fh_rx_valid),
    .fh_tx_data(fh_tx_data),
    .fh_tx_valid(fh_tx_valid),
    .ant_rx_data(ant_rx_data),
    .ant_rx_valid(ant_rx_valid),
    .ant_tx_data(ant_tx_data),
    .ant_tx_valid(ant_tx_valid),
    .vcxo_word(vcxo_word),
    .vcxo_update(vcxo_update),
    .strap_unit_id(4'd3),
    .strap_carrier_en(2'b01),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  reg [8*24-1:0] name [0:OUTPUTS-1];
  reg unknown [0:OUTPUTS-1];
  integer errors [0:OUTPUTS-1];
  integer first_error [0:OUTPUTS-1];
  integer last_unknown [0:OUTPUTS-1];
  integer cycle, index, failed, seed;
  integer fh_samples = 0;
  integer ant_samples = 0;
  reg with_reset;

  // Cycle k follows edge k. Edges 1 to 16 sample rst_n low, so edge E = 17 is the first high one
  // and every output must be known from cycle E+3 on.
  initial begin
    with_reset = !$test$plusargs("no_reset");
    name[0] = "fh_tx_valid";
    name[1] = "ant_tx_valid";
    name[2] = "vcxo_update";
    name[3] = "vcxo_word";
    name[4] = "fh_tx_data idle";
    name[5] = "ant_tx_data idle";
    name[6] = "tx_data in samples";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      errors[index] = 0;
      first_error[index] = -1;
      last_unknown[index] = 0;
    end
    seed = 7;
    rst_n = with_reset ? 1'b0 : 1'b1;

    for (cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #1;
      unknown[0] = ^fh_tx_valid === 1'bx;
      unknown[1] = ^ant_tx_valid === 1'bx;
      unknown[2] = ^vcxo_update === 1'bx;
      unknown[3] = ^vcxo_word === 1'bx;
      unknown[4] = fh_tx_valid !== 1'b1 && ^fh_tx_data === 1'bx;
      unknown[5] = ant_tx_valid !== 1'b1 && ^ant_tx_data === 1'bx;
      unknown[6] = (fh_tx_valid === 1'b1 && ^fh_tx_data === 1'bx) || (ant_tx_valid === 1'b1 && ^ant_tx_data === 1'bx);
      if (cycle >= FIRST_CHECKED) begin
        fh_samples = fh_samples + (fh_tx_valid === 1'b1);
        ant_samples = ant_samples + (ant_tx_valid === 1'b1);
      end
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown[index]) begin
          last_unknown[index] = cycle;
          if (cycle >= FIRST_CHECKED) begin
            errors[index] = errors[index] + 1;
            if (first_error[index] < 0)
              first_error[index] = cycle;
          end
        end
      end

      // inputs for the next edge: reset, then an idle fronthaul and an antenna sample every 5 cycles
      @(negedge clk);
      if (cycle + 1 > RESET_CYCLES)
        rst_n = 1'b1;
      ant_rx_valid = cycle + 1 > RESET_CYCLES + 2 && (cycle + 1) % 5 == 0;
      ant_rx_data = ant_rx_valid ? $random(seed) : 32'd0;
    end

    failed = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (errors[index] == 0)
        $display("%0s  PASS  last unknown in cycle %0d", name[index], last_unknown[index]);
      else begin
        $display("%0s  FAIL  X or Z in %0d cycles from cycle %0d", name[index], errors[index], first_error[index]);
        failed = 1;
      end
    end
    // Both buses strobe every 5 cycles from reset, so a quiet bus means the run checked nothing.
    if (fh_samples < RUN_CYCLES / 6 || ant_samples < RUN_CYCLES / 6) begin
      $display("strobes  FAIL  %0d on fh_tx, %0d on ant_tx", fh_samples, ant_samples);
      failed = 1;
    end
    else
      $display("strobes  PASS  %0d on fh_tx, %0d on ant_tx", fh_samples, ant_samples);
    $display("checked cycles %0d to %0d, reset %0s", FIRST_CHECKED, RESET_CYCLES + RUN_CYCLES, with_reset ? "applied" : "not applied");
    if (failed)
      $display("RESET_X FAIL");
    else
      $display("RESET_X PASS");
    $finish;
  end
endmodule
