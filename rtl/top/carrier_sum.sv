// Sum of one direction's two chains. A capture register beside each chain's
// output pins takes zero while that chain is inactive or its carrier is
// disabled, then the saturating sum, a spare register on the spine and the
// port register follow, 4 cycles from the chain output register to the port.
// The data registers are clock-gated and flushed to zero when both chains
// stop, while the valid strobe stays clocked. Idle cycles of the port carry
// idle_word (status words on fh_tx, zero on ant_tx).
module carrier_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reset_busy,
  input  logic [31:0] data_a,
  input  logic        valid_a,
  input  logic        active_a,
  input  logic        enable_a,
  input  logic [31:0] data_b,
  input  logic        valid_b,
  input  logic        active_b,
  input  logic        enable_b,
  input  logic [31:0] idle_word,
  input  logic        idle_busy,
  output logic        line_busy,
  output logic [31:0] port_data,
  output logic        port_valid
);

  logic        live_a;
  logic        live_b;
  logic [3:0]  live_history;
  logic        pipe_enable;
  logic        port_enable;
  logic        pipe_clk;
  logic        port_clk;
  logic [31:0] capture_a;
  logic [31:0] capture_b;
  logic [31:0] sum;
  logic [31:0] spare;
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [15:0] saturated_i;
  logic [15:0] saturated_q;
  logic        capture_valid;
  logic        sum_valid;
  logic        spare_valid;

  assign live_a = active_a & enable_a;
  assign live_b = active_b & enable_b;

  // valid path, ungated
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_history <= '0;
      capture_valid <= 1'b0;
      sum_valid <= 1'b0;
      spare_valid <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      live_history <= {live_history[2:0], live_a | live_b};
      capture_valid <= (valid_a & enable_a) | (valid_b & enable_b);
      sum_valid <= capture_valid;
      spare_valid <= sum_valid;
      port_valid <= spare_valid;
    end
  end

  assign line_busy = spare_valid;

  // The history keeps the gate open until zeros have reached the port register
  assign pipe_enable = reset_busy | live_a | live_b | (|live_history);
  assign port_enable = pipe_enable | idle_busy;

  tda_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (pipe_clk)
  );

  tda_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (test_mode),
    .gclk        (port_clk)
  );

  // saturating add per rail
  assign sum_i = {capture_a[31], capture_a[31:16]} + {capture_b[31], capture_b[31:16]};
  assign sum_q = {capture_a[15], capture_a[15:0]} + {capture_b[15], capture_b[15:0]};
  assign saturated_i = (sum_i[16] != sum_i[15]) ? {sum_i[16], {15{~sum_i[16]}}} : sum_i[15:0];
  assign saturated_q = (sum_q[16] != sum_q[15]) ? {sum_q[16], {15{~sum_q[16]}}} : sum_q[15:0];

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      capture_a <= '0;
      capture_b <= '0;
      sum <= '0;
      spare <= '0;
    end else begin
      capture_a <= live_a ? data_a : '0;
      capture_b <= live_b ? data_b : '0;
      sum <= {saturated_i, saturated_q};
      spare <= sum;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= spare_valid ? spare : idle_word;
    end
  end

endmodule
