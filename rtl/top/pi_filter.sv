// PI loop filter and the VCXO steering word port register. A loop update
// runs 4 stages from the boundary: partial products of the gains by the
// error, the clamped integrator, the clamped word, then the port register
// with its one-cycle update strobe. A VCXO_WORD write sets the word at the
// next edge, clears the integrator and wins over a loop update.
module pi_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               loop_start,
  input  logic signed [11:0] loop_error,
  input  logic [7:0]         gain_kp,
  input  logic [7:0]         gain_ki,
  input  logic               word_write,
  input  logic [15:0]        word_data,
  output logic [15:0]        vcxo_word,
  output logic               vcxo_update
);

  localparam logic signed [24:0] INTEGRATOR_MAX = 25'sd8388607;
  localparam logic signed [24:0] INTEGRATOR_MIN = -25'sd8388608;

  logic signed [16:0] kp_low;
  logic signed [16:0] kp_high;
  logic signed [16:0] ki_low;
  logic signed [16:0] ki_high;
  logic signed [20:0] kp_product;
  logic signed [20:0] ki_product;
  logic signed [20:0] kp_term;
  logic signed [23:0] integrator;
  logic signed [24:0] integrator_sum;
  logic signed [24:0] control;
  logic signed [18:0] control_shifted;
  logic signed [19:0] steer;
  logic [15:0]        word_next;
  logic               start_1;
  logic               start_2;
  logic               start_3;

  // Each stage loads only in its turn of an update, so that its enable becomes a clock gate.
  // A reset still loads every stage, so that none is unknown after it.

  // stage 1: gain nibbles times the error
  always_ff @(posedge clk) begin
    if (!rst_n || loop_start) begin
      kp_low <= $signed({1'b0, gain_kp[3:0]}) * loop_error;
      kp_high <= $signed({1'b0, gain_kp[7:4]}) * loop_error;
      ki_low <= $signed({1'b0, gain_ki[3:0]}) * loop_error;
      ki_high <= $signed({1'b0, gain_ki[7:4]}) * loop_error;
    end
  end

  // stage 2: integrator
  assign ki_product = 21'(ki_low) + (21'(ki_high) <<< 4);
  assign kp_product = 21'(kp_low) + (21'(kp_high) <<< 4);
  assign integrator_sum = 25'(integrator) + 25'(ki_product);

  always_ff @(posedge clk) begin
    if (!rst_n || start_1) begin
      kp_term <= kp_product;
    end
  end

  // stage 3: word
  assign control = 25'(kp_term) + 25'(integrator);
  assign control_shifted = 19'(control >>> 6);
  assign steer = 20'sd32768 - 20'(control_shifted);

  always_ff @(posedge clk) begin
    if (!rst_n || start_2) begin
      if (steer < 20'sd0) begin
        word_next <= 16'd0;
      end else if (steer > 20'sd65535) begin
        word_next <= 16'hFFFF;
      end else begin
        word_next <= steer[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      start_3 <= 1'b0;
      vcxo_update <= 1'b0;
    end else begin
      start_1 <= loop_start;
      start_2 <= start_1;
      start_3 <= start_2;
      vcxo_update <= word_write | start_3;
    end
  end

  // integrator and port register, with the reset acting through the enable
  always_ff @(posedge clk) begin
    if (!rst_n || word_write || start_1) begin
      if (!rst_n || word_write) begin
        integrator <= '0;
      end else if (integrator_sum > INTEGRATOR_MAX) begin
        integrator <= INTEGRATOR_MAX[23:0];
      end else if (integrator_sum < INTEGRATOR_MIN) begin
        integrator <= INTEGRATOR_MIN[23:0];
      end else begin
        integrator <= integrator_sum[23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || word_write || start_3) begin
      if (!rst_n) begin
        vcxo_word <= 16'h8000;
      end else if (word_write) begin
        vcxo_word <= word_data;
      end else begin
        vcxo_word <= word_next;
      end
    end
  end

endmodule
