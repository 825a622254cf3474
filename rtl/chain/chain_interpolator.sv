// Symmetric 30-tap FIR interpolating by 3, transposed, one MAC column per rail.
// Each new sample E is multiplied by the five distinct coefficients of phase 1
// and then by the ten of phase 0, whose reverse order is phase 2, so every
// product feeds two accumulator chains at once. The partial sums of each chain
// circulate in shift registers that advance one step per addition; phase 0 and
// phase 1 keep their finished output in the register, phase 2 parks it in a
// separate one. Outputs appear at ph 4, 9 and 14 for the up rotator.
module chain_interpolator #(
  parameter int FILTER_COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  ph,
  input  logic [31:0] dly_sample,
  output logic [31:0] interp_sample
);

  if (FILTER_COLUMNS != 4) begin : gen_columns_check
    $fatal(1, "chain_interpolator: only FILTER_COLUMNS = 4 is implemented");
  end

  localparam logic [31:0] ROUNDING = 32'd16384;

  // Coefficient loaded in the cycle with this ph. Phase 1 (hi[1], hi[4], ..
  // hi[13]) starts at ph 10, then phase 0 (hi[0], hi[3], .. hi[27]).
  function automatic logic signed [15:0] coefficient(input logic [3:0] phase);
    case (phase)
      4'd10: return -16'sd122;
      4'd11: return 16'sd200;
      4'd12: return 16'sd571;
      4'd13: return -16'sd3950;
      4'd14: return 16'sd19689;
      4'd0: return 16'sd7;
      4'd1: return -16'sd290;
      4'd2: return 16'sd1448;
      4'd3: return -16'sd4069;
      4'd4: return 16'sd9598;
      4'd5: return 16'sd26397;
      4'd6: return 16'sd684;
      4'd7: return -16'sd1726;
      4'd8: return 16'sd1024;
      4'd9: return -16'sd309;
      default: return 16'sd0;
    endcase
  endfunction

  // Register schedule, decoded from ph
  logic input_load;
  logic phase1_steps;
  logic phase1_low_shift;
  logic phase1_low_transfer;
  logic phase1_high_shift;
  logic phase1_high_fold;
  logic phase0_shift;
  logic phase2_shift;
  logic phase2_done;
  logic fresh_a;
  logic fresh_b;

  assign input_load = (ph == 4'd10);
  assign phase1_steps = (ph == 4'd13) || (ph == 4'd14) || (ph <= 4'd2);
  assign phase1_low_transfer = (ph == 4'd9);
  assign phase1_low_shift = phase1_steps || phase1_low_transfer;
  assign phase1_high_shift = (ph == 4'd13) || (ph == 4'd14) || (ph <= 4'd1);
  assign phase1_high_fold = (ph == 4'd2);
  assign phase0_shift = (ph >= 4'd3) && (ph <= 4'd12);
  assign phase2_shift = (ph >= 4'd3) && (ph <= 4'd11);
  assign phase2_done = (ph == 4'd12);
  assign fresh_a = (ph == 4'd12);
  assign fresh_b = (ph == 4'd13) || (ph == 4'd3);

  // Shared coefficient and rounding flag. The products that open a chain and
  // those that close one share the rounding term; an opening step subtracts
  // it again, so every partial sum starts from zero and a reset state is an
  // all-zero history.
  logic signed [15:0] coefficient_q;
  logic round_q;
  logic round_middle_q;
  logic round_product_q;
  logic signed [31:0] fresh_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient_q <= '0;
      round_q <= 1'b0;
      round_middle_q <= 1'b0;
      round_product_q <= 1'b0;
    end else begin
      coefficient_q <= coefficient(ph);
      round_q <= (ph == 4'd10) || (ph == 4'd0) || (ph == 4'd9);
      round_middle_q <= round_q;
      round_product_q <= round_middle_q;
    end
  end

  assign fresh_value = round_product_q ? -$signed(ROUNDING) : 32'sd0;

  for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
    logic signed [15:0] input_q;
    logic signed [15:0] sample_q;
    logic signed [31:0] product;
    logic signed [31:0] phase1_low [5];
    logic signed [31:0] phase1_high [5];
    logic signed [31:0] phase0 [9];
    logic signed [31:0] phase2 [10];
    logic signed [16:0] phase2_result_q;
    logic signed [31:0] operand_a;
    logic signed [31:0] operand_b;
    logic signed [31:0] sum_a;
    logic signed [31:0] sum_b;
    logic signed [16:0] scaled;
    logic signed [15:0] result;

    // Input sample, held for the 15 products of its group
    always_ff @(posedge clk) begin
      if (rst) begin
        input_q <= '0;
        sample_q <= '0;
      end else if (input_load) begin
        input_q <= dly_sample[16*rail +: 16];
        sample_q <= input_q;
      end
    end

    pipelined_multiplier #(
      .A_WIDTH(16),
      .B_WIDTH(16),
      .P_WIDTH(32)
    ) u_multiplier (
      .clk(clk),
      .rst(rst),
      .a(sample_q),
      .b(coefficient_q),
      .addend(round_q ? ROUNDING : 32'd0),
      .product(product)
    );

    // Two adders per rail: a serves phase 1 levels 1-5 and phase 0,
    // b serves phase 1 levels 6-10 and phase 2.
    always_comb begin
      if (phase1_steps) begin
        operand_a = phase1_low[4];
      end else if (fresh_a) begin
        operand_a = fresh_value;
      end else begin
        operand_a = phase0[8];
      end
    end

    always_comb begin
      if (fresh_b) begin
        operand_b = fresh_value;
      end else if (phase1_steps) begin
        operand_b = phase1_high[4];
      end else begin
        operand_b = phase2[9];
      end
    end

    assign sum_a = operand_a + product;
    assign sum_b = operand_b + product;

    // Phase 1, levels 1-5. U[3g+1] leaves at the first step and waits at the
    // end of the register until the level-5 sum replaces it at ph 9.
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < 5; k++) begin
          phase1_low[k] <= '0;
        end
      end else if (phase1_low_shift) begin
        phase1_low[0] <= phase1_low_transfer ? phase1_high[4] : sum_a;
        for (int k = 1; k < 5; k++) begin
          phase1_low[k] <= phase1_low[k - 1];
        end
      end
    end

    // Phase 1, levels 6-10. The level-5 sum is written in place at the end of
    // the register, which is free until the next group opens level 10.
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < 5; k++) begin
          phase1_high[k] <= '0;
        end
      end else if (phase1_high_shift) begin
        phase1_high[0] <= sum_b;
        for (int k = 1; k < 5; k++) begin
          phase1_high[k] <= phase1_high[k - 1];
        end
      end else if (phase1_high_fold) begin
        phase1_high[4] <= sum_b;
      end
    end

    // Phase 0. U[3g] is the first sum written and the last one read.
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < 9; k++) begin
          phase0[k] <= '0;
        end
      end else if (phase0_shift) begin
        phase0[0] <= sum_a;
        for (int k = 1; k < 9; k++) begin
          phase0[k] <= phase0[k - 1];
        end
      end
    end

    // Phase 2. U[3g+2] is formed at the last step and parked.
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < 10; k++) begin
          phase2[k] <= '0;
        end
      end else if (phase2_shift) begin
        phase2[0] <= sum_b;
        for (int k = 1; k < 10; k++) begin
          phase2[k] <= phase2[k - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        phase2_result_q <= '0;
      end else if (phase2_done) begin
        phase2_result_q <= sum_b[31:15];
      end
    end

    // Output select and saturation
    always_comb begin
      if (ph == 4'd4) begin
        scaled = phase0[0][31:15];
      end else if (ph == 4'd9) begin
        scaled = phase1_low[4][31:15];
      end else begin
        scaled = phase2_result_q;
      end
    end

    always_comb begin
      if (scaled > 17'sd32767) begin
        result = 16'sh7fff;
      end else if (scaled < -17'sd32768) begin
        result = 16'sh8000;
      end else begin
        result = scaled[15:0];
      end
    end

    assign interp_sample[16*rail +: 16] = result;
  end

endmodule
