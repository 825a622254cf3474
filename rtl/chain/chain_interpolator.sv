// Symmetric 30-tap FIR interpolating by 3, direct form, one MAC column per rail.
// The last ten input samples E sit in a shift register that moves once per group. Phase 2
// uses the coefficients of phase 0 in reverse order, so the column forms the sum S = P0 + P2
// from five pre-added sample pairs and the difference D = P0 - P2 from five pre-subtracted
// ones, then phase 1, which is self-symmetric, from five pre-added pairs. The accumulator
// runs on from S through D to 2 P0, and 2 P2 is 2 S minus that; phase 1 uses doubled
// coefficients, so every output is the rounded upper half of a 33-bit sum.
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

  localparam logic [32:0] ROUNDING = 33'd32768;

  // Coefficient of the pair formed at this ph, with c0[k] = hi[3k]:
  // S pairs take c0[k] + c0[9-k], D pairs c0[k] - c0[9-k], phase 1 pairs 2 hi[3k+1].
  function automatic logic signed [16:0] coefficient(input logic [3:0] phase);
    case (phase)
      4'd6: return -17'sd302;
      4'd7: return 17'sd734;
      4'd8: return -17'sd278;
      4'd9: return -17'sd3385;
      4'd10: return 17'sd35995;
      4'd11: return 17'sd316;
      4'd12: return -17'sd1314;
      4'd13: return 17'sd3174;
      4'd14: return -17'sd4753;
      4'd0: return -17'sd16799;
      4'd1: return -17'sd244;
      4'd2: return 17'sd400;
      4'd3: return 17'sd1142;
      4'd4: return -17'sd7900;
      4'd5: return 17'sd39378;
      default: return 17'sd0;
    endcase
  endfunction

  function automatic logic signed [15:0] round_saturate(input logic [32:0] value);
    logic [32:0] rounded;
    logic signed [16:0] upper;
    rounded = value + ROUNDING;
    upper = rounded[32:16];
    if (upper > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (upper < -17'sd32768) begin
      return 16'sh8000;
    end
    return upper[15:0];
  endfunction

  // Register schedule, decoded one cycle ahead from the next ph.
  // Pairs are formed in every cycle: S at ph 6-10, D at ph 11-0, phase 1 at ph 1-5,
  // each for k = 0 to 4. A pair's product reaches the sum three cycles later.
  logic [3:0] ph_next;
  logic       history_shift;
  logic [4:0] pair_select;
  logic       pair_difference;
  logic       sum_restart;
  logic       s_capture;
  logic       output_load;
  logic       output_transfer;
  logic       phase2_load;

  assign ph_next = (ph == 4'd14) ? 4'd0 : ph + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_shift <= 1'b0;
      pair_select <= '0;
      pair_difference <= 1'b0;
      sum_restart <= 1'b0;
      s_capture <= 1'b0;
      output_load <= 1'b0;
      output_transfer <= 1'b0;
      phase2_load <= 1'b0;
    end else begin
      history_shift <= (ph_next == 4'd5);
      pair_select <= 5'b00001 << ((5'(ph_next) + 5'd4) % 5'd5);
      pair_difference <= (ph_next >= 4'd11) || (ph_next == 4'd0);
      sum_restart <= (ph_next == 4'd3) || (ph_next == 4'd8);
      s_capture <= (ph_next == 4'd13);
      output_load <= (ph_next == 4'd3) || (ph_next == 4'd8) || (ph_next == 4'd13);
      output_transfer <= (ph_next == 4'd13);
      phase2_load <= (ph_next == 4'd3);
    end
  end

  logic signed [16:0] coefficient_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient_q <= '0;
    end else begin
      coefficient_q <= coefficient(ph);
    end
  end

  for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
    logic signed [15:0] input_q;
    logic signed [15:0] history [10];
    logic signed [15:0] newer;
    logic signed [15:0] older;
    logic signed [16:0] pair_q;
    logic signed [32:0] sum;
    logic [31:0] s_q;
    logic signed [32:0] phase2;
    logic signed [15:0] phase2_q;
    logic signed [15:0] output_q;

    // Input and history. E[g] arrives at ph 10 and enters the history at ph 5, after the
    // last pair of the previous group has been read.
    // Here and below, reset acts through the enable, so that the enable can become a
    // clock gate.
    always_ff @(posedge clk) begin
      if (rst || ph == 4'd10) begin
        input_q <= rst ? '0 : dly_sample[16*rail +: 16];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || history_shift) begin
        history[0] <= rst ? '0 : input_q;
        for (int m = 1; m < 10; m++) begin
          history[m] <= rst ? '0 : history[m - 1];
        end
      end
    end

    // Pair k is E[g-k] with E[g-9+k]
    always_comb begin
      newer = '0;
      older = '0;
      for (int k = 0; k < 5; k++) begin
        newer = newer | (history[k] & {16{pair_select[k]}});
        older = older | (history[9 - k] & {16{pair_select[k]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_q <= '0;
      end else begin
        pair_q <= 17'(newer) + (17'(older) ^ {17{pair_difference}}) + 17'(pair_difference);
      end
    end

    pipelined_multiplier #(
      .A_WIDTH(17),
      .B_WIDTH(17),
      .P_WIDTH(33)
    ) u_multiplier (
      .clk(clk),
      .rst(rst),
      .a(pair_q),
      .b(coefficient_q),
      .addend(33'd0),
      .accumulate(!sum_restart),
      .product(sum)
    );

    // The sum holds S at ph 13, S + D = 2 P0 at ph 3 and 2 P1 at ph 8. Sums are exact
    // modulo 2^33 because every result fits in 33 bits, and 2 S modulo 2^33 needs only
    // the low 32 bits of S.
    always_ff @(posedge clk) begin
      if (rst || s_capture) begin
        s_q <= rst ? '0 : sum[31:0];
      end
    end

    // Outputs. output_q presents U[3g] at ph 4-8, U[3g+1] at ph 9-13 and U[3g+2] at ph 14-3.
    assign phase2 = {s_q, 1'b0} - sum;

    always_ff @(posedge clk) begin
      if (rst || phase2_load) begin
        phase2_q <= rst ? '0 : round_saturate(phase2);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || output_load) begin
        if (rst) begin
          output_q <= '0;
        end else if (output_transfer) begin
          output_q <= phase2_q;
        end else begin
          output_q <= round_saturate(sum);
        end
      end
    end

    assign interp_sample[16*rail +: 16] = output_q;
  end

endmodule
