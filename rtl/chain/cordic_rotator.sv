// Pipelined CORDIC rotator, one complex sample per cycle.
// The first stage takes bits 31:12 of the angle as a signed fraction of a turn
// and folds it into the right half-plane with a quarter-turn swap. Sixteen
// micro-rotations follow, one register each, and the last stage rounds the
// 20-bit rails back to 16 bits with saturation. The last TAIL_STAGES registers
// load only when tail_load is 1, which stretches the latency in steps of the
// sample period without extra registers.
module cordic_rotator #(
  parameter bit NEGATE_ANGLE = 1'b0,
  parameter int TAIL_STAGES = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tail_load,
  input  logic [31:0] phase,
  input  logic [31:0] sample_in,
  output logic [31:0] sample_out
);

  localparam int STAGES = 18;
  localparam int W = 20;
  localparam int QUARTER = 1 << 18;
  localparam int ANGLE_TABLE [16] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  // Width of z after micro-rotation `step`, from the range that z can reach.
  // After micro-rotation 14 only the sign is needed.
  function automatic int z_width(input int step);
    longint low;
    longint high;
    longint angle_step;
    int bits;
    low = -longint'(QUARTER);
    high = longint'(QUARTER) - 1;
    for (int i = 0; i <= step; i++) begin
      angle_step = longint'(ANGLE_TABLE[i]);
      low = (low + angle_step < -angle_step) ? low + angle_step : -angle_step;
      high = (high - angle_step > angle_step - 1) ? high - angle_step : angle_step - 1;
    end
    bits = 1;
    while (low < -(longint'(1) <<< (bits - 1)) || high > (longint'(1) <<< (bits - 1)) - 1) begin
      bits = bits + 1;
    end
    if (step == 14) begin
      bits = 1;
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

  function automatic logic stage_enable(input int stage, input logic load);
    return (stage < STAGES - TAIL_STAGES) ? 1'b1 : load;
  endfunction

  logic signed [W-1:0] x_stage [17];
  logic signed [W-1:0] y_stage [17];
  logic signed [W-1:0] z_stage [16];

  // Angle and quadrant
  logic [19:0] angle;
  logic signed [W-1:0] x_in;
  logic signed [W-1:0] y_in;
  logic signed [W-1:0] x_fold;
  logic signed [W-1:0] y_fold;
  logic signed [W-1:0] z_fold;
  logic signed [18:0] z_quadrant_q;
  logic signed [W-1:0] x_quadrant_q;
  logic signed [W-1:0] y_quadrant_q;

  // The negated angle is ~phase + 1, and bits 31:12 of that take the carry
  // out of the low 12 bits only when they are all zero.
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

  always_ff @(posedge clk) begin
    if (rst) begin
      x_quadrant_q <= '0;
      y_quadrant_q <= '0;
      z_quadrant_q <= '0;
    end else if (stage_enable(0, tail_load)) begin
      x_quadrant_q <= x_fold;
      y_quadrant_q <= y_fold;
      z_quadrant_q <= z_fold[18:0];
    end
  end

  assign x_stage[0] = x_quadrant_q;
  assign y_stage[0] = y_quadrant_q;
  assign z_stage[0] = W'(z_quadrant_q);

  // Micro-rotations
  for (genvar i = 0; i < 16; i++) begin : gen_micro
    logic rotate_positive;
    logic signed [W-1:0] x_next;
    logic signed [W-1:0] y_next;
    logic signed [W-1:0] x_q;
    logic signed [W-1:0] y_q;

    assign rotate_positive = ~z_stage[i][W-1];
    assign x_next = rotate_positive ? x_stage[i] - (y_stage[i] >>> i) : x_stage[i] + (y_stage[i] >>> i);
    assign y_next = rotate_positive ? y_stage[i] + (x_stage[i] >>> i) : y_stage[i] - (x_stage[i] >>> i);

    always_ff @(posedge clk) begin
      if (rst) begin
        x_q <= '0;
        y_q <= '0;
      end else if (stage_enable(i + 1, tail_load)) begin
        x_q <= x_next;
        y_q <= y_next;
      end
    end

    assign x_stage[i + 1] = x_q;
    assign y_stage[i + 1] = y_q;

    if (i < 15) begin : gen_angle
      localparam int ZW = z_width(i);
      logic signed [W-1:0] z_next;
      logic signed [ZW-1:0] z_kept;
      logic signed [ZW-1:0] z_q;

      assign z_next = rotate_positive ? z_stage[i] - W'(ANGLE_TABLE[i]) : z_stage[i] + W'(ANGLE_TABLE[i]);

      if (ZW == 1) begin : gen_sign
        assign z_kept = z_next[W-1];
      end else begin : gen_value
        assign z_kept = z_next[ZW-1:0];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          z_q <= '0;
        end else if (stage_enable(i + 1, tail_load)) begin
          z_q <= z_kept;
        end
      end

      assign z_stage[i + 1] = W'(z_q);
    end
  end

  // Output rounding
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_out <= '0;
    end else if (stage_enable(STAGES - 1, tail_load)) begin
      sample_out[31:16] <= round_saturate(x_stage[16]);
      sample_out[15:0] <= round_saturate(y_stage[16]);
    end
  end

endmodule
