// CORDIC rotator folded by four, one complex sample every five cycles.
// A sample and its angle are taken in a cycle with load_q set, one cycle after load_next:
// bits 31:12 of the angle are read as a signed fraction of a turn, and a quarter-turn swap
// folds the vector into the right half-plane. Four stages then hold the sample for five
// cycles each and apply four micro-rotations to it, one a cycle, with a shared adder per
// rail. The result is rounded back to 16 bits with saturation, so sample_out holds the
// rotated sample from 21 to 25 cycles after the one in which it was taken.
module cordic_rotator #(
  parameter bit NEGATE_ANGLE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        load_next,
  input  logic [31:0] phase,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out
);

  localparam int W = 20;
  localparam int QUARTER = 1 << 18;
  localparam int ANGLE_TABLE [16] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  // Width of z that a stage loads, from the range that z can reach after the previous
  // stage's last micro-rotation. The ranges shrink, so the loaded width covers the stage.
  function automatic int z_width(input int stage);
    longint low;
    longint high;
    longint angle_step;
    int bits;
    low = -longint'(QUARTER);
    high = longint'(QUARTER) - 1;
    for (int i = 0; i < 4 * stage; i++) begin
      angle_step = longint'(ANGLE_TABLE[i]);
      low = (low + angle_step < -angle_step) ? low + angle_step : -angle_step;
      high = (high - angle_step > angle_step - 1) ? high - angle_step : angle_step - 1;
    end
    bits = 1;
    while (low < -(longint'(1) <<< (bits - 1)) || high > (longint'(1) <<< (bits - 1)) - 1) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  function automatic logic signed [15:0] round_saturate(input logic signed [W-1:0] value);
    logic signed [W:0] rounded;
    rounded = (W + 1)'(value) + 21'sd4;
    rounded = rounded >>> 3;
    if (rounded > 21'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -21'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // Step sequence: load, then micro-rotations 0 to 3 of every stage
  logic       load_q;
  logic [1:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= 1'b0;
      step <= '0;
    end else begin
      load_q <= load_next;
      step <= load_q ? 2'd0 : step + 2'd1;
    end
  end

  // Angle and quadrant
  logic [19:0] angle;
  logic signed [W-1:0] x_in;
  logic signed [W-1:0] y_in;
  logic signed [W-1:0] x_fold;
  logic signed [W-1:0] y_fold;
  logic signed [W-1:0] z_fold;

  // The negated angle is ~phase + 1, and bits 31:12 of that take the carry out of the
  // low 12 bits only when they are all zero.
  if (NEGATE_ANGLE) begin : gen_negate
    assign angle = ~phase[31:12] + 20'(phase[11:0] == 12'd0);
  end else begin : gen_direct
    assign angle = phase[31:12];
  end

  assign x_in = W'($signed(sample_in[31:16])) <<< 2;
  assign y_in = W'($signed(sample_in[15:0])) <<< 2;

  always_comb begin
    case (angle[19:18])
      2'b01: begin
        x_fold = -y_in;
        y_fold = x_in;
        z_fold = $signed(angle) - W'(QUARTER);
      end
      2'b10: begin
        x_fold = y_in;
        y_fold = -x_in;
        z_fold = $signed(angle) + W'(QUARTER);
      end
      default: begin
        x_fold = x_in;
        y_fold = y_in;
        z_fold = $signed(angle);
      end
    endcase
  end

  // Stages
  logic signed [W-1:0] x_stage [5];
  logic signed [W-1:0] y_stage [5];
  logic signed [W-1:0] z_stage [5];

  assign x_stage[0] = x_fold;
  assign y_stage[0] = y_fold;
  assign z_stage[0] = z_fold;

  for (genvar k = 0; k < 4; k++) begin : gen_stage
    localparam int ZW = z_width(k);
    logic signed [W-1:0] x_q;
    logic signed [W-1:0] y_q;
    logic signed [ZW-1:0] z_q;
    logic rotate_positive;
    logic rotate_negative;
    logic signed [W-1:0] x_shifted;
    logic signed [W-1:0] y_shifted;
    logic signed [W-1:0] x_next;
    logic signed [W-1:0] y_next;
    logic signed [ZW-1:0] angle_step;
    logic signed [ZW-1:0] z_next;

    assign rotate_positive = ~z_q[ZW-1];
    assign rotate_negative = z_q[ZW-1];
    assign x_shifted = (x_q >>> (4 * k)) >>> step;
    assign y_shifted = (y_q >>> (4 * k)) >>> step;
    assign x_next = x_q + (y_shifted ^ {W{rotate_positive}}) + W'(rotate_positive);
    assign y_next = y_q + (x_shifted ^ {W{rotate_negative}}) + W'(rotate_negative);
    assign angle_step = ZW'(ANGLE_TABLE[4 * k + int'(step)]);
    assign z_next = z_q + (angle_step ^ {ZW{rotate_positive}}) + ZW'(rotate_positive);

    always_ff @(posedge clk) begin
      if (rst) begin
        x_q <= '0;
        y_q <= '0;
        z_q <= '0;
      end else if (load_q) begin
        x_q <= x_stage[k];
        y_q <= y_stage[k];
        z_q <= z_stage[k][ZW-1:0];
      end else begin
        x_q <= x_next;
        y_q <= y_next;
        z_q <= z_next;
      end
    end

    assign x_stage[k + 1] = x_q;
    assign y_stage[k + 1] = y_q;
    assign z_stage[k + 1] = W'(z_q);
  end

  // Output rounding. Reset acts through the enable, so that the enable can become a clock
  // gate.
  always_ff @(posedge clk) begin
    if (rst || load_q) begin
      sample_out[31:16] <= rst ? '0 : round_saturate(x_stage[4]);
      sample_out[15:0] <= rst ? '0 : round_saturate(y_stage[4]);
    end
  end

endmodule
